# ============================================================================
# scan_restitch.tcl : scan chains ordered by clock-tree leaf
# ============================================================================

# The chains stitched by location after global placement cross the leaves
# of the clock tree at random, and every crossing into a later leaf cost a
# hold buffer. Once the tree is built, each chain is stitched again through
# whole leaves, the latest leaf first, so that a shift path stays on one
# leaf or runs into an earlier one. The chain ports, their count and the
# length limit stay as they were. Synchronizer first stages still lead
# their chain (SCAN_SYNC_FIRST).
#
# A chain ends on the flop of its leaves nearest its scan output, and that
# flop's leaf goes last, out of the arrival order. The scan outputs are timed
# against 650 ps outside the level, and chains that ended up to 108 um away
# left the repair after the tree setup misses to mend.
#
# Links between leaves run up to 140 um, against 17 um in the stitch by
# location, and such a wire on a flop's output slows the flop's own logic.
# A link longer than link_limit is driven by a buffer beside its flop.

set block [ord::get_db_block]
set max_length 1000

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Rising arrival at a pin at the slow corner, midway between early and late
proc restitch_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 60 "No clock arrival at $pin"
}

# Flops in the order of a greedy walk, each next flop the nearest one
proc restitch_walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance {}
    set index 0
    foreach inst $flops {
      lassign [restitch_centre $inst] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    lassign [restitch_centre $inst] x y
  }
  return $order
}

