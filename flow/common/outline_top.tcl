# ============================================================================
# outline_top.tcl : top outline around the row of partitions
# ============================================================================

# Inputs from the environment:
#   OUTLINE_ROW           partition outline files, west to east
#   OUTLINE_CHANNEL       gap between neighbouring partitions
#   OUTLINE_SPINE         height of the south spine under the row
#   OUTLINE_NORTH         margin above the row
#   OUTLINE_ASPECT        die width over die height
#   OUTLINE_FILE          make include to write

proc outline_size {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp {DIE_AREA\s*=\s*0 0 ([\d.]+) ([\d.]+)} $text -> width height]} {
    error "No DIE_AREA in $file"
  }
  return [list $width $height]
}

# ----------------------------------------------------------------------------
# Row of partitions
# ----------------------------------------------------------------------------
set row_width  0.0
set row_height 0.0
set count 0
foreach file $::env(OUTLINE_ROW) {
  lassign [outline_size $file] width height
  set row_width  [expr {$row_width + $width}]
  set row_height [expr {max($row_height, $height)}]
  incr count
}
set row_width [expr {$row_width + ($count - 1) * $::env(OUTLINE_CHANNEL)}]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The height is the spine, the row and the north margin, on the 0.27 um row
# grid. The width follows from the aspect ratio, on the 0.864 um grid of 16
# sites, and leaves the west and east strips beside the row.
set row_pitch  0.27
set site_step  0.864
set die_height [expr {ceil(($::env(OUTLINE_SPINE) + $row_height + $::env(OUTLINE_NORTH)) / $row_pitch - 1e-6) * $row_pitch}]
set die_width  [expr {ceil($::env(OUTLINE_ASPECT) * $die_height / $site_step - 1e-6) * $site_step}]
set strips     [expr {$die_width - $row_width}]
if {$strips < 20.0} {
  error "The row of partitions leaves [format %.1f $strips] um for the west and east strips"
}

set summary [format "%-28s %10.3f um\n%-28s %10.3f um\n%-28s %10.3f um\n%-28s %10.3f x %.3f um" \
  "row of partitions" $row_width \
  "spine" $::env(OUTLINE_SPINE) \
  "west and east strips" $strips \
  "die" $die_width $die_height]
puts $summary

set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by outline_top.tcl"
foreach line [split $summary "\n"] {
  puts $out "# $line"
}
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
# Rows start 4 rows above the south edge, so that M5 straps stop short of
# the M5 pins there.
puts $out [format "export CORE_AREA = 0 1.080 %.3f %.3f" $die_width $die_height]
close $out
