# ============================================================================
# image.tcl : picture of a placed level
# ============================================================================

foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps would hide the cells, and this session saves nothing
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# IMAGE_SIZE pixels along the die's longer side
set die [$block getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longest / double($::env(IMAGE_SIZE))}] $::env(IMAGE_FILE)
