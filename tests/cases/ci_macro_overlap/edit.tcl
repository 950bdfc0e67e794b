# ============================================================================
# edit.tcl : second way macro moved onto the first
# ============================================================================

read_db $::env(EDIT_IN)

set block  [ord::get_db_block]
set first  [$block findInst u_way_macro0.u_macro]
set second [$block findInst u_way_macro1.u_macro]
lassign [$first getOrigin] x y
$second setPlacementStatus PLACED
$second setOrigin $x [expr {$y + 20000}]
$second setPlacementStatus FIRM

write_db $::env(EDIT_OUT)
