# ============================================================================
# l4lb_bank.rev2.toml : sign-off of the bank after the refused-insert telemetry ECO
# ============================================================================

# The RTL and testbench are the patched copy in build/eco/rev2, whose design
# description names them, and the layout is the ECO's, beside that copy.
include = "signoff/l4lb_bank.limits.toml"
design  = "build/eco/rev2/designs/l4lb_bank.json"

[files]
synth = "build/eco/rev2/l4lb_bank/synth.v"
def   = "build/eco/rev2/l4lb_bank/final.def"
gds   = "build/eco/rev2/l4lb_bank/final.gds"

# ----------------------------------------------------------------------------
# Frozen parts
# ----------------------------------------------------------------------------
# A change in metal: the revision joins spares of the base's routed bank to
# its logic and adds, moves, resizes or removes no cell, so that every cell,
# its place and the fill stay the base's. Revision 2 is held to the base
# too, not to revision 1, so that it counts as a change in metal only if
# both are.
[frozen]
start  = "build/l4lb_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# No cell is added or moved. The spares that the change brings into use are
# held to 2% of the bank's cells without spares by the project's own check.
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 0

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
