# ============================================================================
# spares.tcl : spare cell islands after global placement
# ============================================================================

# Islands of SPARE_ISLAND_MIX ({master count ...}) stand on a grid of
# SPARE_PITCH ({x y}, um) over the rows, and SPARE_LINES adds lines of
# islands ({y_um pitch_um} each) and SPARE_CHANNEL_ENDS islands below the
# gaps between blocks. SPARE_CLUSTERS adds {place mix} groups of
# SPARE_CLUSTER_WIDTH, where a place is {x y} in um or a name pattern whose
# instances' mean place is taken. SPARE_CELL_GAP sites stand between spares, for pin access. Spares are held FIRM, so
# that legalization moves the design's cells and not them. Gate inputs go to
# the island's tie cell and outputs stay unloaded. A spare flop is clocked
# from the clock port's own net, takes scan_en and its own QN on SI until
# the chains are stitched, and has only D tied.

set ::db    [ord::get_db]
set ::block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# ----------------------------------------------------------------------------
# Rows and fixed cells
# ----------------------------------------------------------------------------
set ::rows {}
foreach row [$::block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::rows [lsort -integer -index 1 $::rows]
set ::row_height [expr {[lindex $::rows 0 3] - [lindex $::rows 0 1]}]

# Occupied spans of each row, as {x_min x_max}, from fixed cells and the
# spares placed so far
set ::taken [dict create]
proc take_span {y x_min x_max} {
  dict lappend ::taken $y [list $x_min $x_max]
}
foreach inst [$::block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach row $::rows {
    lassign $row row_x_min row_y_min row_x_max row_y_max
    if {$row_y_min < [$box yMax] && $row_y_max > [$box yMin]} {
      take_span $row_y_min [$box xMin] [$box xMax]
    }
  }
}

proc span_free {y x_min x_max} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    lassign $span span_min span_max
    if {$x_min < $span_max && $x_max > $span_min} {
      return 0
    }
  }
  return 1
}

# First free place at or after x in a row, or {} if none
proc free_place {row x width} {
  lassign $row row_x_min row_y_min row_x_max row_y_max orient site
  set x [expr {$row_x_min + int(ceil(double(max($x, $row_x_min) - $row_x_min) / $site)) * $site}]
  while {$x + $width <= $row_x_max} {
    if {[span_free $row_y_min $x [expr {$x + $width}]]} {
      return $x
    }
    incr x $site
  }
  return {}
}

# Rows by distance from y, the nearest first
proc rows_near {y} {
  set ordered {}
  foreach row $::rows {
    lappend ordered [list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $y)}] $row]
  }
  return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set ::clock_net [$::block findNet $::env(SPARE_CLOCK)]
set ::scan_net  [$::block findNet scan_en]
if {$::clock_net eq "NULL" || $::scan_net eq "NULL"} {
  utl::error FLW 80 "No $::env(SPARE_CLOCK) or scan_en net for the spare flops"
}
set ::tie_master [$::db findMaster $::env(SPARE_TIE)]

proc spare_cell {master name tie_net} {
  set inst [odb::dbInst_create $::block $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set iterm [$inst findITerm $pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match SDFH* [$master getName]]} {
        set output [odb::dbNet_create $::block ${name}_qn]
        $iterm connect $output
        [$inst findITerm SI] connect $output
      }
      continue
    }
    switch -- $pin {
      CLK {$iterm connect $::clock_net}
      SE  {$iterm connect $::scan_net}
      SI  {}
      default {$iterm connect $tie_net}
    }
  }
  if {![string match SDFH* [$master getName]]} {
    $inst setDoNotTouch 1
  }
  return $inst
}

