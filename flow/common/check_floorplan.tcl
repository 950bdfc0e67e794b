# ============================================================================
# check_floorplan.tcl : placed level and settings against the floorplan targets
# ============================================================================

# Inputs from the environment:
#   CHECK_LEVEL       level (design name)
#   CHECK_DEF         placed DEF
#   CHECK_LEFS        technology, cell, macro and partition LEF
#   CHECK_LIBS        Liberty at SS, for the clocks of the scan flops
#   CHECK_SDC         functional constraints
#   CHECK_NETLIST     synthesized netlist
#   CHECK_SETTINGS    the level's layout settings, as a Tcl dict
#   CHECK_FROZEN_DEF  a revision's frozen outline, the base's routed DEF
# Each check prints one PASS or FAIL line, and a revision's utilization an
# INFO line. The script exits with 1 if any check fails.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Pin edges by port pattern, the first match binding. Scan ports are counted
# per level: at the top, 0-15 lead into the banks, 16-20 into the pool and
# 21-28 are the top's own chains.
set targets {
  l4lb_bank {utilization 48 scan_ports 4 own_chains {0 1 2 3}
             max_layer M6 supply_layer M6 pin_edges {* south}}
  l4lb_pool {utilization 54 scan_ports 5 own_chains {0 1 2 3 4}
             max_layer M6 supply_layer M6 pin_edges {* south}}
  l4lb_top  {utilization {} scan_ports 29 own_chains {21 22 23 24 25 26 27 28}
             max_layer M7 supply_layer {} pin_edges {desc_* west res_* east * south}}
}
set utilization_tolerance 1.0
set max_chain_length      1000

# Top outline: a rectangle near 2:1, wider than tall, and at most 8 um of
# channel between the partitions of its row
set aspect_range  {1.8 2.2}
set max_channel   8.0

set level    $::env(CHECK_LEVEL)
set target   [dict get $targets $level]
set settings $::env(CHECK_SETTINGS)
set frozen   [expr {[info exists ::env(CHECK_FROZEN_DEF)] ? $::env(CHECK_FROZEN_DEF) : {}}]
set failed   0

proc verdict {name passed text {details {}}} {
  foreach line [lrange $details 0 9] {
    puts "     $line"
  }
  if {[llength $details] > 10} {
    puts "     ... [expr {[llength $details] - 10}] more"
  }
  puts [format "%-4s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    set ::failed 1
  }
}

proc setting {name} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# A DEF holds no core outline, and the rows stop at the macros' halos, so
# the core is taken as the box around rows and macros.
proc core_box {block} {
  set core {}
  set boxes [lmap row [$block getRows] {$row getBBox}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach box $boxes {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$core eq ""} {
      set core $corners
    } else {
      lassign $core x0 y0 x1 y1
      set core [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                     [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    }
  }
  return $core
}

# Die and core corners in um, for the frozen outline's comparison
proc outline {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set corners [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] {*}[core_box $block]]
  return [lmap value $corners {format %.3f [expr {double($value) / $dbu}]}]
}

lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]

