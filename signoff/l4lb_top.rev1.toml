# ============================================================================
# l4lb_top.rev1.toml : sign-off of the top level after the eviction ECO
# ============================================================================

# The top's routed database is the base's own, and only its GDS is merged
# again with the revision's bank. The design description of the patched
# copy in build/eco/rev1 names the patched RTL and testbench.
include = "signoff/l4lb_top.limits.toml"
design  = "build/eco/rev1/design.json"

[files]
synth = "build/l4lb_top/synth.v"
def   = "build/l4lb_top/final.def"
gds   = "build/eco/rev1/l4lb_top/final.gds"

# ----------------------------------------------------------------------------
# Frozen parts
# ----------------------------------------------------------------------------
# The revision's top layout is the base's, so the start is the base top's
# routed netlist. Its DEF is the final layout itself, which sign-off refuses
# as a start. Pins and outline are not read from a netlist: the revision-top
# check compares the DEF and the bank's abstract with the base's.
[frozen]
start = "build/l4lb_top/final.v"
keep  = ["ports", "netlist", "clock_tree"]

[[mode]]
name = "func"
sdc  = ["constraints/l4lb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l4lb_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partitions and their macros
# ----------------------------------------------------------------------------
# The revision's bank and the base's pool, each with the full sign-off run
# that passed on its GDS
[[macro]]
name   = "l4lb_bank"
lef    = "build/eco/rev1/l4lb_bank/l4lb_bank.lef"
gds    = "build/eco/rev1/l4lb_bank/final.gds"
lib    = { slow = "build/eco/rev1/l4lb_bank/l4lb_bank_slow.lib", fast = "build/eco/rev1/l4lb_bank/l4lb_bank_fast.lib", typical = "build/eco/rev1/l4lb_bank/l4lb_bank_typical.lib" }
report = "build/signoff/l4lb_bank.rev1.full/report.json"

[[macro]]
name   = "l4lb_pool"
lef    = "build/l4lb_pool/l4lb_pool.lef"
gds    = "build/l4lb_pool/final.gds"
lib    = { slow = "build/l4lb_pool/l4lb_pool_slow.lib", fast = "build/l4lb_pool/l4lb_pool_fast.lib", typical = "build/l4lb_pool/l4lb_pool_typical.lib" }
report = "build/signoff/l4lb_pool.full/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# One point for each rail every 50 um, as the package's bumps will stand,
# each on the M9 strap of its rail nearest to the bump
[power]
sources.VDD = [
    ["M9", 13.0, 25.0], ["M9", 61.0, 25.0], ["M9", 115.0, 25.0], ["M9", 163.0, 25.0], ["M9", 211.0, 25.0], ["M9", 265.0, 25.0], ["M9", 313.0, 25.0], ["M9", 361.0, 25.0],
    ["M9", 13.0, 75.0], ["M9", 61.0, 75.0], ["M9", 115.0, 75.0], ["M9", 163.0, 75.0], ["M9", 211.0, 75.0], ["M9", 265.0, 75.0], ["M9", 313.0, 75.0], ["M9", 361.0, 75.0],
    ["M9", 13.0, 125.0], ["M9", 61.0, 125.0], ["M9", 115.0, 125.0], ["M9", 163.0, 125.0], ["M9", 211.0, 125.0], ["M9", 265.0, 125.0], ["M9", 313.0, 125.0], ["M9", 361.0, 125.0],
    ["M9", 13.0, 175.0], ["M9", 61.0, 175.0], ["M9", 115.0, 175.0], ["M9", 163.0, 175.0], ["M9", 211.0, 175.0], ["M9", 265.0, 175.0], ["M9", 313.0, 175.0], ["M9", 361.0, 175.0],
]
sources.VSS = [
    ["M9", 10.0, 25.0], ["M9", 58.0, 25.0], ["M9", 112.0, 25.0], ["M9", 160.0, 25.0], ["M9", 208.0, 25.0], ["M9", 262.0, 25.0], ["M9", 310.0, 25.0], ["M9", 358.0, 25.0],
    ["M9", 10.0, 75.0], ["M9", 58.0, 75.0], ["M9", 112.0, 75.0], ["M9", 160.0, 75.0], ["M9", 208.0, 75.0], ["M9", 262.0, 75.0], ["M9", 310.0, 75.0], ["M9", 358.0, 75.0],
    ["M9", 10.0, 125.0], ["M9", 58.0, 125.0], ["M9", 112.0, 125.0], ["M9", 160.0, 125.0], ["M9", 208.0, 125.0], ["M9", 262.0, 125.0], ["M9", 310.0, 125.0], ["M9", 358.0, 125.0],
    ["M9", 10.0, 175.0], ["M9", 58.0, 175.0], ["M9", 112.0, 175.0], ["M9", 160.0, 175.0], ["M9", 208.0, 175.0], ["M9", 262.0, 175.0], ["M9", 310.0, 175.0], ["M9", 358.0, 175.0],
]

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["desc_data[319]", "desc_data[320]", "desc_data[321]", "desc_data[322]", "desc_data[323]", "desc_data[324]", "desc_data[325]", "desc_data[326]", "desc_data[327]", "desc_data[328]", "desc_data[329]", "desc_data[330]", "desc_data[331]", "desc_data[332]", "desc_data[333]", "desc_data[334]", "desc_data[335]", "desc_data[336]", "desc_data[337]", "desc_data[338]", "desc_data[339]", "desc_data[340]", "desc_data[341]", "desc_data[342]", "desc_data[343]", "desc_data[344]", "desc_data[345]", "desc_data[346]", "desc_data[347]", "desc_data[348]", "desc_data[349]", "desc_data[350]", "desc_data[351]", "desc_data[352]", "desc_data[353]", "desc_data[354]", "desc_data[355]", "desc_data[356]", "desc_data[357]", "desc_data[358]", "desc_data[359]", "desc_data[360]", "desc_data[361]", "desc_data[362]", "desc_data[363]", "desc_data[364]", "desc_data[365]", "desc_data[366]", "desc_data[367]", "desc_data[368]", "desc_data[369]", "desc_data[370]", "desc_data[371]", "desc_data[372]", "desc_data[373]", "desc_data[374]", "desc_data[375]", "desc_data[376]", "desc_data[377]", "desc_data[378]", "desc_data[379]"]
reason = "reserved bits of the descriptor, which must be zero and are ignored"
