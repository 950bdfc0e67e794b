# ============================================================================
# edit.tcl : eviction by hand on the routed bank
# ============================================================================

# A miss takes the lowest free way, or the lowest evictable way when none
# is free. The encoder that picks the lowest free way stays as it is, and a
# copy of it, from each way's allocation gate on, reads the way's valid bit
# as ~(valid & idle):
#
#   not_free      = valid | held
#   not_evictable = ~(valid & idle) | held
#
# where held is a way's claim and touch state. Where the encoder's outputs
# leave it, some_free selects between the two. The claim logic arrives last,
# and a new gate in front of the encoder would add the some-free tree to its
# whole depth, so the choice comes after it.

set ways       16
set macro_ways 4
set valid_bit  30
set idle_bit   31

read_database edit

proc leaf_mask {pattern} {
  set mask 0
  foreach key [array names ::leaf_bits $pattern] {
    set mask [expr {$mask | $::leaf_bits($key)}]
  }
  return $mask
}

proc support_of {net} {
  net_signature edit $net
  return [expr {[info exists ::edit_support($net)] ? $::edit_support($net) : 0}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc edit_cell {master_name name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "Could not add $name as $master_name"
  }
  lappend ::added_cells $inst
  return $inst
}

# Copies sit on the slowest paths of the bank and take the fastest threshold
proc fast {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {_ASAP7_75t_SL} master_name
  return $master_name
}

proc edit_gate {master_name name inputs} {
  set inst [edit_cell $master_name $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm Y] connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Read data of each way
# ----------------------------------------------------------------------------
for {set way 0} {$way < $ways} {incr way} {
  set macro [$block findInst "u_way_macro[expr {$way / $macro_ways}].u_macro"]
  foreach {kind bit} [list valid $valid_bit idle $idle_bit] {
    set pin "rd_out\[[expr {($way % $macro_ways) * 32 + $bit}]\]"
    set ${kind}_net($way) [[$macro findITerm $pin] getNet]
    set ${kind}_key($way) "pin [$macro getName]/$pin"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    net_signature edit [$net getName]
  }
}
set macro_mask [leaf_mask "pin u_way_macro*"]
set queue_mask [expr {[leaf_mask "register u_pending.*"] | [leaf_mask "register u_touch.*"]}]

# ----------------------------------------------------------------------------
# Not-free term of each way
# ----------------------------------------------------------------------------
# The allocation gate of a way reads its valid bit and claim or touch state,
# and no other read data. The term is the last net of that support, the one
# with the most claim and touch registers.
for {set way 0} {$way < $ways} {incr way} {
  set valid_mask $::leaf_bits($valid_key($way))
  set gates {}
  foreach iterm [$valid_net($way) getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [output_net [$iterm getInst]]
    if {$output eq ""} continue
    set support [support_of $output]
    if {($support & $macro_mask) == $valid_mask && ($support & $queue_mask) != 0} {
      lappend gates [$iterm getInst]
    }
  }
  set gates [lsort -unique $gates]
  if {[llength $gates] != 1} {
    utl::error FLW 82 "Way $way: [llength $gates] allocation gates read valid"
  }
  set gate($way) [lindex $gates 0]

  set term [output_net $gate($way)]
  set frontier [list $term]
  while {[llength $frontier]} {
    set next {}
    foreach name $frontier {
      foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [output_net [$iterm getInst]]
        if {$output eq ""} continue
        set support [support_of $output]
        if {($support & $macro_mask) != $valid_mask} continue
        if {[ones [expr {$support & $queue_mask}]] > [ones [expr {[support_of $term] & $queue_mask}]]} {
          set term $output
        }
        lappend next $output
      }
    }
    set frontier [lsort -unique $next]
  }

  # The term is one whenever valid is
  set signature [net_signature edit $term]
  if {($signature | [net_signature edit [$valid_net($way) getName]]) != $signature} {
    utl::error FLW 83 "Way $way: $term is no not-free term"
  }
  set not_free($way) [$block findNet $term]
  set term_support($way) [expr {[support_of $term] & $queue_mask}]
  note [format "  way %2d: valid %s, allocation gate %s, not-free term %s (%d registers)" $way \
    [$valid_net($way) getName] [$gate($way) getName] $term [ones $term_support($way)]]
}

for {set way 1} {$way < $ways} {incr way} {
  if {$term_support($way) != $term_support(0)} {
    utl::error FLW 84 "Way $way: its term reads other claim and touch registers than way 0"
  }
}

# ----------------------------------------------------------------------------
# Valid and idle of each way
# ----------------------------------------------------------------------------
for {set way 0} {$way < $ways} {incr way} {
  set valid_idle($way) [edit_gate NAND2x1_ASAP7_75t_R ${prefix}valid_idle_$way \
                          [list A $valid_net($way) B $idle_net($way)]]
}

# ----------------------------------------------------------------------------
# Some way free
# ----------------------------------------------------------------------------
# Three levels of inverting gates from the terms
set groups {{0 1 2} {3 4 5} {6 7 8} {9 10 11} {12 13} {14 15}}
set group_free {}
set index 0
foreach group $groups {
  set cell [expr {[llength $group] == 3 ? "NAND3x1_ASAP7_75t_SL" : "NAND2x1_ASAP7_75t_SL"}]
  set inputs {}
  foreach pin {A B C} way $group {
    if {$way ne ""} {
      lappend inputs $pin $not_free($way)
    }
  }
  lappend group_free [edit_gate $cell ${prefix}free_in_group_$index $inputs]
  incr index
}
set none_low  [edit_gate NOR3x1_ASAP7_75t_SL ${prefix}none_free_low \
                 [list A [lindex $group_free 0] B [lindex $group_free 1] C [lindex $group_free 2]]]
set none_high [edit_gate NOR3x1_ASAP7_75t_SL ${prefix}none_free_high \
                 [list A [lindex $group_free 3] B [lindex $group_free 4] C [lindex $group_free 5]]]
set some_free [edit_gate NAND2x2_ASAP7_75t_SL ${prefix}some_free [list A $none_low B $none_high]]
set none_free [edit_gate AND2x2_ASAP7_75t_SL ${prefix}none_free [list A $none_low B $none_high]]

# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------
# Every gate from the allocation gates up to the gates that drive a
# register's data pin, whose inputs are the encoder's outputs. Timing repair
# may have cloned the gates after an allocation gate, and the clones are
# reached from it too.
set encoder [dict create]
set work {}
for {set way 0} {$way < $ways} {incr way} {
  dict set encoder $gate($way) 1
  lappend work [output_net $gate($way)]
}
while {[llength $work]} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $encoder $inst] || [lsearch -exact $added_cells $inst] >= 0} continue
    if {[is_flop [[$inst getMaster] getName]]} continue
    set output [$block findNet [output_net $inst]]
    set ends 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [is_flop [[[$load getInst] getMaster] getName]]} {
        set ends 1
      }
    }
    if {$ends} continue
    dict set encoder $inst 1
    lappend work [$output getName]
  }
}