# The timer's names carry no escapes, the database's do
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Utilization at synthesis
# ----------------------------------------------------------------------------
# Cell area of the synthesized netlist, flops at the size of their scan
# twin, over the core less the macros. A revision is held to the frozen
# outline instead (below), and its figure is only reported.
set setting_value [setting PARTITION_UTILIZATION]
if {[dict get $target utilization] eq ""} {
  verdict utilization 1 "no target at this level (setting [expr {$setting_value eq {} ? {none} : $setting_value}])"
} else {
  set cell_area 0.0
  set channel [open $::env(CHECK_NETLIST) r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master_name]} continue
    regsub {^DFFHQNx(\d)_} $master_name {SDFHx\1_} master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "No LEF for $master_name"
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  close $channel
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  }
  set measured [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set wanted   [dict get $target utilization]
  if {$frozen ne ""} {
    puts [format "INFO %-13s %.1f%% of the core less macros (%.1f um2 of cells), in the frozen outline" \
      utilization $measured $cell_area]
  } else {
    verdict utilization [expr {abs($measured - $wanted) <= $utilization_tolerance && $setting_value == $wanted}] \
      [format "%.1f%% of the core less macros (%.1f um2 of cells), setting %s, target %s%% within %.0f" \
        $measured $cell_area $setting_value $wanted $utilization_tolerance]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs around macros
# ----------------------------------------------------------------------------
# No row may come nearer to a macro than the halo of the settings.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set faults {}
if {$halo_x eq "" || $halo_y eq "" || $halo_x <= 0 || $halo_y <= 0} {
  lappend faults "no halo in the settings (MACRO_ROWS_HALO_X '$halo_x', MACRO_ROWS_HALO_Y '$halo_y')"
} else {
  set keep_x [expr {round($halo_x * $dbu) - 1}]
  set keep_y [expr {round($halo_y * $dbu) - 1}]
  foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $keep_x && [$box xMin] - $keep_x < [$row_box xMax] &&
          [$row_box yMin] < [$box yMax] + $keep_y && [$box yMin] - $keep_y < [$row_box yMax]} {
        lappend faults "[$row getName] within the halo of [$inst getName]"
      }
    }
  }
}
verdict halos [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
  "[llength $macros] macros, halo $halo_x x $halo_y um clear of rows" $faults

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
proc pin_edge {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set faults {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern edge} [dict get $target pin_edges] {
    if {[string match $pattern $name]} break
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "$name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set found [pin_edge $box]
      if {$found ne $edge} {
        lappend faults "$name on the $found edge, wanted $edge"
      }
    }
  }
  incr count
}
verdict pins [expr {[llength $faults] == 0}] \
  "$count signal pins, edges [dict get $target pin_edges]" $faults

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# A macro's pin edge is the side of its box nearest to its signal pins. It
# faces the logic if the cells on those pins lie on that side of the macro.
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_x 0.0
  set pin_y 0.0
  set cell_x 0.0
  set cell_y 0.0
  set pins 0
  set cells 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] isBlock]} continue
      set other_box [$other_inst getBBox]
      set cell_x [expr {$cell_x + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
      set cell_y [expr {$cell_y + ([$other_box yMin] + [$other_box yMax]) / 2.0}]
      incr cells
    }
  }
  if {!$pins || !$cells} {
    lappend faults "[$inst getName] has no connected signal pins"
    continue
  }
  set offset_x [expr {($pin_x / $pins - $centre_x) / [$box dx]}]
  set offset_y [expr {($pin_y / $pins - $centre_y) / [$box dy]}]
  if {abs($offset_x) >= abs($offset_y)} {
    set edge [expr {$offset_x < 0 ? "west" : "east"}]
    set facing [expr {($cell_x / $cells - $centre_x) * $offset_x > 0}]
  } else {
    set edge [expr {$offset_y < 0 ? "south" : "north"}]
    set facing [expr {($cell_y / $cells - $centre_y) * $offset_y > 0}]
  }
  if {!$facing} {
    lappend faults "[$inst getName] ([$inst getOrient]) has its pins on the $edge edge, away from its cells"
  }
}
verdict orientation [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
  "[llength $macros] macros with their pin edge towards their cells" $faults

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from scan_in[i] through buffers, inverters and SI
# pins to scan_out[i]. At the top a chain may pass through a partition,
# entering at its scan_in[k] and leaving at its scan_out[k].
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clock_of [plain [get_full_name $cell]] [get_name $clock]
  }
}

proc port_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# Chain elements that the net reaches through buffers and inverters
proc chain_sinks {net depth} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend sinks [list block $inst $pin]
      }
    } elseif {$pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

set chain_faults {}
set chain_lines  {}
set in_ports  {}
set out_ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]}  { lappend in_ports  [$bterm getName] }
  if {[string match scan_out* [$bterm getName]]} { lappend out_ports [$bterm getName] }
}
set wanted_ports [dict get $target scan_ports]
if {[llength $in_ports] != $wanted_ports || [llength $out_ports] != $wanted_ports} {
  lappend chain_faults "[llength $in_ports] scan inputs and [llength $out_ports] scan outputs, wanted $wanted_ports each"
}

