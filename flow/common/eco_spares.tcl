# ============================================================================
# eco_spares.tcl : a patch laid onto spare cells in metal
# ============================================================================

# Sourced by eco.tcl once the patch is proved. The cells that the patch has
# added stand for logic only: their gates are mapped again onto the kinds of
# spare that are free, each mapped gate takes the nearest free spare of its
# kind, new flops take spare flops, and the added cells go. Spares are the
# instances named spare_*. A free gate has every input on its island's tie
# net, and a free flop has its D there.

proc spare_kind {master_name} {
  regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master_name {} kind
  regsub {_ASAP7_75t_[A-Z]+$} $kind {} kind
  return $kind
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_*_tie_lo [$net getName]]}]
}

proc spare_is_free {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} {
    return 0
  }
  if {[is_flop $master_name]} {
    return [is_tie_net [[$inst findITerm D] getNet]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc point_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares by kind, as {inst x y}
set free_spares [dict create]
set tie_points {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set tie_net [[$inst findITerm L] getNet]
    $tie_net setDoNotTouch 0
    lappend tie_points [list $tie_net {*}[point_of $inst]]
    continue
  }
  if {[spare_is_free $inst]} {
    dict lappend free_spares [spare_kind [[$inst getMaster] getName]] [list $inst {*}[point_of $inst]]
  }
}
set spares_at_start [dict create]
dict for {kind entries} $free_spares {
  dict set spares_at_start $kind [llength $entries]
}
note "Free spares: [lsort -stride 2 -index 0 $spares_at_start]"

# A spare of a slower threshold counts as this much farther away
set slow_spare_penalty [ord::microns_to_dbu 40.0]

# A spare of another drive than the cell it stands for counts as this much
# farther away
set drive_penalty [ord::microns_to_dbu 10.0]

proc take_spare {kind x y {master_name ""}} {
  if {![dict exists $::free_spares $kind] || ![llength [dict get $::free_spares $kind]]} {
    utl::error FLW 90 "No free spare of kind $kind left"
  }
  set best 0
  set best_distance {}
  set index 0
  foreach entry [dict get $::free_spares $kind] {
    lassign $entry inst spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    set spare_master [[$inst getMaster] getName]
    if {![string match *_SL $spare_master]} {
      set distance [expr {$distance + $::slow_spare_penalty}]
    }
    if {$master_name ne "" && [regexp {x([0-9p]+)} $master_name -> drive] \
        && [regexp {x([0-9p]+)} $spare_master -> spare_drive] && $drive ne $spare_drive} {
      set distance [expr {$distance + $::drive_penalty}]
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entries [dict get $::free_spares $kind]
  set inst [lindex $entries $best 0]
  dict set ::free_spares $kind [lreplace $entries $best $best]
  $inst setDoNotTouch 0
  lappend ::spares_used $inst
  return $inst
}

proc nearest_tie {x y} {
  set best ""
  foreach entry $::tie_points {
    lassign $entry net tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A spare input leaves its tie net for a signal
proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

set spares_used {}

# ============================================================================
# Cells that the patch added
# ============================================================================
set virtual_gates {}
set virtual_flops {}
set virtual_ties {}
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] || [[$inst getMaster] isFiller]} continue
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} {
    lappend virtual_ties $inst
  } elseif {[is_flop $master_name]} {
    lappend virtual_flops $inst
  } else {
    lappend virtual_gates $inst
  }
}
note "Patch cells: [llength $virtual_gates] gates, [llength $virtual_flops] flops, [llength $virtual_ties] ties"
set kinds [dict create]
foreach inst $virtual_gates {
  dict incr kinds [spare_kind [[$inst getMaster] getName]]
}
note "  by kind: [lsort -stride 2 -index 1 -integer -decreasing $kinds]"
set masters [dict create]
foreach inst $virtual_gates {
  dict incr masters [[$inst getMaster] getName]
}
note "  by master: [lsort -stride 2 -index 0 $masters]"

# ----------------------------------------------------------------------------
# Gates of a free kind
# ----------------------------------------------------------------------------
# A gate whose kind has a free spare takes the nearest one as it is. Places
# are the mean of the placed cells that a gate joins, taken again over
# eight rounds as the gates between settle.
proc gate_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 30} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  return $neighbours
}

