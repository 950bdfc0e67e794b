# ============================================================================
# clock_tree_report.tcl : skew and insertion delay across the hierarchy
# ============================================================================

set corner $::env(FLAT_CORNER)
source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Arrivals at the register clock pins
# ----------------------------------------------------------------------------
# Late arrival of the rising edge of clk, in ps, from the clock port. A
# partition's insertion delay counts from its own clock pin, and the top's
# registers are judged with the whole engine. Registers on aging_clk
# and the memories' clock pins are listed apart and not judged, since the
# memories are clocked early on purpose.
proc clk_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return {}
}

proc level_of {name} {
  if {[regexp {^(u_bank[0-3]|u_pool)/} $name -> copy]} {
    return $copy
  }
  return top
}

set arrivals [dict create]
set memories [dict create]
set other_clock 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set arrival [clk_arrival $pin]
  if {$arrival eq ""} {
    incr other_clock
    continue
  }
  if {[string match fakeram* [get_property $cell ref_name]]} {
    dict lappend memories [level_of $name] $arrival
  } else {
    dict lappend arrivals [level_of $name] $arrival
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Each level and the hierarchy against the targets
# ----------------------------------------------------------------------------
set skew_limit      $::env(CLOCK_SKEW_MAX)
set insertion_limit $::env(CLOCK_INSERTION_MAX)
set offset_limit    $::env(CLOCK_OFFSET_MAX)
set flat_skew_limit $::env(CLOCK_FLAT_SKEW_MAX)
set flat_limit      $::env(CLOCK_FLAT_INSERTION_MAX)
set failures 0

if {![dict exists $arrivals top]} {
  puts "FAIL clock $corner: no register of the top is clocked by clk"
  exit 1
}
set top_mean [mean [dict get $arrivals top]]

puts [format "clock %s %-8s %7s %7s %7s %7s %7s %9s %7s" $corner level registers root mean max skew insertion offset]
foreach level {top u_bank0 u_bank1 u_bank2 u_bank3 u_pool} {
  if {![dict exists $arrivals $level]} {
    puts "FAIL clock $corner: no register of $level is clocked by clk"
    incr failures
    continue
  }
  set values [dict get $arrivals $level]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [mean $values]
  set root 0.0
  if {$level ne "top"} {
    set root [clk_arrival [get_pins $level/clk]]
  }
  set skew [expr {$high - $low}]
  set insertion [expr {$high - $root}]
  set offset [expr {$average - $top_mean}]
  puts [format "clock %s %-8s %7d %7.1f %7.1f %7.1f %7.1f %9.1f %+7.1f" $corner $level [llength $values] \
    $root $average $high $skew $insertion $offset]

  if {$skew > $skew_limit} {
    puts [format "FAIL clock %s %s: skew %.1f ps over %s ps" $corner $level $skew $skew_limit]
    incr failures
  }
  if {$level ne "top" && $insertion > $insertion_limit} {
    puts [format "FAIL clock %s %s: insertion delay %.1f ps over %s ps" $corner $level $insertion $insertion_limit]
    incr failures
  }
  if {abs($offset) > $offset_limit} {
    puts [format "FAIL clock %s %s: mean arrival %+.1f ps from the top's registers, over %s ps" \
      $corner $level $offset $offset_limit]
    incr failures
  }
}

# Whole engine from the clock port
set all_values [concat {*}[dict values $arrivals]]
set flat_high [tcl::mathfunc::max {*}$all_values]
set flat_skew [expr {$flat_high - [tcl::mathfunc::min {*}$all_values]}]
puts [format "clock %s engine   %7d %7.1f %7.1f %7.1f %7.1f %9.1f" $corner [llength $all_values] 0.0 \
  [mean $all_values] $flat_high $flat_skew $flat_high]
if {$flat_skew > $flat_skew_limit} {
  puts [format "FAIL clock %s engine: skew %.1f ps over %s ps" $corner $flat_skew $flat_skew_limit]
  incr failures
}
if {$flat_high > $flat_limit} {
  puts [format "FAIL clock %s engine: insertion delay %.1f ps over %s ps" $corner $flat_high $flat_limit]
  incr failures
}

dict for {level values} $memories {
  puts [format "clock %s %-8s memory clock pins %d, arrival %.1f to %.1f ps (not judged)" $corner $level \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "clock $corner: $other_clock register clock pins on other clocks (not judged)"

if {$failures > 0} {
  puts "FAIL clock tree at $corner: $failures targets missed"
  exit 1
}
puts "PASS clock tree at $corner"
