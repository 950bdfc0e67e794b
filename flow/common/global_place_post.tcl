# ============================================================================
# global_place_post.tcl : spare islands, then scan chains
# ============================================================================

if {[info exists ::env(SPARE_ISLAND_MIX)]} {
  source $::env(FLOW_COMMON_DIR)/spares.tcl
}
source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