set chained [dict create]
set longest 0
foreach port [lsort -command {apply {{a b} {expr {[port_index $a] - [port_index $b]}}}} $in_ports] {
  set index  [port_index $port]
  set net    [[$block findBTerm $port] getNet]
  set flops  0
  set clocks {}
  set end    {}
  set blocks {}
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net 0]
    if {[llength $sinks] != 1} {
      set end "[llength $sinks] chain elements after [$net getName]"
      break
    }
    lassign [lindex $sinks 0] kind object pin
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "block"} {
      lappend blocks "[$object getName]/$pin"
      set output [$object findITerm "scan_out\[[port_index $pin]\]"]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      continue
    }
    if {[dict exists $chained [$object getName]]} {
      set end "a loop at [$object getName]"
      break
    }
    dict set chained [$object getName] $index
    incr flops
    set clock none
    if {[dict exists $clock_of [plain [$object getName]]]} {
      set clock [dict get $clock_of [plain [$object getName]]]
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$object findITerm QN] getNet]
  }

  set own [expr {$index in [dict get $target own_chains]}]
  lappend chain_lines [format "chain %2d: %4d flops, clocks {%s}, through {%s}, ends at %s" \
    $index $flops [join $clocks] [join $blocks] $end]
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index from $port ends at $end"
  }
  if {$own && $flops == 0} {
    lappend chain_faults "chain $index holds no flops"
  }
  if {!$own && ![llength $blocks]} {
    lappend chain_faults "chain $index does not pass a partition"
  }
  if {[llength $clocks] > 1} {
    lappend chain_faults "chain $index crosses clocks: [join $clocks]"
  }
  if {$flops > $max_chain_length} {
    lappend chain_faults "chain $index holds $flops flops, over $max_chain_length"
  }
  set longest [expr {max($longest, $flops)}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend chain_faults "[$inst getName] is in no chain"
    }
  }
}
foreach line $chain_lines {
  puts "     $line"
}
verdict scan [expr {[llength $chain_faults] == 0}] \
  "[llength $in_ports] chains, [dict size $chained] of $scan_flops scan flops chained, longest $longest" $chain_faults

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The setting must be the target, no wire may lie above it, and the supply
# pins of a partition stand on its supply layer.
set tech      [$db getTech]
set max_layer [dict get $target max_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set faults {}
if {[setting MAX_ROUTING_LAYER] ne $max_layer} {
  lappend faults "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]'"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {$supply && [dict get $target supply_layer] eq ""} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        lappend faults "[$net getName] has wires on [$layer getName]"
        break
      }
    }
  }
}
set supply_layer [dict get $target supply_layer]
foreach bterm [$block getBTerms] {
  set pin_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$supply_layer ne "" && $pin_layers ne $supply_layer} {
      lappend faults "supply pin [$bterm getName] on {$pin_layers}, wanted $supply_layer"
    }
  } else {
    foreach layer $pin_layers {
      if {[[$tech findLayer $layer] getRoutingLevel] > $max_level} {
        lappend faults "pin [$bterm getName] on $layer"
      }
    }
  }
}
verdict layers [expr {[llength $faults] == 0}] \
  "signals up to $max_layer[expr {$supply_layer ne {} ? ", supply pins on $supply_layer" : {}}]" [lsort -unique $faults]

# ----------------------------------------------------------------------------
# Top outline and channels
# ----------------------------------------------------------------------------
if {$level eq "l4lb_top"} {
  set width  [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  lassign $aspect_range low high
  verdict outline [expr {$aspect >= $low && $aspect <= $high}] \
    [format "%.1f x %.1f um, %.2f:1, wanted %s to %s" $width $height $aspect $low $high]

  # Partitions west to east, and the gap between each pair of neighbours
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                    [lmap inst $macros {expr {[string match l4lb_* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
  set faults {}
  set widest 0.0
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $max_channel || $gap < 0} {
      lappend faults [format "%s to %s: %.2f um" [$west getName] [$east getName] $gap]
    }
  }
  verdict channels [expr {[llength $partitions] == 5 && [llength $faults] == 0}] \
    [format "%d partitions in a row, widest channel %.2f um, at most %.1f" [llength $partitions] $widest $max_channel] $faults
}

# ----------------------------------------------------------------------------
# Frozen outline of a revision
# ----------------------------------------------------------------------------
# The die and core must be the base's. The base's DEF is read last, in place
# of the revision's, because the other checks need the revision's design.
if {$frozen ne ""} {
  set revision [outline $block]
  odb::dbChip_destroy [$db getChip]
  read_def $frozen
  set base [outline [ord::get_db_block]]
  set faults {}
  foreach name {die core} first {0 4} {
    set ours   [lrange $revision $first [expr {$first + 3}]]
    set theirs [lrange $base $first [expr {$first + 3}]]
    if {$ours ne $theirs} {
      lappend faults [format "%s (%s %s) to (%s %s) um, frozen (%s %s) to (%s %s) um" $name {*}$ours {*}$theirs]
    }
  }
  verdict outline [expr {[llength $faults] == 0}] \
    [format "die (%s %s) to (%s %s) um, core (%s %s) to (%s %s) um, against %s" {*}$revision $frozen] $faults
}

exit $failed
