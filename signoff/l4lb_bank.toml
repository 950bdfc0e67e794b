# ============================================================================
# l4lb_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/l4lb_bank.limits.toml"
design = "designs/l4lb_bank.json"

[files]
synth = "build/l4lb_bank/synth.v"
def   = "build/l4lb_bank/final.def"
gds   = "build/l4lb_bank/final.gds"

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
reason = "scan flops are swapped in and chains stitched after the floorplan"