# Lays an island's cells in rows from the one nearest (x, y), each row at
# most width long, and returns the cells
set ::island_count 0
proc place_island {x y mix width} {
  set index [incr ::island_count]
  set prefix spare_${index}_
  set masters {}
  foreach {master_name count} $mix {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 81 "No spare master $master_name"
    }
    lappend masters {*}[lrepeat $count $master]
  }
  # A tie cell leads each group of twelve spares, since a tie net that
  # fans out further gets buffered by repair
  set ordered {}
  set index 0
  foreach master $masters {
    if {$index % 12 == 0} {
      lappend ordered $::tie_master
    }
    lappend ordered $master
    incr index
  }
  set masters $ordered
  set ties 0

  set cells {}
  set number 0
  set left [expr {$x - $width / 2}]
  foreach row [rows_near $y] {
    if {![llength $masters]} break
    set cursor $left
    while {[llength $masters]} {
      set master [lindex $masters 0]
      set place [free_place $row $cursor [$master getWidth]]
      if {$place eq "" || $place + [$master getWidth] > $left + $width} break
      if {$master eq $::tie_master} {
        set tie_name ${prefix}[expr {[incr ties] == 1 ? "tie" : "t${ties}_tie"}]
        set inst [odb::dbInst_create $::block $::tie_master $tie_name]
        set tie_net [odb::dbNet_create $::block ${tie_name}_lo]
        [$inst findITerm L] connect $tie_net
        $inst setDoNotTouch 1
        lappend ::tie_nets $tie_net
      } else {
        set inst [spare_cell $master $prefix[incr number] $tie_net]
      }
      $inst setOrient [lindex $row 4]
      $inst setLocation $place [lindex $row 1]
      $inst setPlacementStatus FIRM
      take_span [lindex $row 1] $place [expr {$place + [$master getWidth]}]
      lappend cells $inst
      set masters [lrange $masters 1 end]
      set cursor [expr {$place + [$master getWidth] + $::cell_gap}]
    }
  }
  if {[llength $masters]} {
    utl::error FLW 82 "Island $index at ([microns $x], [microns $y]) has no room for [llength $masters] cells"
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Island places
# ----------------------------------------------------------------------------
set ::island_width [dbu $::env(SPARE_ISLAND_WIDTH)]
set ::cell_gap [expr {$::env(SPARE_CELL_GAP) * [lindex $::rows 0 5]}]
set core [$::block getCoreArea]
set places {}

# A grid point counts where a row runs under the whole island
proc row_under {x y} {
  foreach row $::rows {
    lassign $row row_x_min row_y_min row_x_max row_y_max
    if {$y >= $row_y_min - $::row_height && $y < $row_y_max + $::row_height \
        && $x - $::island_width / 2 >= $row_x_min && $x + $::island_width / 2 <= $row_x_max} {
      return 1
    }
  }
  return 0
}

lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [dbu $pitch_x]
set pitch_y [dbu $pitch_y]
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    if {[row_under $x $y]} {
      lappend places [list grid $x $y $::env(SPARE_ISLAND_MIX)]
    }
  }
}

# Lines along given rows
if {[info exists ::env(SPARE_LINES)]} {
  foreach line $::env(SPARE_LINES) {
    lassign $line line_y line_pitch
    set line_pitch [dbu $line_pitch]
    for {set x [expr {[$core xMin] + $line_pitch / 2}]} {$x < [$core xMax]} {incr x $line_pitch} {
      lappend places [list line $x [dbu $line_y] $::env(SPARE_ISLAND_MIX)]
    }
  }
}

# Below each gap between blocks, and between a block and the rows beside it
if {[info exists ::env(SPARE_CHANNEL_ENDS)]} {
  set edges {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set x [expr {([lindex $edges [expr {$index - 1}] 1] + [lindex $edges $index 0]) / 2}]
    set y [expr {[lindex $edges $index 2] - [dbu $::env(SPARE_CHANNEL_ENDS)]}]
    lappend places [list channel $x $y $::env(SPARE_ISLAND_MIX)]
  }
  foreach side {first last} {
    set edge [lindex $edges [expr {$side eq "first" ? 0 : "end"}]]
    set x [expr {$side eq "first" ? [lindex $edge 0] - $::island_width / 2 : [lindex $edge 1] + $::island_width / 2}]
    lappend places [list channel $x [expr {[lindex $edge 2] - [dbu $::env(SPARE_CHANNEL_ENDS)]}] $::env(SPARE_ISLAND_MIX)]
  }
}

