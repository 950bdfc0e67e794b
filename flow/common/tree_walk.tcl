# ============================================================================
# tree_walk.tcl : clock tree nets, roots and arrivals
# ============================================================================

# Midway between early and late arrival of the rising edge at the slow
# corner, in ps
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port above a net, through buffers and clock gates, and whether
# a gate stands between
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Candidates are the ungated tree nets, the clock port's own net among
# them, each with its clock port, the arrival at its driver and its pins'
# places. The mean arrival is taken for each clock port.
proc collect_tree {} {
  set ::candidates [dict create]
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    if {1 in [lmap output [get_pins -of_objects $inst -filter "direction == output"] {sta::is_clock $output}]} continue
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    lassign [clock_root $net] root gated
    if {$root eq ""} continue
    dict update sums $root sum {
      lassign [expr {[info exists sum] ? $sum : {0.0 0}}] total count
      set sum [list [expr {$total + $arrival}] [expr {$count + 1}]]
    }
    if {$gated} continue

    while {$net ne "NULL" && ![dict exists $::candidates [$net getName]]} {
      if {[llength [$net getBTerms]]} {
        set port [lindex [$net getBTerms] 0]
        dict set ::candidates [$net getName] [list $root [rise_arrival [get_ports [$port getName]]] [net_points $net]]
        break
      }
      set driver [driver_iterm $net]
      set driver_inst [$driver getInst]
      dict set ::candidates [$net getName] [list $root \
        [rise_arrival [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]] [net_points $net]]
      set net [[$driver_inst findITerm A] getNet]
    }
  }
  set ::mean_arrival [dict create]
  dict for {root sum} $sums {
    lassign $sum total count
    dict set ::mean_arrival $root [expr {$total / $count}]
    utl::info FLW 51 [format "%s: %d register clock pins, mean arrival %.1f ps" $root $count [expr {$total / $count}]]
  }
  utl::info FLW 53 "[dict size $::candidates] ungated tree nets"
}
