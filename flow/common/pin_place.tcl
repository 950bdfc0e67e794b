# ============================================================================
# pin_place.tcl : signal pins in groups by interface, edge by edge
# ============================================================================

# PIN_GROUPS_SOUTH, PIN_GROUPS_WEST and PIN_GROUPS_EAST list port patterns.
# The groups of one edge stand in that order (west to east, or south to
# north), centred on the edge or on PIN_CENTER_<EDGE>, with bus bits rising
# along the edge. PIN_PITCH spaces the pins, a multiple of the track pitch.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pitch      $::env(PIN_PITCH)
set group_gap  [expr {4 * $pitch}]
set pin_depth  0.240

# Upright M5 pins on the south edge, level M4 pins on the west and east
set edge_layer       {south M5 west M4 east M4}
set edge_track_start {south 0.012 west 0.012 east 0.012}
set edge_track_pitch {south 0.048 west 0.048 east 0.048}

proc port_order {a b} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
  if {$bit_a eq ""} { set bit_a 0 }
  if {$bit_b eq ""} { set bit_b 0 }
  return [expr {$bit_a - $bit_b}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_ports [$bterm getName]
}

foreach edge {south west east} {
  set variable PIN_GROUPS_[string toupper $edge]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} continue

  # ----------------------------------------------------------------------------
  # Ports by group
  # ----------------------------------------------------------------------------
  set groups {}
  set count 0
  foreach pattern $::env($variable) {
    set members {}
    set others  {}
    foreach port $signal_ports {
      if {[string match $pattern $port]} {
        lappend members $port
      } else {
        lappend others $port
      }
    }
    set signal_ports $others
    lappend groups [lsort -command port_order $members]
    incr count [llength $members]
  }

  # ----------------------------------------------------------------------------
  # Positions along the edge
  # ----------------------------------------------------------------------------
  if {$edge eq "south"} {
    set low  [microns [$die xMin]]
    set high [microns [$die xMax]]
  } else {
    set low  [microns [$die yMin]]
    set high [microns [$die yMax]]
  }
  set centre [expr {($low + $high) / 2.0}]
  if {[info exists ::env(PIN_CENTER_[string toupper $edge])]} {
    set centre $::env(PIN_CENTER_[string toupper $edge])
  }
  set span  [expr {$count * $pitch + ([llength $groups] - 1) * $group_gap}]
  set along [expr {$centre - $span / 2.0}]
  if {$along < $low + 1.0 || $along + $span > $high - 1.0} {
    utl::error FLW 2 "The $edge pins need [format %.1f $span] um, more than the edge has"
  }

  set layer       [dict get $edge_layer $edge]
  set track_start [dict get $edge_track_start $edge]
  set track_pitch [dict get $edge_track_pitch $edge]
  foreach members $groups {
    foreach port $members {
      set track [expr {$track_start + round(($along - $track_start) / $track_pitch) * $track_pitch}]
      switch $edge {
        south {
          set location [list $track [expr {[microns [$die yMin]] + $pin_depth / 2}]]
          set size     [list 0.024 $pin_depth]
        }
        west {
          set location [list [expr {[microns [$die xMin]] + $pin_depth / 2}] $track]
          set size     [list $pin_depth 0.024]
        }
        east {
          set location [list [expr {[microns [$die xMax]] - $pin_depth / 2}] $track]
          set size     [list $pin_depth 0.024]
        }
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size
      set along [expr {$along + $pitch}]
    }
    set along [expr {$along + $group_gap - $pitch}]
  }
  utl::info FLW 3 "Placed $count pins in [llength $groups] groups over [format %.1f $span] um of the $edge edge"
}

if {[llength $signal_ports]} {
  utl::error FLW 1 "Ports in no pin group: [join $signal_ports { }]"
}
