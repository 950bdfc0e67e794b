# ============================================================================
# eco_guide.tcl : laypnr netlist of a revision on the start's cells
# ============================================================================

# update_netlist has the start's database take on the new netlist and keeps
# the cells that still serve under their names. Its own result loses the
# scan chains and repair buffers, so only its netlist is kept: the ECO
# script pairs cells by name with it and joins only what has changed.

set_thread_count $::env(GUIDE_THREADS)

foreach lib $::env(GUIDE_LIBS) {
  read_liberty $lib
}
read_db $::env(GUIDE_START_DB)

# Spares and their tie nets are under dont_touch, which update_netlist
# refuses to change. Only the netlist of this session is kept.
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}

update_netlist $::env(GUIDE_NETLIST)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(GUIDE_OUT)
