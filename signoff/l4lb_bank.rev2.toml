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
# The change starts from the routed bank of the eviction revision. The names
# under except are those that the ECO writes to its frozen_except.toml.
[frozen]
start  = "build/eco/rev1/l4lb_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    # gates of the status logic that the change replaces
    "_12383_", "_12407_", "_12408_", "_12409_", "_12410_", "_12427_", "_12428_",
    "_12438_", "_12439_", "_12440_", "_12823_", "_12826_", "_12828_",
    # the new flops, on existing clock leaves
    "u_status.refused_count[0]$_SDFFE_PP0P_",
    "u_status.refused_count[1]$_SDFFE_PP0P_",
    "u_status.refused_count[2]$_SDFFE_PP0P_",
    "u_status.refused_count[3]$_SDFFE_PP0P_",
    "u_status.refused_count[4]$_SDFFE_PP0P_",
    "u_status.refused_count[5]$_SDFFE_PP0P_",
    "u_status.refused_count[6]$_SDFFE_PP0P_",
    "u_status.refused_count[7]$_SDFFE_PP0P_",
    "u_status.refused_seen$_SDFF_PP0_",
]
reason = "the nine telemetry flops join existing clock leaves, and the gates that the new count replaces leave"

# At most 2% of the start's 8,319 standard cells are added or moved
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 166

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
