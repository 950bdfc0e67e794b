# ============================================================================
# clock_top.tcl : partition clocks on the built tree, then repair
# ============================================================================

source $::env(FLOW_COMMON_DIR)/report_stage.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

source $::env(FLOW_COMMON_DIR)/tree_walk.tcl

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# Each partition's clock pin gets a local buffer beside it, so that the
# edge at the pin is sharp: with one buffer at the tree and 100 um of wire,
# bank 0's own tree took 17 ps longer than in its own view. A trunk buffer
# beside the chosen tree net drives the wire to the local buffer, since the
# root delay buffers are weak and keep short nets.
#
# The partition's registers are aimed at the top's mean arrival plus
# MACRO_CLOCK_OFFSET, so its clock pin at that less the partition's own
# latency (max_clock_tree_path in its slow view). The pins were taken off
# the clock nets before the tree was built (cts_macro_clocks.tcl).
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
  utl::error FLW 150 "No max_clock_tree_path in the slow view of $master_name"
}

proc partition_aim {entry} {
  lassign $entry inst_name pin_name old_net
  set block [ord::get_db_block]
  set root [lindex [clock_root [$block findNet $old_net]] 0]
  set latency [block_latency [[[$block findInst $inst_name] getMaster] getName]]
  return [list $root [expr {[dict get $::mean_arrival $root] - $latency + $::env(MACRO_CLOCK_OFFSET)}]]
}

# Trunk and local buffer of a partition, made on the first call
proc partition_buffers {entry} {
  lassign $entry inst_name pin_name
  set block [ord::get_db_block]
  set trunk [$block findInst clock_trunk_$inst_name]
  if {$trunk ne "NULL"} {
    return [list $trunk [$block findInst clock_local_$inst_name]]
  }
  set master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
  set trunk [odb::dbInst_create $block $master clock_trunk_$inst_name]
  set local [odb::dbInst_create $block $master clock_local_$inst_name]
  set trunk_net [odb::dbNet_create $block clock_trunk_net_$inst_name]
  set local_net [odb::dbNet_create $block clock_local_net_$inst_name]
  $trunk_net setSigType CLOCK
  $local_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  [$local findITerm A] connect $trunk_net
  [$local findITerm Y] connect $local_net
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm connect $local_net
  set box [$iterm getBBox]
  $local setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $local setPlacementStatus PLACED
  return [list $trunk $local]
}

# The trunk on a tree net, beside the net's pin nearest the local buffer
proc place_trunk {trunk local tree_net} {
  set block [ord::get_db_block]
  lassign [$local getLocation] local_x local_y
  set nearest {}
  foreach point [lindex [dict get $::candidates $tree_net] 2] {
    lassign $point x y
    set distance [expr {abs($x - $local_x) + abs($y - $local_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  set trunk_input [$trunk findITerm A]
  if {[$trunk_input getNet] ne "NULL"} {
    $trunk_input disconnect
  }
  $trunk_input connect [$block findNet $tree_net]
  $trunk setLocation [lindex $nearest 1] [lindex $nearest 2]
  $trunk setPlacementStatus PLACED
  estimate_parasitics -placement
}

# Tree nets of a clock port by arrival, the nearest to a time first
proc nets_near {root time count} {
  set ranked {}
  dict for {net_name data} $::candidates {
    lassign $data net_root arrival
    if {$net_root ne $root || $arrival eq ""} continue
    lappend ranked [list [expr {abs($arrival - $time)}] $net_name]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# A partition hangs on the tree net, of the three whose arrival comes
# nearest the time that it needs, and with the trunk size of
# CLOCK_TRUNK_BUFFERS, that bring its pin nearest the aim. Returns the
# arrival less the aim.
proc hang_partition {entry} {
  lassign $entry inst_name pin_name
  lassign [partition_aim $entry] root aim
  lassign [partition_buffers $entry] trunk local
  set pin [get_pins $inst_name/$pin_name]

  set tree_net [[$trunk findITerm A] getNet]
  if {$tree_net eq "NULL"} {
    place_trunk $trunk $local [lindex [nets_near $root 0.0 1] 0]
    set tree_net [[$trunk findITerm A] getNet]
  }
  set delay [expr {[rise_arrival $pin] - [lindex [dict get $::candidates [$tree_net getName]] 1]}]

  set tried {}
  foreach net_name [nets_near $root [expr {$aim - $delay}] 3] {
    place_trunk $trunk $local $net_name
    foreach master_name $::env(CLOCK_TRUNK_BUFFERS) {
      $trunk swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set arrival [rise_arrival $pin]
      lappend tried [list [expr {abs($arrival - $aim)}] $net_name $master_name $arrival]
    }
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] -> net_name master_name arrival
  place_trunk $trunk $local $net_name
  $trunk swapMaster [[ord::get_db] findMaster $master_name]
  estimate_parasitics -placement
  utl::info FLW 152 [format "%s/%s by a %s trunk on %s: arrival %.1f ps, aim %.1f ps" \
    $inst_name $pin_name $master_name $net_name $arrival $aim]
  return [expr {$arrival - $aim}]
}

# ----------------------------------------------------------------------------
# Hookup
# ----------------------------------------------------------------------------
# First every partition hangs on the earliest net, which shows how far the
# partitions trail the top's registers. Buffers between the clock port and
# the register tree then delay the top's registers by as much, and the
# partitions are hung again on the new nets. Each trunk loads the root delay
# chain and slows the partitions behind it, so they are hung twice more.
collect_tree
set late -1e9
foreach entry $::macro_clock_pins {
  lassign [partition_aim $entry] root aim
  lassign [partition_buffers $entry] trunk local
  place_trunk $trunk $local [lindex [nets_near $root 0.0 1] 0]
  lassign $entry inst_name pin_name
  set late [expr {max($late, [rise_arrival [get_pins $inst_name/$pin_name]] - $aim)}]
}

if {$late > 0} {
  set port_net [$block findNet $::env(CLOCK_ROOT_DELAY_NET)]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![string match clock_trunk_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set anchor [[lindex $loads 0] getInst]
  lassign [$anchor getLocation] anchor_x anchor_y
  set anchor_pin [get_pins [$anchor getName]/[[[lindex $loads 0] getMTerm] getName]]
  set start [rise_arrival $anchor_pin]
  set added 0.0
  set previous 0.0
  set stage_net $port_net
  set stage 0
  while {$added < $late && $stage < 16} {
    set previous $added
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
    set added [expr {[rise_arrival $anchor_pin] - $start}]
    set stage_net $next_net
    incr stage
  }

  # The last stage is taken out again where it overshoots by more than the
  # chain would fall short without it.
  if {$stage > 1 && $added - $late > $late - $previous} {
    incr stage -1
    set buffer [$block findInst clock_root_delay_$stage]
    set last_net [$block findNet clock_root_delay_net_$stage]
    set previous_net [[$buffer findITerm A] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $previous_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $last_net
    estimate_parasitics -placement
    set added [expr {[rise_arrival $anchor_pin] - $start}]
  }
  utl::info FLW 154 [format "%d buffers at the root of %s: %.1f ps added against %.1f ps of lateness" \
    $stage [$port_net getName] $added $late]
}

for {set pass 0} {$pass < 3} {incr pass} {
  collect_tree
  foreach entry $::macro_clock_pins {
    hang_partition $entry
  }
}
collect_tree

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

source $::env(FLOW_COMMON_DIR)/repair_helpers.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