set core [$block getCoreArea]
set place_of [dict create]
foreach inst $virtual_gates {
  dict set place_of $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $virtual_gates {
    set sum_x 0
    set sum_y 0
    set points 0
    foreach neighbour [gate_neighbours $inst] {
      if {[dict exists $place_of $neighbour]} {
        lassign [dict get $place_of $neighbour] x y
      } elseif {[$neighbour isPlaced]} {
        lassign [point_of $neighbour] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr points
    }
    if {$points} {
      dict set place_of $inst [list [expr {$sum_x / $points}] [expr {$sum_y / $points}]]
    }
  }
}

# Gates are taken one at a time, the one with the most placed neighbours
# first, each at the mean of its placed neighbours: the patch grows out
# from the cells it joins, and each spare is chosen beside what is already
# there.
set remaining {}
set waiting [dict create]
foreach inst $virtual_gates {
  set kind [spare_kind [[$inst getMaster] getName]]
  if {![dict exists $free_spares $kind] || ![llength [dict get $free_spares $kind]]} {
    lappend remaining $inst
  } else {
    dict set waiting $inst [gate_neighbours $inst]
  }
}
set is_waiting [dict create]
foreach inst [dict keys $waiting] {
  dict set is_waiting $inst 1
}

set direct 0
while {[dict size $waiting]} {
  set best ""
  set best_count -1
  dict for {inst neighbours} $waiting {
    set placed 0
    foreach neighbour $neighbours {
      if {![dict exists $is_waiting $neighbour] && [$neighbour isPlaced]} {
        incr placed
      }
    }
    if {$placed > $best_count} {
      set best $inst
      set best_count $placed
    }
  }
  set inst $best
  set sum_x 0
  set sum_y 0
  set points 0
  foreach neighbour [dict get $waiting $inst] {
    if {![dict exists $is_waiting $neighbour] && [$neighbour isPlaced]} {
      lassign [point_of $neighbour] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr points
    }
  }
  set place [expr {$points ? [list [expr {$sum_x / $points}] [expr {$sum_y / $points}]] : [dict get $place_of $inst]}]
  set kind [spare_kind [[$inst getMaster] getName]]
  if {![llength [dict get $free_spares $kind]]} {
    lappend remaining $inst
    dict unset waiting $inst
    dict unset is_waiting $inst
    continue
  }
  set spare [take_spare $kind {*}$place [[$inst getMaster] getName]]
  set joins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend joins [[$iterm getMTerm] getName] $net
  }
  dict unset place_of $inst
  dict unset waiting $inst
  dict unset is_waiting $inst
  odb::dbInst_destroy $inst
  foreach {pin net} $joins {
    join_pin [$spare findITerm $pin] $net
  }
  dict for {other neighbours} $waiting {
    set index [lsearch -exact $neighbours $inst]
    while {$index >= 0} {
      set neighbours [lreplace $neighbours $index $index $spare]
      set index [lsearch -exact $neighbours $inst]
    }
    dict set waiting $other $neighbours
  }
  incr direct
}
set virtual_gates $remaining
set kinds [dict create]
foreach inst $virtual_gates {
  dict incr kinds [spare_kind [[$inst getMaster] getName]]
}
note "Gates on spares of their own kind: $direct, left to map: [llength $virtual_gates] ($kinds)"

# ----------------------------------------------------------------------------
# The patch as a module
# ----------------------------------------------------------------------------
# Nets get plain names. Nets driven outside the gates are inputs, and nets
# that the gates drive and anything else reads are outputs. A tie's net is
# a constant.
set is_virtual [dict create]
foreach inst $virtual_gates {
  dict set is_virtual $inst 1
}
set net_id [dict create]
set id_net [dict create]
proc patch_name {net} {
  if {![dict exists $::net_id $net]} {
    set name n[dict size $::net_id]
    dict set ::net_id $net $name
    dict set ::id_net $name $net
  }
  return [dict get $::net_id $net]
}

set constants [dict create]
foreach inst $virtual_ties {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set constants [$iterm getNet] [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "1'b1" : "1'b0"}]
    }
  }
}

set patch_inputs [dict create]
set patch_outputs [dict create]
set statements {}
foreach inst $virtual_gates {
  set master_name [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  set functions [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[sta::liberty_port_direction $port] eq "output" && [$port function] ne ""} {
      dict set functions [get_name $port] [$port function]
    }
  }
  $iterator finish

  set pin_names [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {[dict exists $constants $net]} {
        dict set pin_names $pin [dict get $constants $net]
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![dict exists $is_virtual $driver]} {
        dict set patch_inputs $net 1
      }
      dict set pin_names $pin [patch_name $net]
    } else {
      dict set pin_names $pin [patch_name $net]
      set outside [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![dict exists $is_virtual [$other getInst]]} {
          set outside 1
        }
      }
      if {$outside} {
        dict set patch_outputs $net 1
      }
    }
  }
  dict for {pin function} $functions {
    if {![dict exists $pin_names $pin]} continue
    regsub -all {([A-Za-z_]\w*)} $function {[dict get $pin_names \1]} body
    set body [subst [string map {! ~ * & + |} $body]]
    lappend statements "  assign [dict get $pin_names $pin] = $body;"
  }
}

