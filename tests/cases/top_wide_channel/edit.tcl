# ============================================================================
# edit.tcl : the easternmost bank moved 10 um further east
# ============================================================================

foreach lef $::env(EDIT_LEFS) {
  read_lef $lef
}
read_def $::env(EDIT_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bank  [$block findInst u_bank3]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 10 * $dbu}] $y

write_def $::env(EDIT_OUT)
