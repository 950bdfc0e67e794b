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

# IMAGE_ONLY keeps only the standard cells that it names, such as the
# spares, with the macros and partitions, and no signal wires
if {[info exists ::env(IMAGE_ONLY)] && $::env(IMAGE_ONLY) ne ""} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(IMAGE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# IMAGE_SIZE pixels along the die's longer side
set die [$block getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longest / double($::env(IMAGE_SIZE))}] $::env(IMAGE_FILE)
