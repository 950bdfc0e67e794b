# ============================================================================
# hold_classes.tcl : hold buffers and hold endpoints by kind
# ============================================================================

set level   $::env(HOLD_LEVEL)
set netlist $::env(HOLD_NETLIST)
set started [clock milliseconds]

proc fail {message} {
  puts "FAIL hold-classes $::level: $message"
  exit 1
}

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# The parasitics are read ahead of the constraints, since the port delays
# count from the mean clock arrival that the SDC takes from the timer.
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]

# ----------------------------------------------------------------------------
# Cells, pins and nets
# ----------------------------------------------------------------------------
# Kinds of master: buffer (inverters too), scan, register, macro, block and
# logic. A block is a hardened partition read from its timing view.
set cell_kinds [dict create]

proc cell_kind {inst} {
  set ref [get_property $inst ref_name]
  if {[dict exists $::cell_kinds $ref]} {
    return [dict get $::cell_kinds $ref]
  }
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell eq ""} {
    fail "no library cell for $ref"
  }
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set kind buffer
  } elseif {[get_property $lib_cell is_memory] || [string match fakeram* $ref]} {
    set kind macro
  } elseif {[get_property $lib_cell is_macro]} {
    set kind block
  } elseif {[get_property $lib_cell is_sequential]} {
    set kind [expr {[$inst find_pin SI] ne "NULL" ? "scan" : "register"}]
  } else {
    set kind logic
  }
  dict set ::cell_kinds $ref $kind
  return $kind
}

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [get_full_name $inst]]
}

proc connected {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc driver_of {pin} {
  foreach other [connected $pin] {
    if {[$other is_driver]} {
      return $other
    }
  }
  return NULL
}

proc loads_of {pin} {
  return [lmap other [connected $pin] {
    if {![$other is_load]} continue
    set other
  }]
}

proc buffer_pin {inst direction} {
  set found {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq $direction} {
      lappend found $pin
    }
  }
  $iterator finish
  if {[llength $found] != 1} {
    fail "[get_full_name $inst] has [llength $found] $direction pins"
  }
  return [lindex $found 0]
}

# Endpoint kinds: si, se, d, macro, port (an output port or a pin of a
# block) and other
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [$pin port_name]
  switch [cell_kind [$pin instance]] {
    macro    { return macro }
    block    { return port }
    scan     { if {$name in {SI SE D}} { return [string tolower $name] } }
    register { if {$name eq "D"} { return d } }
  }
  return other
}

