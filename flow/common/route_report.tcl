# ============================================================================
# route_report.tcl : timing summary on the global routes
# ============================================================================

source $::env(FLOW_COMMON_DIR)/report_stage.tcl
report_stage 5_1_grt
