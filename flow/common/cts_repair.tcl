# ============================================================================
# cts_repair.tcl : macro clocks on the register tree, then timing repair
# ============================================================================

source $::env(FLOW_COMMON_DIR)/report_stage.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

source $::env(FLOW_COMMON_DIR)/tree_walk.tcl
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
    set cost [expr {abs($arrival - $aim) + $distance}]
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
# nearest the aim over three tries is kept.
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
}

set index 0
foreach entry $::macro_clock_pins {
  hang_macro_pin $index $entry $offset
  incr index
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

# Hold waits for global routing, behind recovery, where HOLD_AFTER_RECOVERY
# is set.
source $::env(FLOW_COMMON_DIR)/repair_helpers.tcl
set ::recovery_before_hold 0
if {[info exists ::env(HOLD_AFTER_RECOVERY)] && $::env(HOLD_AFTER_RECOVERY)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
