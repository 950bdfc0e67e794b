# ============================================================================
# l4lb_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/l4lb_top.limits.toml"
design = "design.json"

[files]
synth = "build/l4lb_top/synth.v"
def   = "build/l4lb_top/final.def"
gds   = "build/l4lb_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/l4lb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l4lb_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partitions and their macros
# ----------------------------------------------------------------------------
[[macro]]
name = "l4lb_bank"
lef  = "build/l4lb_bank/l4lb_bank.lef"
gds  = "build/l4lb_bank/final.gds"
lib  = { slow = "build/l4lb_bank/l4lb_bank_slow.lib", fast = "build/l4lb_bank/l4lb_bank_fast.lib", typical = "build/l4lb_bank/l4lb_bank_typical.lib" }

[[macro]]
name = "l4lb_pool"
lef  = "build/l4lb_pool/l4lb_pool.lef"
gds  = "build/l4lb_pool/final.gds"
lib  = { slow = "build/l4lb_pool/l4lb_pool_slow.lib", fast = "build/l4lb_pool/l4lb_pool_fast.lib", typical = "build/l4lb_pool/l4lb_pool_typical.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aging_rst_n"]
reason = "outside resets, each sampled by a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_aging_divider.toggle*", "u_aging_reset_sync.u_sync.stage2*"]
reason = "the time-base toggle and the aging-domain reset enter the core through two-flop synchronizers"