set work_dir [file dirname $::env(ECO_REPORT)]/spare_map
file mkdir $work_dir
set channel [open $work_dir/patch.v w]
set inputs  [lmap net [dict keys $patch_inputs] {patch_name $net}]
set outputs [lmap net [dict keys $patch_outputs] {patch_name $net}]
puts $channel "module eco_patch ([join [concat $inputs $outputs] {, }]);"
foreach name $inputs {
  puts $channel "  input $name;"
}
foreach name $outputs {
  puts $channel "  output $name;"
}
foreach name [dict keys $id_net] {
  if {$name ni $inputs && $name ni $outputs} {
    puts $channel "  wire $name;"
  }
}
puts $channel [join $statements "\n"]
puts $channel "endmodule"
close $channel

# ----------------------------------------------------------------------------
# Mapping onto the free kinds
# ----------------------------------------------------------------------------
# One master of each free kind is offered, the fastest threshold first.
set offered {}
dict for {kind entries} $free_spares {
  if {$kind in {SDFH}} continue
  set masters [lsort -unique [lmap entry $entries {[[lindex $entry 0] getMaster] getName}]]
  lappend offered [lindex [lsort -command {apply {{a b} {
    set rank {SL 0 L 1 R 2}
    regexp {_([A-Z]+)$} $a -> flavor_a
    regexp {_([A-Z]+)$} $b -> flavor_b
    expr {[dict get $rank $flavor_a] - [dict get $rank $flavor_b]}
  }}} $masters] 0]
}
set ::env(ECO_MAP_IN)    $work_dir/patch.v
set ::env(ECO_MAP_OUT)   $work_dir/mapped.v
set ::env(ECO_MAP_CELLS) $offered
if {[catch {exec bash -c $::env(ECO_MAP_CMD) >@ stdout 2>@ stderr} message]} {
  utl::error FLW 91 "Mapping of the patch failed: $message"
}

# The mapped module: gates, and assigns of a net or a constant
set channel [open $work_dir/mapped.v r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
set mapped_gates {}
set aliases [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(module|input|output|wire|endmodule)\M} $statement]} continue
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    dict set aliases [bit_name $target] [bit_name $source]
  } elseif {[regexp {^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> cell name body]} {
    set pins {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {$value ne ""} {
        lappend pins $pin [bit_name $value]
      }
    }
    lappend mapped_gates [list $cell $pins]
  } elseif {$statement ne ""} {
    utl::error FLW 92 "Mapped patch has a statement that is not read: $statement"
  }
}
note "Patch mapped onto spare kinds: [llength $mapped_gates] gates, [dict size $aliases] assigns"

