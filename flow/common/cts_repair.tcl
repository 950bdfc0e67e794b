# ============================================================================
# cts_repair.tcl : macro clocks on the register tree, then timing repair
# ============================================================================

source $::env(FLOW_COMMON_DIR)/report_stage.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock arrivals on the tree
# ----------------------------------------------------------------------------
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

collect_tree

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own, because a memory's clock
# pin takes 25 fF, which delayed a shared leaf net by over 100 ps. The
# buffer hangs on the tree net of the same clock whose arrival, with the
# buffer's delay, meets the aim best: the registers' mean arrival, less a
# hardened block's own latency (max_clock_tree_path in its view), plus
# MACRO_CLOCK_OFFSET. Each ps off the aim weighs as much as 1 um between
# the macro pin and the net's nearest cell, since a long wire is slower at
# the fast corner, where its delay does not shrink with the cells'.
proc block_latency {master_name} {
  foreach lib [concat $::env(ADDITIONAL_LIBS)] {
    if {[file tail $lib] ne "${master_name}_slow.lib"} continue
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    if {[regexp {max_clock_tree_path;.*?values\(\s*"([-0-9.]+)[,"]} $text -> latency]} {
      return $latency
    }
  }
  return 0.0
}

set ::distance_weight 1.0

proc best_net {candidates root aim x y} {
  set best {}
  set best_cost {}
  dict for {net_name data} $candidates {
    lassign $data net_root arrival points
    if {$net_root ne $root || $arrival eq ""} continue
    set distance {}
    foreach point $points {
      lassign $point net_x net_y
      set d [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    set cost [expr {abs($arrival - $aim) + $::distance_weight * $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $net_name
      set best_cost $cost
    }
  }
  return $best
}

set offset 0.0
if {[info exists ::env(MACRO_CLOCK_OFFSET)]} {
  set offset $::env(MACRO_CLOCK_OFFSET)
}

# The buffer stands at the chosen net's cell nearest to the macro pin and
# drives the way to it. Its delay is first guessed, then measured. The net
# nearest the aim over three tries is kept. Returns the arrival less the aim.
proc hang_macro_pin {index entry offset} {
  set block [ord::get_db_block]
  lassign $entry inst_name pin_name old_net
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [lindex [clock_root [$block findNet $old_net]] 0]
  set aim [expr {[dict get $::mean_arrival $root] - [block_latency [[$inst getMaster] getName]] + $offset}]

  set buffer [$block findInst macro_clkbuf_$index]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] macro_clkbuf_$index]
    set net [odb::dbNet_create $block macro_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
  }
  set buffer_input [$buffer findITerm A]
  set macro_pin [get_pins $inst_name/$pin_name]

  set delay 20.0
  set tried {}
  for {set round 0} {$round < 3} {incr round} {
    set tree_net [best_net $::candidates $root [expr {$aim - $delay}] $pin_x $pin_y]
    set nearest {}
    foreach point [lindex [dict get $::candidates $tree_net] 2] {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    lassign $nearest -> buffer_x buffer_y
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    $buffer_input connect [$block findNet $tree_net]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [rise_arrival $macro_pin]
    lappend tried [list [expr {abs($arrival - $aim)}] $tree_net $arrival $buffer_x $buffer_y]
    set delay [expr {$arrival - [lindex [dict get $::candidates $tree_net] 1]}]
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] -> tree_net arrival buffer_x buffer_y
  $buffer_input disconnect
  $buffer_input connect [$block findNet $tree_net]
  $buffer setLocation $buffer_x $buffer_y
  estimate_parasitics -placement
  utl::info FLW 52 [format "%s/%s by macro_clkbuf_%d on %s: arrival %.1f ps, aim %.1f ps" \
    $inst_name $pin_name $index $tree_net $arrival $aim]
  return [expr {$arrival - $aim}]
}

set late 0.0
set index 0
foreach entry $::macro_clock_pins {
  set late [expr {max($late, [hang_macro_pin $index $entry $offset])}]
  incr index
}

# ----------------------------------------------------------------------------
# Delay at the root of the register tree
# ----------------------------------------------------------------------------
# A hardened partition's own tree is nearly as long as the top's, and the
# far partitions are reached only late, so their registers would be clocked
# after the top's. Buffers between the clock port and the register tree
# delay the top's registers by the worst lateness, and the partitions are
# then hung again, the near ones on the new nets.
if {[info exists ::env(CLOCK_ROOT_DELAY_BUFFER)] && $late > 0} {
  set port_net [$block findNet $::env(CLOCK_ROOT_DELAY_NET)]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![string match macro_clkbuf_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set anchor [[lindex $loads 0] getInst]
  lassign [$anchor getLocation] anchor_x anchor_y
  set start [rise_arrival [get_pins [$anchor getName]/[[[lindex $loads 0] getMTerm] getName]]]
  set added 0.0
  set stage_net $port_net
  set stage 0
  while {$added < $late && $stage < 16} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_DELAY_BUFFER)] clock_root_delay_$stage]
    set next_net [odb::dbNet_create $block clock_root_delay_net_$stage]
    $next_net setSigType CLOCK
    [$buffer findITerm A] connect $stage_net
    [$buffer findITerm Y] connect $next_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $next_net
    }
    $buffer setLocation $anchor_x $anchor_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set added [expr {[rise_arrival [get_pins [$anchor getName]/[[[lindex $loads 0] getMTerm] getName]]] - $start}]
    set stage_net $next_net
    incr stage
  }
  utl::info FLW 54 [format "%d buffers at the root of %s: %.1f ps added against %.1f ps of lateness" \
    $stage [$port_net getName] $added $late]

  # Every net near a far partition is now late, so its way from the root
  # is long whatever net it takes, and distance weighs a tenth as much.
  collect_tree
  set ::distance_weight 0.1
  set index 0
  foreach entry $::macro_clock_pins {
    hang_macro_pin $index $entry $offset
    incr index
  }
}
if {[info exists ::env(SCAN_CHAINS)]} {
  source $::env(FLOW_COMMON_DIR)/scan_restitch.tcl
}
global_connect

# ----------------------------------------------------------------------------
# Port delays against the built tree, then timing repair
# ----------------------------------------------------------------------------
# The constraints are read again, so that port delays count from the mean
# arrival of the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
