# ============================================================================
# abstract.tcl : timing view and abstract of a routed partition at one corner
# ============================================================================

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)
read_spef $::env(ABSTRACT_SPEF)
set_propagated_clock [all_clocks]

# The view holds no source latency: the top's clock tree gives it
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
