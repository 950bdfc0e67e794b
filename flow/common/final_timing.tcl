# ============================================================================
# final_timing.tcl : timing summary on the extracted routed layout
# ============================================================================

# The final report reads the extracted parasitics once for all corners,
# which leaves hold at the fast corner a few ps off. Each corner reads its
# own here.
source $::env(FLOW_COMMON_DIR)/report_stage.tcl
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final
