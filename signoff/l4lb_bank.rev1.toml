# ============================================================================
# l4lb_bank.rev1.toml : sign-off of the bank after the eviction ECO
# ============================================================================

# The RTL and testbench are the patched copy in build/eco/rev1, whose design
# description names them, and the layout is the ECO's, beside that copy.
include = "signoff/l4lb_bank.limits.toml"
design  = "build/eco/rev1/designs/l4lb_bank.json"

[files]
synth = "build/eco/rev1/l4lb_bank/synth.v"
def   = "build/eco/rev1/l4lb_bank/final.def"
gds   = "build/eco/rev1/l4lb_bank/final.gds"

# ----------------------------------------------------------------------------
# Frozen parts
# ----------------------------------------------------------------------------
# The change starts from the frozen design's routed bank. The eviction adds
# gates beside the frozen ones and no flop, and removes, moves or resizes no
# cell, so its frozen_except.toml lists nothing.
[frozen]
start  = "build/l4lb_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# At most 2% of the start's 8,164 standard cells are added or moved
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 163

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Partition ports give 65% of the period to the outside
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[mode]]
name = "func"
sdc  = ["constraints/l4lb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l4lb_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and scan
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# The bank is tested where it stands, in the top's testbench, whose pool
# needs these memories' models
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan and by the ECO"