set outputs {}
dict for {inst -} $encoder {
  lappend outputs [output_net $inst]
}

# Buffers of the encoder are not copied: their copies' loads read the
# buffers' inputs
set copy_count 0
dict for {inst -} $encoder {
  if {[is_buffer [[$inst getMaster] getName]]} continue
  set copy [edit_cell [fast [[$inst getMaster] getName]] ${prefix}evict_encoder_[incr copy_count]]
  dict set encoder_copy $inst $copy
}
# The copies of the allocation gates read ~(valid & idle) in place of valid
for {set way 0} {$way < $ways} {incr way} {
  set copy_net([$valid_net($way) getName]) $valid_idle($way)
}
dict for {inst copy} $encoder_copy {
  set name [output_net $inst]
  set copy_net($name) [odb::dbNet_create $block [$copy getName]_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net($name)
    }
  }
}
proc buffered_input {name} {
  global copy_net encoder block
  while {![info exists copy_net($name)]} {
    set inst [$block findInst [lindex $::edit_driver($name) 0]]
    set name [[[$inst findITerm A] getNet] getName]
  }
  return $copy_net($name)
}
dict for {inst -} $encoder {
  if {[is_buffer [[$inst getMaster] getName]]} {
    set copy_net([output_net $inst]) [buffered_input [output_net $inst]]
  }
}
dict for {inst copy} $encoder_copy {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set source [expr {[info exists copy_net([$net getName])] ? $copy_net([$net getName]) : $net}]
    [$copy findITerm [[$iterm getMTerm] getName]] connect $source
  }
}

# ----------------------------------------------------------------------------
# Choice
# ----------------------------------------------------------------------------
# Each net that leaves the encoder takes the free or the evictable side
set choices {}
foreach name $outputs {
  set loads {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $encoder $inst] || [lsearch -exact $added_cells $inst] >= 0} continue
    lappend loads $iterm
  }
  if {[llength $loads]} {
    lappend choices [list $name $loads]
  }
}

set index 0
foreach choice $choices {
  lassign $choice name loads
  set taken [edit_gate AO22x2_ASAP7_75t_SL ${prefix}taken_[incr index] \
               [list A1 $some_free A2 [$block findNet $name] B1 $none_free B2 $copy_net($name)]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $taken
  }

  # Beside the encoder's own driver, which may be a weak repair inverter
  set driver [$block findInst [lindex $edit_driver($name) 0]]
  set mux [$block findInst ${prefix}taken_$index]
  $mux setLocation {*}[$driver getLocation]
  $mux setPlacementStatus PLACED
  note "  encoder output $name chosen by ${prefix}taken_$index"
}

note "  encoder: [dict size $encoder] gates, $index outputs chosen, [llength $added_cells] cells in all"
