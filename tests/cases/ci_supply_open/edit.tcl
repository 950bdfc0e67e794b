# ============================================================================
# edit.tcl : VDD straps on M5 removed, so the rails lose the M6 pins
# ============================================================================

read_db $::env(EDIT_IN)

set net [[ord::get_db_block] findNet VDD]
set removed 0
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M5"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed VDD shapes on M5"

write_db $::env(EDIT_OUT)
