# ============================================================================
# l4lb_pool.toml : sign-off configuration of the pool partition
# ============================================================================

include = "signoff/l4lb_pool.limits.toml"
design = "designs/l4lb_pool.json"

[files]
synth = "build/l4lb_pool/synth.v"
def   = "build/l4lb_pool/final.def"
gds   = "build/l4lb_pool/final.gds"

# Partition ports give 65% of the period to the outside
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[mode]]
name = "func"
sdc  = ["constraints/l4lb_pool.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l4lb_pool.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_arg_a", "cfg_arg_b"]
reason = "the argument words carry the fields of every packet kind, and the pool reads only those of its own kinds"
