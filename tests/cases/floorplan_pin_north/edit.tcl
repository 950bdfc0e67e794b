# ============================================================================
# edit.tcl : one request pin moved to the north edge
# ============================================================================

foreach lef $::env(EDIT_LEFS) {
  read_lef $lef
}
read_def $::env(EDIT_IN)

set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm req_valid] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x     [$box xMin]
set width [$box dx]
set depth [$box dy]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]

write_def $::env(EDIT_OUT)