# The flop nearest a point, and its distance
proc restitch_nearest {flops x y} {
  set best {}
  foreach inst $flops {
    lassign [restitch_centre $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return $best
}

# The net that takes a link from one flop to the next pin, through a new
# buffer beside the flop if the link is long
proc restitch_link {net from to} {
  if {$from eq "NULL"} {
    return $net
  }
  lassign [restitch_centre $from] from_x from_y
  lassign [restitch_centre $to] to_x to_y
  if {[ord::dbu_to_microns [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]] <= $::link_limit} {
    return $net
  }
  set block [ord::get_db_block]
  set index [llength $::link_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::link_buffer_master] scan_link_$index]
  set link_net [odb::dbNet_create $block scan_link_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link_net
  lassign [$from getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::link_buffers $buffer
  return $link_net
}

# A buffer left without loads goes, and so does any buffer that fed only it
proc restitch_sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The chain's first net: the scan input's net behind its input buffer
proc restitch_input_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The input pin of the buffer chain that drives a scan output port. The
# chain ends at a net with other loads, because the last flop's output also
# feeds its own logic, through repair buffers too.
proc restitch_output_hook {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set hook NULL
  set driver [restitch_driver $net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set hook   [[$driver getInst] findITerm A]
    set loads 0
    foreach iterm [[$hook getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1 || [llength [[$hook getNet] getBTerms]]} {
      break
    }
    set driver [restitch_driver [$hook getNet]]
  }
  if {$hook eq "NULL"} {
    utl::error FLW 61 "$port_name has no buffer to hook the chain's end to"
  }
  return $hook
}

# ----------------------------------------------------------------------------
# Leaves of each clock
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chained [dict create]
set crossings 0
set later_crossings 0

# The stitch by location leaves five links over 10 um in the bank
set ::link_limit 10
set ::link_buffer_master BUFx2_ASAP7_75t_R
set ::link_buffers {}

foreach chain_set $::env(SCAN_CHAINS) {
  lassign $chain_set clock first last

  set leaves [dict create]
  set heads {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set chained [$inst getName] $clock
    if {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
      lappend heads $inst
      continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Each leaf with its flops' mean place and its arrival
  set leaf_data {}
  dict for {net_name flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [restitch_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set first_flop [lindex $flops 0]
    set arrival [restitch_arrival [get_pins [$first_flop getName]/CLK]]
    lappend leaf_data [list $net_name [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $arrival]
  }

  # --------------------------------------------------------------------------
  # Leaves into chains
  # --------------------------------------------------------------------------
  # Whole leaves are dealt from west to east, each chain taking leaves until
  # it holds its share of the flops.
  set count [expr {$last - $first + 1}]
  set total [expr {[llength $heads] + [llength [concat {*}[dict values $leaves]]]}]
  set share [expr {double($total) / $count}]
  set chain_leaves {}
  set current {}
  set filled [llength $heads]
  set dealt 0
  foreach leaf [lsort -real -index 1 $leaf_data] {
    lappend current $leaf
    set filled [expr {$filled + [llength [dict get $leaves [lindex $leaf 0]]]}]
    if {[llength $chain_leaves] < $count - 1 && $filled >= ($dealt + 1) * $share} {
      lappend chain_leaves $current
      set current {}
      incr dealt
    }
  }
  lappend chain_leaves $current
  while {[llength $chain_leaves] < $count} {
    lappend chain_leaves {}
  }

  # --------------------------------------------------------------------------
  # Chains
  # --------------------------------------------------------------------------
  # Within a chain the leaves run from the latest arrival to the earliest,
  # and each leaf's flops in a walk from where the last leaf ended. The leaf
  # that holds the flop nearest the scan output goes last, and its walk
  # ends on that flop.
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {$first + $chain}]
    set order {}
    if {$chain == 0} {
      set order $heads
    }
    set input_net [restitch_input_net "scan_in\[$port\]"]
    set port_box [[$block findBTerm "scan_in\[$port\]"] getBBox]
    set x [$port_box xMin]
    set y [$port_box yMin]

    set out_box [[$block findBTerm "scan_out\[$port\]"] getBBox]
    set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
    set out_y [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
    set by_arrival [lsort -real -decreasing -index 3 [lindex $chain_leaves $chain]]
    set last_leaf {}
    set end_flop {}
    set end_distance {}
    foreach leaf $by_arrival {
      lassign [restitch_nearest [dict get $leaves [lindex $leaf 0]] $out_x $out_y] inst distance
      if {$end_distance eq "" || $distance < $end_distance} {
        set last_leaf $leaf
        set end_flop $inst
        set end_distance $distance
      }
    }
    if {$last_leaf ne ""} {
      set index [lsearch -exact $by_arrival $last_leaf]
      set by_arrival [concat [lreplace $by_arrival $index $index] [list $last_leaf]]
    }

    set previous_arrival {}
    foreach leaf $by_arrival {
      set flops [dict get $leaves [lindex $leaf 0]]
      if {$leaf eq $last_leaf} {
        set flops [lsearch -all -inline -not -exact $flops $end_flop]
        set walk [concat [restitch_walk $flops $x $y] [list $end_flop]]
      } else {
        set walk [restitch_walk $flops $x $y]
      }
      if {$previous_arrival ne "" && [lindex $leaf 3] > $previous_arrival} {
        incr later_crossings
        utl::info FLW 58 [format "Chain %d runs into the later leaf %s (%+.1f ps)" \
          $port [lindex $leaf 0] [expr {[lindex $leaf 3] - $previous_arrival}]]
      }
      set previous_arrival [lindex $leaf 3]
      lassign [restitch_centre [lindex $walk end]] x y
      set order [concat $order $walk]
      incr crossings
    }
    if {[llength $order] > $max_length} {
      utl::error FLW 62 "Chain $port on $clock would hold [llength $order] flops, over $max_length"
    }
    if {[llength $order] == 0} {
      utl::error FLW 63 "Chain $port on $clock has no flops"
    }

    set hook [restitch_output_hook "scan_out\[$port\]"]
    set previous $input_net
    set previous_inst NULL
    set last_inst [lindex $order end]
    lassign [restitch_centre $last_inst] end_x end_y
    set end_um [ord::dbu_to_microns [expr {abs($end_x - $out_x) + abs($end_y - $out_y)}]]
    set edge_um [ord::dbu_to_microns [expr {$end_y - [[$block getDieArea] yMin]}]]
    puts $report [format "chain %d clock %s flops %d last %s at %.1f um from scan_out\[%d\], %.1f um from the south edge" \
      $port $clock [llength $order] [$last_inst getName] $end_um $port $edge_um]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      set old_net [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect [restitch_link $previous $previous_inst $inst]
      if {$old_net ne "NULL"} {
        restitch_sweep $old_net
      }
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
      puts $report "  [$inst getName]"
    }
    set old_net [$hook getNet]
    $hook disconnect
    $hook connect [restitch_link $previous $previous_inst [$hook getInst]]
    restitch_sweep $old_net
    utl::info FLW 64 [format "Chain %d on %s: %d flops in %d leaves, ending %.1f um from its scan output" \
      $port $clock [llength $order] [llength [lindex $chain_leaves $chain]] $end_um]
  }
}
close $report

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    utl::error FLW 65 "[$inst getName] is in no chain"
  }
}
utl::info FLW 66 "Scan chains stitched again across $crossings leaves, $later_crossings crossings into a later leaf"
utl::info FLW 59 "[llength $::link_buffers] links over $::link_limit um driven by a buffer"
