# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

# SCAN_CHAINS gives each clock its chains as {clock first last}, where first
# and last index the scan_in and scan_out ports. The flops of one clock are
# cut into bands of equal count from west to east, one band a chain. A chain
# climbs the west half of its band and comes back down the east half, so it
# starts and ends near the south edge. Synchronizer first stages
# (SCAN_SYNC_FIRST, a name pattern) are put at the head of their chain, so
# that no chain ends on one.

set block [ord::get_db_block]
set max_length 1000

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_y {a b} {
  return [expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}]
}

proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The RTL ties each scan output low. Its tie cell gives way to the chain's
# last flop, which drives the port buffer that the flow has put there, or a
# buffer of its own.
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm    [$block findBTerm $port_name]
  set port_net [$bterm getNet]

  set hook   NULL
  set driver [driver_of $port_net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set hook   [[$driver getInst] findITerm A]
    set driver [driver_of [$hook getNet]]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 40 "$port_name is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }

  if {$hook ne "NULL"} {
    set old_net [$hook getNet]
    $hook disconnect
    $hook connect $net
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    return
  }

  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $buffer_master [string map {[ _ ] {}} $port_name]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

# The scan input's net, behind an input buffer if the flow has put one
proc input_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set chained [dict create]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

foreach chain_set $::env(SCAN_CHAINS) {
  lassign $chain_set clock first last
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $chained [$inst getName]]} {
      utl::error FLW 41 "[$inst getName] is clocked by two clocks"
    }
    dict set chained [$inst getName] $clock
    lappend flops $inst
  }

  # Flops added on the clock port's net since the timer last searched the
  # clock network (spares) are not among its registers yet
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [$clock_net getName] eq $clock && [llength [$clock_net getBTerms]]} {
      dict set chained [$inst getName] $clock
      lappend flops $inst
    }
  }

  set count [expr {$last - $first + 1}]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  if {$length > $max_length} {
    utl::error FLW 42 "$clock needs chains of $length flops, over $max_length"
  }

  # --------------------------------------------------------------------------
  # Chains
  # --------------------------------------------------------------------------
  set flops [lsort -command by_x $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -command by_y [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -decreasing -command by_y [lrange $band $half end]]]

    set heads {}
    set rest  {}
    foreach inst $order {
      if {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
        lappend heads $inst
      } else {
        lappend rest $inst
      }
    }
    set order [concat $heads $rest]

    set port [expr {$first + $chain}]
    set previous [input_net "scan_in\[$port\]"]
    puts $report "chain $port clock $clock flops [llength $order]"
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
      puts $report "  [$inst getName]"
    }
    drive_port "scan_out\[$port\]" $previous
    utl::info FLW 43 "Chain $port on $clock: [llength $order] flops"
  }
}
close $report

# ----------------------------------------------------------------------------
# Every scan flop in a chain
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    utl::error FLW 44 "[$inst getName] is in no chain"
  }
}