# ============================================================================
# Gates onto spares
# ============================================================================
# Each patch name is a database net: an input or output keeps its own, and
# a net inside the mapping is new. Outputs that the mapping drives are
# freed of the added cells first.
foreach inst $virtual_gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
# Cells of the start that a tie now drives take the nearest island's tie
# net, or a spare inverter on it for a one
set constant_high ""
proc high_net {x y} {
  if {$::constant_high eq ""} {
    set inverter [take_spare INV $x $y]
    set ::constant_high [new_net]
    join_pin [$inverter findITerm Y] $::constant_high
  }
  return $::constant_high
}
foreach inst $virtual_ties {
  set high [string match TIEHI* [[$inst getMaster] getName]]
  set net [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
  odb::dbInst_destroy $inst
  if {$net eq "" || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    lassign [point_of [$iterm getInst]] x y
    join_pin $iterm [expr {$high ? [high_net $x $y] : [nearest_tie $x $y]}]
  }
}

proc mapped_net {name} {
  if {$name eq "1'b0" || $name eq "1'b1"} {
    return $name
  }
  if {![dict exists $::id_net $name]} {
    dict set ::id_net $name [new_net]
  }
  return [dict get $::id_net $name]
}

# Where each mapped gate wants to stand: the mean of the places it joins,
# taken again over eight rounds as the gates between settle
proc net_fixed_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      lappend points [point_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return $points
}

set gate_count [llength $mapped_gates]
set wanted [dict create]
set core [$block getCoreArea]
for {set index 0} {$index < $gate_count} {incr index} {
  dict set wanted $index [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set users [dict create]
for {set index 0} {$index < $gate_count} {incr index} {
  foreach {pin name} [lindex $mapped_gates $index 1] {
    dict lappend users $name $index
  }
}
for {set round 0} {$round < 8} {incr round} {
  for {set index 0} {$index < $gate_count} {incr index} {
    set sum_x 0
    set sum_y 0
    set points 0
    foreach {pin name} [lindex $mapped_gates $index 1] {
      if {[string match "1'b*" $name]} continue
      set net [expr {[dict exists $::id_net $name] ? [dict get $::id_net $name] : ""}]
      if {[dict exists $patch_inputs $net] || [dict exists $patch_outputs $net]} {
        foreach point [net_fixed_points $net] {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr points
        }
      }
      foreach other [dict get $users $name] {
        if {$other == $index} continue
        lassign [dict get $wanted $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr points
      }
    }
    if {$points} {
      dict set wanted $index [list [expr {$sum_x / $points}] [expr {$sum_y / $points}]]
    }
  }
}

set sum_x 0
set sum_y 0
dict for {index point} $wanted {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
if {$gate_count} {
  note [format "Patch centre at (%.1f, %.1f) um" [ord::dbu_to_microns [expr {$sum_x / $gate_count}]] [ord::dbu_to_microns [expr {$sum_y / $gate_count}]]]
}

# Gates next to the patch's inputs and outputs are taken first
set order {}
for {set index 0} {$index < $gate_count} {incr index} {
  set fixed 0
  foreach {pin name} [lindex $mapped_gates $index 1] {
    if {[string match "1'b*" $name]} continue
    set net [expr {[dict exists $::id_net $name] ? [dict get $::id_net $name] : ""}]
    if {[dict exists $patch_inputs $net] || [dict exists $patch_outputs $net]} {
      incr fixed
    }
  }
  lappend order [list $index $fixed]
}
foreach entry [lsort -integer -decreasing -index 1 $order] {
  set index [lindex $entry 0]
  lassign [lindex $mapped_gates $index] cell pins
  lassign [dict get $wanted $index] x y
  set spare [take_spare [spare_kind $cell] $x $y]
  lassign [point_of $spare] x y
  foreach {pin name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 93 "Spare [$spare getName] has no pin $pin of $cell"
    }
    if {$name eq "1'b0"} continue
    if {$name eq "1'b1"} {
      join_pin $iterm [high_net $x $y]
      continue
    }
    join_pin $iterm [mapped_net $name]
  }
}

# An output that the mapping passes straight from an input or a constant
# hands its loads to that net
dict for {target source} $aliases {
  set target_net [mapped_net $target]
  if {$source eq "1'b0" || $source eq "1'b1"} {
    utl::error FLW 94 "Patch output $target is the constant $source"
  }
  set source_net [mapped_net $source]
  foreach iterm [$target_net getITerms] {
    if {[$iterm isInputSignal]} {
      join_pin $iterm $source_net
    }
  }
}

# ============================================================================
# Flops onto spare flops
# ============================================================================
# A spare flop is on the ungated tree and in a chain already: it takes the
# new flop's D, and the new flop's loads move onto its QN.
set flop_names [dict create]
foreach flop $virtual_flops {
  set name [$flop getName]
  set data [[$flop findITerm D] getNet]
  set output [[$flop findITerm QN] getNet]
  set points [concat [net_fixed_points $data] [net_fixed_points $output]]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set point_count [expr {max([llength $points], 1)}]
  set spare [take_spare SDFH [expr {$sum_x / $point_count}] [expr {$sum_y / $point_count}]]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $flop
  join_pin [$spare findITerm D] $data
  set spare_output [[$spare findITerm QN] getNet]
  foreach iterm $loads {
    join_pin $iterm $spare_output
  }
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  dict set flop_names [string map {\\ {}} $name] [$spare getName]
  set ::register_alias([$spare getName]) [string map {\\ {}} $name]
  set ::spare_of([string map {\\ {}} $name]) [$spare getName]
  note "  [string map {\\ {}} $name] on spare flop [$spare getName]"
}

# A constant low input of a spare stays on its own tie net; a net of the
# patch that ended with no driver is an error
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads && !$drivers && ![llength [$net getBTerms]]} {
    utl::error FLW 95 "Net [$net getName] of the patch has no driver"
  }
}

# Registers on spare flops, the start's first, for the equivalence job
set name_file [open $::env(ECO_SPARE_FLOPS) w]
if {[file exists $::env(ECO_SPARE_FLOPS_START)]} {
  set start_file [open $::env(ECO_SPARE_FLOPS_START)]
  puts -nonewline $name_file [read $start_file]
  close $start_file
}
dict for {name spare} $flop_names {
  puts $name_file "$name $spare"
}
close $name_file
