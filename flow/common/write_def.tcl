# ============================================================================
# write_def.tcl : placed database as DEF, for viewers and early checks
# ============================================================================

read_db 3_place.odb
write_def 3_place.def
