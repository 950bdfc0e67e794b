# ============================================================================
# flat_load.tcl : all three levels read flat for timing
# ============================================================================

# Each level's final netlist with its own extracted parasitics, the
# partitions read as modules so that every copy is timed through its cells.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_POOL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design l4lb_top

# Constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_MACRO_SDC) ne ""} {
  read_sdc $::env(FLAT_MACRO_SDC)
}
foreach extra $::env(FLAT_EXTRA_SDC) {
  read_sdc $extra
}
set_propagated_clock [all_clocks]

# Parasitics of the top, then of every partition copy
read_spef $::env(FLAT_TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
read_spef -path u_pool $::env(FLAT_POOL_SPEF)