proc pin_slack {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# Clock, early and late arrival of the rising edge, in ps
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc spread {values} {
  if {![llength $values]} {
    return [format "%8s %8s %8s" - - -]
  }
  return [format "%8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$values] [median $values] \
    [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# The netlist text is counted as well, so that a change of naming or a
# lost instance stops the run instead of giving an empty table.
set stream [open $netlist]
set listed [regexp -all -line {^\s*\S+\s+hold[0-9]+\s*\(} [read $stream]]
close $stream

set hold_buffers [lmap inst [get_cells -quiet hold*] {
  if {![is_hold_buffer $inst]} continue
  if {[cell_kind $inst] ne "buffer"} {
    fail "[get_full_name $inst] is a [get_property $inst ref_name], not a buffer"
  }
  set inst
}]
if {[llength $hold_buffers] != $listed} {
  fail "the timer finds [llength $hold_buffers] hold buffers, the netlist lists $listed"
}

# ----------------------------------------------------------------------------
# Endpoints that each hold buffer serves
# ----------------------------------------------------------------------------
# Forward through further hold buffers. A load on logic is resolved to the
# end of the worst early path through it, as hold repair pads such loads
# for the endpoint behind them. Where no path is timed, as on scan_en in
# the functional mode, the repeaters behind the load are followed instead.
set served    [dict create]
set endpoints [dict create]
set via_logic [dict create]

proc add_end {end through} {
  set name [get_full_name $end]
  if {![dict exists $::endpoints $name]} {
    set cell port
    if {![$end is_top_level_port]} {
      set cell "[get_property [$end instance] ref_name]/[$end port_name]"
    }
    dict set ::endpoints $name [dict create kind [pin_kind $end] slack [pin_slack $end] cell $cell pin $end]
  }
  if {$through} {
    dict set ::via_logic $name 1
  }
  return $name
}

proc repeater_ends {load} {
  if {[$load is_top_level_port] || [cell_kind [$load instance]] in {scan register macro block}} {
    return [list [add_end $load 1]]
  }
  if {[cell_kind [$load instance]] ne "buffer"} {
    set name "[get_full_name $load] (no path)"
    dict set ::endpoints $name {kind other slack 1e30 cell unresolved}
    return [list $name]
  }
  set found {}
  foreach next [loads_of [buffer_pin [$load instance] output]] {
    lappend found {*}[repeater_ends $next]
  }
  return $found
}

proc served_by {buffer} {
  set name [get_full_name $buffer]
  if {[dict exists $::served $name]} {
    return [dict get $::served $name]
  }
  set found {}
  foreach load [loads_of [buffer_pin $buffer output]] {
    if {[$load is_top_level_port] || [cell_kind [$load instance]] in {scan register macro block}} {
      lappend found [add_end $load 0]
    } elseif {[is_hold_buffer [$load instance]]} {
      lappend found {*}[served_by [$load instance]]
    } else {
      set path_ends [find_timing_paths -through $load -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path_ends]} {
        set worst [lsort -real -index 0 [lmap path_end $path_ends { list [$path_end slack] [$path_end pin] }]]
        lappend found [add_end [lindex $worst 0 1] 1]
      } else {
        lappend found {*}[repeater_ends $load]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::served $name $found
  return $found
}

# A buffer that serves several kinds is counted under the kind of its worst
# endpoint.
set kinds {si se d macro port other}
set owned [dict create]
foreach kind $kinds {
  dict set buffer_count $kind 0
  dict set mixed_count $kind 0
}
foreach buffer $hold_buffers {
  set ends [served_by $buffer]
  if {![llength $ends]} {
    fail "[get_full_name $buffer] drives no load"
  }
  set ranked [lmap end $ends { list [dict get $endpoints $end slack] [lsearch $kinds [dict get $endpoints $end kind]] $end }]
  set worst [lindex [lsort -real -index 0 [lsort -integer -index 1 $ranked]] 0 2]
  set kind [dict get $endpoints $worst kind]
  dict incr buffer_count $kind
  dict incr owned $worst
  if {[llength [lsort -unique [lmap end $ends { dict get $endpoints $end kind }]]] > 1} {
    dict incr mixed_count $kind
  }
}

set kind_rows {}
foreach kind $kinds {
  set count 0
  set through 0
  set slacks {}
  dict for {end info} $endpoints {
    if {[dict get $info kind] ne $kind} continue
    incr count
    if {[dict exists $via_logic $end]} {
      incr through
    }
    if {[dict get $info slack] < 1e29} {
      lappend slacks [dict get $info slack]
    }
  }
  set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
  lappend kind_rows [list $kind [dict get $buffer_count $kind] [dict get $mixed_count $kind] $count $through $worst]
}

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------
# Each scan flop's SI is traced back through buffers to the flop that
# launches it, or to a port or block pin. Both clock pins on one net means
# one leaf of the tree.
set links [dict create]
foreach inst [get_cells *] {
  if {[cell_kind $inst] ne "scan"} continue
  set capture [get_full_name $inst]
  set pin [$inst find_pin SI]
  set holds 0
  set launch {}
  set relation other
  for {set step 0} {$step < 1000} {incr step} {
    set driver [driver_of $pin]
    if {$driver eq "NULL"} break
    if {[$driver is_top_level_port]} {
      set relation port
      break
    }
    set driver_inst [$driver instance]
    set driver_kind [cell_kind $driver_inst]
    if {$driver_kind eq "buffer"} {
      if {[is_hold_buffer $driver_inst]} {
        incr holds
      }
      set pin [buffer_pin $driver_inst input]
      continue
    }
    if {$driver_kind in {scan register}} {
      set launch $driver_inst
    } elseif {$driver_kind eq "block"} {
      set relation port
    }
    break
  }
  if {$step == 1000} {
    fail "the scan input of $capture loops"
  }

  set skew {}
  set check_skew {}
  if {$launch ne ""} {
    set launch_clock_pin  [$launch find_pin CLK]
    set capture_clock_pin [$inst find_pin CLK]
    if {$launch_clock_pin eq "NULL" || $capture_clock_pin eq "NULL"} {
      fail "no CLK pin on [get_full_name $launch] or $capture"
    }
    set launch_arrival  [clock_arrival $launch_clock_pin]
    set capture_arrival [clock_arrival $capture_clock_pin]
    if {![llength $launch_arrival] || ![llength $capture_arrival]} {
      fail "no clock arrival at [get_full_name $launch_clock_pin] or [get_full_name $capture_clock_pin]"
    }
    if {[lindex $launch_arrival 0] eq [lindex $capture_arrival 0]} {
      lassign $launch_arrival clock launch_early launch_late
      lassign $capture_arrival clock capture_early capture_late
      set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
      set same [expr {[get_full_name [$launch_clock_pin net]] eq [get_full_name [$capture_clock_pin net]]}]
      set relation [expr {$same ? "same" : "cross"}]

      # As the hold check sees it: late capture less early launch, with
      # the pessimism of the shared clock path given back
      set path_end [lindex [find_timing_paths -to [$inst find_pin SI] -path_delay min \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end ne ""} {
        set check_skew [expr {([$path_end target_clk_arrival] + [$path_end crpr]) * 1e12 - $launch_early}]
      }
    }
  }
  dict set links "$capture/SI" [dict create relation $relation holds $holds skew $skew check_skew $check_skew]
}

# The SI group is every SI pin that a hold buffer serves
proc link_row {relation members} {
  set count 0
  set holds 0
  set skews {}
  set check_skews {}
  foreach member $members {
    set link [dict get $::links $member]
    if {[dict get $link relation] ne $relation} continue
    incr count
    incr holds [dict get $link holds]
    if {[dict get $link skew] ne ""} {
      lappend skews [dict get $link skew]
    }
    if {[dict get $link check_skew] ne ""} {
      lappend check_skews [dict get $link check_skew]
    }
  }
  return [list $count $holds $skews $check_skews]
}

set si_group [lmap {end info} $endpoints {
  if {[dict get $info kind] ne "si"} continue
  set end
}]
set all_links [dict keys $links]
set buffered_links [lmap name $all_links {
  if {[dict get $links $name holds] == 0} continue
  set name
}]

set link_rows {}
foreach {group members} [list served $si_group all $all_links] {
  foreach {relation label} {same "same leaf" cross "cross leaf" port "from port" other "other launch"} {
    lappend link_rows [list $group $label {*}[link_row $relation $members]]
  }
}

# ----------------------------------------------------------------------------
# Causes at D and macro pins
# ----------------------------------------------------------------------------
# Each endpoint is read off its worst hold path with the hold buffers in
# place. The data delay runs from the launch clock pin, or from the input
# port, and leaves out the cell delays of the hold buffers on the path.
set clock_gates [dict create]

proc is_clock_gate {ref} {
  if {![dict exists $::clock_gates $ref]} {
    set lib_cell [lindex [get_lib_cells -quiet */$ref] 0]
    dict set ::clock_gates $ref [expr {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]}]
  }
  return [dict get $::clock_gates $ref]
}

proc passes_gate {pins} {
  foreach pin $pins {
    if {![$pin is_top_level_port] && [is_clock_gate [get_property [$pin instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

# An input port launches at the clock arrival of its delay's reference
# pin, which the path does not carry, so it is read from the expanded
# report. That pin only stands for the mean arrival, so a port launch has
# no clock path of its own for the leaf and gate columns.
proc port_launch_arrival {end_pin} {
  with_output_to_variable text [list report_checks -path_delay min -to $end_pin \
    -format full_clock_expanded -digits 3]
  if {[regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+\S*\s*input external delay} $text -> delay time]} {
    return [expr {$time - $delay}]
  }
  return ""
}

# Bit and generate indices go, and so does the type suffix from synthesis
proc name_group {name} {
  regsub {\$.*$} $name {} name
  return [regsub -all {\[[^\]]*\]} $name {}]
}

set causes [dict create]
dict for {end info} $endpoints {
  if {[dict get $info kind] ni {d macro}} continue
  set pin [dict get $info pin]
  set path_ends [lmap path_end [find_timing_paths -to $pin -path_delay min \
    -group_path_count 1 -endpoint_path_count 1] { list [$path_end slack] $path_end }]
  if {![llength $path_ends]} {
    fail "no hold path to $end"
  }
  set path_end [lindex [lsort -real -index 0 $path_ends] 0 1]
  set points [$path_end points]
  set start [[lindex $points 0] pin]
  set capture_path [$path_end target_clk_path]
  if {$capture_path eq "NULL"} {
    fail "no capture clock path at $end"
  }
  set capture_clock_pin [$capture_path pin]

  # Launch clock pin, next to the start pin on the same cell
  set launch_pins [[lindex $points 0] pins]
  set launch_clock_pin ""
  set launch_early ""
  if {[$start is_top_level_port]} {
    set launch [get_full_name $start]
    set launch_early [port_launch_arrival $pin]
    set launch_gated 0
  } else {
    set launch [get_full_name [$start instance]]
    set candidate [lindex $launch_pins 1]
    if {$candidate ne "" && ![$candidate is_top_level_port]
        && [get_full_name [$candidate instance]] eq $launch} {
      set launch_clock_pin $candidate
      set arrival [clock_arrival $candidate]
      if {[llength $arrival]} {
        set launch_early [lindex $arrival 1]
      }
    }
    if {[cell_kind [$start instance]] eq "block"} {
      set launch [get_full_name $start]
    }
    set launch_gated [passes_gate [lrange $launch_pins 1 end]]
  }

  set check_skew ""
  set same 0
  if {$launch_early ne ""} {
    set check_skew [expr {([$path_end target_clk_arrival] + [$path_end crpr]) * 1e12 - $launch_early}]
  }
  if {$launch_clock_pin ne ""} {
    set same [expr {[get_full_name [$launch_clock_pin net]] eq [get_full_name [$capture_clock_pin net]]}]
  }
  set capture_gated [passes_gate [$capture_path pins]]

  # Data delay less the hold buffers
  set data_delay ""
  if {$launch_early ne ""} {
    set data_delay [expr {[$path_end data_arrival_time] * 1e12 - $launch_early}]
    set previous ""
    foreach point $points {
      set point_pin [$point pin]
      if {$previous ne "" && ![$point_pin is_top_level_port]
          && [is_hold_buffer [$point_pin instance]] && [sta::pin_direction $point_pin] eq "output"} {
        set data_delay [expr {$data_delay - ([$point arrival] - [$previous arrival]) * 1e12}]
      }
      set previous $point
    }
  }

  set capture [get_full_name [$pin instance]]
  dict set causes $end [dict create launch $launch capture $capture group [name_group $capture] \
    buffers [expr {[dict exists $owned $end] ? [dict get $owned $end] : 0}] \
    slack [expr {[$path_end slack] * 1e12}] hold [expr {[$path_end margin] * 1e12}] check_skew $check_skew same $same \
    gated [expr {$launch_gated || $capture_gated}] launch_gated $launch_gated capture_gated $capture_gated \
    data_delay $data_delay]
}

# Register groups, by buffers
proc cause_row {label members} {
  set buffers 0
  set same 0
  set gated 0
  set skews {}
  set delays {}
  set holds {}
  foreach end $members {
    set cause [dict get $::causes $end]
    incr buffers [dict get $cause buffers]
    incr same [dict get $cause same]
    incr gated [dict get $cause gated]
    lappend holds [dict get $cause hold]
    if {[dict get $cause check_skew] ne ""} {
      lappend skews [dict get $cause check_skew]
    }
    if {[dict get $cause data_delay] ne ""} {
      lappend delays [dict get $cause data_delay]
    }
  }
  set count [llength $members]
  return [list $label $count $buffers \
    [expr {[llength $skews] ? [format %.1f [median $skews]] : "-"}] \
    [expr {100.0 * $same / $count}] [expr {100.0 * $gated / $count}] \
    [expr {[llength $delays] ? [format %.1f [median $delays]] : "-"}] [median $holds]]
}

set group_members [dict create]
dict for {end cause} $causes {
  dict lappend group_members [dict get $cause group] $end
}
set cause_rows [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 \
  [lmap {group members} $group_members { cause_row $group $members }]]]
set cause_total [expr {[dict size $causes] ? [cause_row total [dict keys $causes]] : ""}]

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# The first mode takes the place of the default one and drops its
# constraints, so the functional figures are all taken by now.
set shift_wns ""
if {[info exists ::env(HOLD_SHIFT_SDC)] && $::env(HOLD_SHIFT_SDC) ne ""} {
  set_mode shift
  read_sdc $::env(HOLD_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set shift_wns [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set out [open $::env(HOLD_REPORT) w]

puts $out "Hold buffers and hold endpoints of $level, FF corner, functional mode"
puts $out ""
puts $out "netlist     $netlist"
puts $out "parasitics  $::env(HOLD_SPEF)"
puts $out "constraints $::env(HOLD_SDC)"
puts $out ""
puts $out [format "hold WNS func    %8.1f ps" $hold_wns]
if {$shift_wns ne ""} {
  puts $out [format "hold WNS shift   %8s ps" $shift_wns]
}
puts $out [format "hold buffers     %8d" [llength $hold_buffers]]
puts $out [format "scan flops       %8d" [llength $all_links]]
puts $out [format "runtime          %8.1f s" $seconds]

puts $out ""
puts $out "Endpoints served, by kind. A buffer counts under the kind of its worst"
puts $out "endpoint (mixed: it serves other kinds too). Through logic: endpoints"
puts $out "reached past a cell that is no hold buffer. Slack is the worst hold slack."
puts $out ""
puts $out [format "%-8s %8s %8s %10s %10s %10s" kind buffers mixed endpoints "thr. logic" "slack ps"]
foreach row $kind_rows {
  puts $out [format "%-8s %8d %8d %10d %10d %10s" {*}$row]
}
puts $out [format "%-8s %8d %8s %10d" total [llength $hold_buffers] "" [dict size $endpoints]]

set others [dict create]
dict for {end info} $endpoints {
  if {[dict get $info kind] eq "other"} {
    dict incr others [dict get $info cell]
  }
}
if {[dict size $others]} {
  puts $out ""
  puts $out "Other endpoints by cell and pin"
  puts $out ""
  foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $others] {
    puts $out [format "  %-36s %6d" $cell $count]
  }
}

puts $out ""
puts $out "Scan links at SI, by the clock leaves of launch and capture, for the SI"
puts $out "pins that hold buffers serve and for every scan flop. Skew is the capture"
puts $out "minus the launch clock arrival, each midway between early and late. Check"
puts $out "skew is the late capture less the early launch arrival and the common path"
puts $out "pessimism, as the hold check sees it. Both in ps, as min, median and max."
puts $out ""
puts $out [format "%-6s %-12s %6s %8s %26s %26s" pins launch links buffers skew "check skew"]
foreach row $link_rows {
  lassign $row group label count holds skews check_skews
  if {$count == 0 && $label eq "other launch"} continue
  puts $out [format "%-6s %-12s %6d %8d %26s %26s" $group $label $count $holds [spread $skews] [spread $check_skews]]
}
puts $out ""
puts $out [format "SI pins served %d, scan links with a hold buffer %d" [llength $si_group] [llength $buffered_links]]

puts $out ""
puts $out "Endpoints at D and macro pins, by the register group that captures (bit"
puts $out "and generate indices dropped), the 15 groups with the most buffers. Each"
puts $out "endpoint is read off its worst hold path with the buffers in place. Check"
puts $out "skew as above, from the reference pin of the delay where a port launches."
puts $out "Same leaf: launch and capture on one clock leaf net. Gated: either clock"
puts $out "path passes a clock gate, the capture alone where a port launches. Data"
puts $out "delay runs from the launch clock arrival and leaves out the hold buffers."
puts $out "A partition launches at its clock pin, so its own clock tree counts in"
puts $out "the data delay. Hold is the library hold time. Medians in ps, shares in %."
puts $out ""
set width 24
foreach row [lrange $cause_rows 0 14] {
  set width [expr {max($width, [string length [lindex $row 0]])}]
}
puts $out [format "%-*s %9s %8s %10s %9s %7s %10s %7s" $width group endpoints buffers "check skew" "same leaf" gated "data delay" hold]
foreach row [lrange $cause_rows 0 14] {
  puts $out [format "%-*s %9d %8d %10s %9.0f %7.0f %10s %7.1f" $width {*}$row]
}
if {$cause_total ne ""} {
  lset cause_total 0 "total, [llength $cause_rows] groups"
  puts $out [format "%-*s %9d %8d %10s %9.0f %7.0f %10s %7.1f" $width {*}$cause_total]
}

puts $out ""
puts $out "Endpoints at D and macro pins, by group: launch, buffers, worst hold slack,"
puts $out "check skew, data delay and hold in ps, and flags: same leaf (s), gated"
puts $out "launch (l) and gated capture (c)"
foreach row $cause_rows {
  set group [lindex $row 0]
  puts $out ""
  puts $out $group
  set members [lsort -integer -decreasing -index 1 [lmap end [dict get $group_members $group] {
    list $end [dict get $causes $end buffers]
  }]]
  foreach member $members {
    set end [lindex $member 0]
    set cause [dict get $causes $end]
    set flags [string cat [expr {[dict get $cause same] ? "s" : "-"}] \
      [expr {[dict get $cause launch_gated] ? "l" : "-"}] [expr {[dict get $cause capture_gated] ? "c" : "-"}]]
    set check_skew [dict get $cause check_skew]
    set data_delay [dict get $cause data_delay]
    puts $out [format "  %-44s %-44s %3d %7.1f %7s %7s %7.1f %s" $end [dict get $cause launch] \
      [dict get $cause buffers] [dict get $cause slack] \
      [expr {$check_skew ne "" ? [format %.1f $check_skew] : "-"}] \
      [expr {$data_delay ne "" ? [format %.1f $data_delay] : "-"}] [dict get $cause hold] $flags]
  }
}
close $out

# ----------------------------------------------------------------------------
# Key figures
# ----------------------------------------------------------------------------
puts [format "hold-classes %s hold WNS FF func %.1f ps%s" $level $hold_wns \
  [expr {$shift_wns ne "" ? ", shift $shift_wns ps" : ""}]]
puts "hold-classes $level buffers [llength $hold_buffers]: [join [lmap row $kind_rows { format {%s %d} [lindex $row 0] [lindex $row 1] }] {, }]"
puts "hold-classes $level endpoints [dict size $endpoints]: [join [lmap row $kind_rows { format {%s %d} [lindex $row 0] [lindex $row 3] }] {, }]"
proc slashed {values} {
  return [regsub -all { +} [string trim [spread $values]] { / }]
}
foreach row [lrange $link_rows 0 1] {
  lassign $row group label count holds skews check_skews
  puts "hold-classes $level SI $label: $count pins, $holds hold buffers, skew [slashed $skews] ps, check skew [slashed $check_skews] ps"
}
puts [format "hold-classes %s runtime %.1f s" $level $seconds]