# Near the instances that a pattern names
if {[info exists ::env(SPARE_CLUSTERS)]} {
  foreach {pattern mix} $::env(SPARE_CLUSTERS) {
    if {[llength $pattern] == 2} {
      lassign $pattern x y
      lappend places [list cluster [dbu $x] [dbu $y] $mix [dbu $::env(SPARE_CLUSTER_WIDTH)]]
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$::block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count == 0} {
      utl::error FLW 83 "No instance matches $pattern"
    }
    lappend places [list cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}] $mix [dbu $::env(SPARE_CLUSTER_WIDTH)]]
  }
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
set spares {}
set ::tie_nets {}
foreach place $places {
  lassign $place kind x y mix width
  set cells [place_island $x $y $mix [expr {$width eq "" ? $::island_width : $width}]]
  lappend spares {*}$cells
  utl::info FLW 84 [format "Spare island %d (%s) at (%.2f, %.2f): %d cells" $::island_count $kind [microns $x] [microns $y] [llength $cells]]
}
foreach net $::tie_nets {
  $net setDoNotTouch 1
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Spares by master, and for each kind of gate the largest distance from a
# cell of the design to the nearest spare of that kind
proc family {master_name} {
  regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master_name {} name
  regsub {_ASAP7_75t_[A-Z]+$} $name {} name
  return $name
}

set by_master [dict create]
set by_family [dict create]
foreach inst $spares {
  set master_name [[$inst getMaster] getName]
  dict incr by_master $master_name
  lassign [$inst getLocation] x y
  dict lappend by_family [family $master_name] [list $x $y]
}

proc cell_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set row_area 0.0
foreach row $::rows {
  lassign $row x_min y_min x_max y_max
  set row_area [expr {$row_area + [microns [expr {$x_max - $x_min}]] * [microns [expr {$y_max - $y_min}]]}]
}
set design_area 0.0
set spare_area 0.0
foreach inst $spares {
  set spare_area [expr {$spare_area + [cell_area [$inst getMaster]]}]
}

set design_cells 0
set farthest [dict create]
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set design_area [expr {$design_area + [cell_area $master]}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr design_cells
  lassign [$inst getLocation] x y
  dict for {name points} $by_family {
    set best {}
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {![dict exists $farthest $name] || $best > [dict get $farthest $name]} {
      dict set farthest $name $best
    }
  }
}

set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "%-28s %8d" "design cells" $design_cells]
puts $report [format "%-28s %8d" "islands" $::island_count]
puts $report [format "%-28s %8d %6.2f%%" "spare cells" [llength $spares] [expr {100.0 * [llength $spares] / $design_cells}]]
puts $report [format "%-28s %8.1f um2" "row area" $row_area]
puts $report [format "%-28s %8.1f%%" "density without spares" [expr {100.0 * $design_area / $row_area}]]
puts $report [format "%-28s %8.1f%%" "density with spares" [expr {100.0 * ($design_area + $spare_area) / $row_area}]]
puts $report ""
puts $report [format "%-28s %8s" master count]
foreach master_name [lsort [dict keys $by_master]] {
  puts $report [format "%-28s %8d" $master_name [dict get $by_master $master_name]]
}
puts $report ""
puts $report [format "%-28s %12s" kind "farthest um"]
foreach name [lsort [dict keys $farthest]] {
  puts $report [format "%-28s %12.1f" $name [microns [dict get $farthest $name]]]
}
close $report
utl::info FLW 85 "[llength $spares] spare cells in $::island_count islands for $design_cells design cells"
