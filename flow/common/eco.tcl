# ============================================================================
# eco.tcl : functional change of a routed partition from its new netlist
# ============================================================================

# The changed registers' input cones are taken from the new netlist and
# joined to the routed database where their function is already there.
# Nets of both designs are matched by signatures of a bit-parallel random
# simulation from the registers, ports and macro outputs, which keep their
# names. Gate and net names of a resynthesized netlist have nothing in common
# with the database's. A netlist that was laid on the database's own cells
# (ECO_PAIR_BY_NAME) pairs its gates by name instead.

set_thread_count $::env(ECO_THREADS)
interp recursionlimit {} 20000

define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
set_dont_use $::env(ECO_DONT_USE)

set db     [ord::get_db]
set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  puts $text
}

# ============================================================================
# Start
# ============================================================================
# Fill gives way to the new cells and comes back at the end. The router keeps
# its view of the wires from here on, so that only changed nets are routed
# again. A change in metal alone (ECO_METAL_ONLY) keeps every cell and the
# fill where they are, and takes its gates from the spares.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]
if {!$metal_only} {
  remove_fillers
}

set start_cells 0
set start_spares 0
set start_pins [dict create]
set start_place [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  dict set start_place [$inst getName] [$inst getLocation]
  dict set start_master [$inst getName] [$master getName]
  if {[string match spare_* [$inst getName]]} {
    dict set start_pins [$inst getName] [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}}]
    incr start_spares
  }
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr start_cells
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# New netlist
# ============================================================================
# A flat netlist of cell instances: each pin is joined to one bit, and a bus
# pin of a macro to a concatenation, most significant bit first.
proc bit_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    set token [string range $token 1 end]
  }
  return $token
}

proc read_netlist {file} {
  upvar #0 new_master master new_pins pins new_ports ports
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(module|wire)\s} $statement]} continue
    if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction - msb lsb names]} {
      foreach name [split $names ","] {
        set name [bit_name $name]
        if {$msb eq ""} {
          set ports($name) $direction
        } else {
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            set ports($name\[$bit\]) $direction
          }
        }
      }
    } elseif {[regexp {^assign\s} $statement]} {
      utl::error FLW 60 "Netlist holds an assign statement: $statement"
    } elseif {[regexp {^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> cell name body]} {
      set name [bit_name $name]
      set master($name) $cell
      set pins($name) {}
      foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
        if {$value eq ""} continue
        if {[string index $value 0] eq "\{"} {
          set bits [split [string trim $value "\{\} "] ","]
          set width [llength $bits]
          for {set index 0} {$index < $width} {incr index} {
            lappend pins($name) "$pin\[[expr {$width - 1 - $index}]\]" [bit_name [lindex $bits $index]]
          }
        } else {
          lappend pins($name) $pin [bit_name $value]
        }
      }
    }
  }
}

read_netlist $::env(ECO_NETLIST)

# ============================================================================
# Cell functions
# ============================================================================
# Each output pin's Liberty function becomes a Tcl expression over bit
# vectors. Flops, clock gates and macros have none: their outputs are leaves.
set patterns 256
set mask [expr {(1 << (3 * $patterns)) - 1}]

proc cell_function {master_name} {
  global cell_functions
  if {[info exists cell_functions($master_name)]} {
    return $cell_functions($master_name)
  }
  set functions {}
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell ne ""} {
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set function [$port function]
      if {[sta::liberty_port_direction $port] ne "output" || $function eq ""} continue
      if {[regexp {I[QN]} $function]} continue
      if {$function eq "1"} {
        set body {$::mask}
      } elseif {$function eq "0"} {
        set body 0
      } else {
        regsub -all {([A-Za-z_]\w*)} $function {$value(\1)} body
        set body [string map {! ~ * & + |} $body]
        set body "($body) & \$::mask"
      }
      lappend functions [get_name $port] $body
    }
    $iterator finish
  }
  set cell_functions($master_name) $functions
  return $functions
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

# Register names lose the escapes of the database and the suffix that tells
# their kind, which an enable added by the change may alter.
proc register_key {name} {
  set name [string map {\\ {}} $name]
  if {[info exists ::register_alias($name)]} {
    set name $::register_alias($name)
  }
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# ============================================================================
# Signatures
# ============================================================================
# Three sets of patterns, with ones at a rate of 1/2, 1/4 and 3/4, so that
# wide ANDs and ORs are told apart from constants too.
expr {srand(7)}

proc random_word {} {
  set hex ""
  for {set chunk 0} {$chunk < $::patterns / 16} {incr chunk} {
    append hex [format %04x [expr {int(rand() * 65536)}]]
  }
  return [expr "0x$hex"]
}

proc leaf_signature {key} {
  global leaf_signatures leaf_bits
  if {![info exists leaf_signatures($key)]} {
    set half    [random_word]
    set quarter [expr {[random_word] & [random_word]}]
    set most    [expr {[random_word] | [random_word]}]
    set leaf_signatures($key) [expr {$half | ($quarter << $::patterns) | ($most << (2 * $::patterns))}]
    set leaf_bits($key) [expr {1 << [array size leaf_bits]}]
  }
  return $leaf_signatures($key)
}

proc ones {signature} {
  return [regexp -all 1 [format %llb $signature]]
}

# A signature that is nearly constant matches too many functions to be
# trusted.
proc is_rare {signature} {
  set count [ones $signature]
  return [expr {$count < 12 || $count > 3 * $::patterns - 12}]
}

# Both designs are held as arrays under a tag (old, new): driver of each net
# as {instance pin}, master and input pins of each instance. Each net gets a
# signature and a support, the set of leaves that its gates reach. A change
# that shows only in rare states (a full set, say) can leave the signature
# as it was, but seldom the support too.
proc set_leaf {tag net key} {
  upvar #0 ${tag}_signature signature ${tag}_support support
  set signature($net) [leaf_signature $key]
  set support($net) $::leaf_bits($key)
  return $signature($net)
}

proc net_signature {tag net} {
  upvar #0 ${tag}_signature signature ${tag}_support support ${tag}_driver driver \
    ${tag}_inputs inputs ${tag}_master master
  if {[info exists signature($net)]} {
    return $signature($net)
  }
  if {$net eq "1'b0"} {
    return 0
  } elseif {$net eq "1'b1"} {
    return $::mask
  }
  if {![info exists driver($net)]} {
    return [set_leaf $tag $net "port $net"]
  }
  lassign $driver($net) inst pin
  set functions [cell_function $master($inst)]
  if {![dict exists $functions $pin]} {
    if {[is_flop $master($inst)]} {
      return [set_leaf $tag $net "register [register_key $inst]"]
    }
    return [set_leaf $tag $net "pin [string map {\\ {}} $inst]/$pin"]
  }
  set reach 0
  foreach {input input_net} $inputs($inst) {
    set value($input) [net_signature $tag $input_net]
    if {[info exists support($input_net)]} {
      set reach [expr {$reach | $support($input_net)}]
    }
  }
  set support($net) $reach
  set signature($net) [expr [dict get $functions $pin]]
  return $signature($net)
}

# Signature and support together
proc net_identity {tag net} {
  upvar #0 ${tag}_support support
  set signature [net_signature $tag $net]
  return "$signature [expr {[info exists support($net)] ? $support($net) : 0}]"
}

# ----------------------------------------------------------------------------
# Old design
# ----------------------------------------------------------------------------
proc read_database {tag} {
  upvar #0 ${tag}_master master ${tag}_inputs inputs ${tag}_driver driver
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master($name) [[$inst getMaster] getName]
    set inputs($name) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set driver([$net getName]) [list $name [[$iterm getMTerm] getName]]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs($name) [[$iterm getMTerm] getName] [$net getName]
      }
    }
  }

  # Port names stand for their nets in both designs
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      set_leaf $tag [$net getName] "port [$bterm getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Hand edit
# ----------------------------------------------------------------------------
# A revision may first change the database by hand (ECO_EDIT_TCL), where a
# few gates do what the resynthesized cones would do with many. It can find
# nets by function with read_database and net_identity under a tag of its
# own, and lists the cells it adds in added_cells. What it leaves undone is
# patched below, and every pin it joins anew is routed again.
proc pin_nets {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $pins
}

set added_cells {}
set edited_nets {}
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  set before_edit [pin_nets]
  source $::env(ECO_EDIT_TCL)
  set after_edit [pin_nets]
  dict for {pin net} $before_edit {
    if {![dict exists $after_edit $pin] || [dict get $after_edit $pin] ne $net} {
      lappend edited_nets $net
    }
  }
  dict for {pin net} $after_edit {
    if {![dict exists $before_edit $pin] || [dict get $before_edit $pin] ne $net} {
      lappend edited_nets $net
    }
  }
  note "Hand edit: [llength $added_cells] cells added, [llength [lsort -unique $edited_nets]] nets joined anew"
}

read_database old

# ----------------------------------------------------------------------------
# New design
# ----------------------------------------------------------------------------
foreach inst [array names new_master] {
  set new_inputs($inst) {}
  set master [$db findMaster $new_master($inst)]
  if {$master eq "NULL"} {
    utl::error FLW 61 "No cell $new_master($inst) for $inst"
  }
  foreach {pin net} $new_pins($inst) {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      utl::error FLW 62 "$new_master($inst) has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set new_driver($net) [list $inst $pin]
    } else {
      lappend new_inputs($inst) $pin $net
    }
  }
}

# ============================================================================
# Changed endpoints
# ============================================================================
# Endpoints are register data pins, clock gate enables, macro inputs and
# output ports. Each is compared by signature and support in both designs.
proc old_pin_net {inst pin} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set key [register_key [$inst getName]]
  if {[is_flop [[$inst getMaster] getName]]} {
    set old_register($key) $inst
  } else {
    set old_by_key($key) $inst
  }
}

set changed {}
set new_registers {}
foreach inst [lsort [array names new_master]] {
  set master_name $new_master($inst)
  set master [$db findMaster $master_name]
  set key [register_key $inst]
  if {[is_flop $master_name]} {
    if {![info exists old_register($key)]} {
      lappend new_registers $inst
      continue
    }
    set pins {D}
    set old_inst $old_register($key)
  } elseif {[string match ICG* $master_name] || [$master isBlock]} {
    if {![info exists old_by_key($key)]} {
      utl::error FLW 63 "$inst is new: the clock tree and macros are frozen"
    }
    set old_inst $old_by_key($key)
    set pins [expr {[$master isBlock] ? [dict keys $new_inputs($inst)] : {ENA}}]
  } else {
    continue
  }
  foreach pin $pins {
    set net [dict get $new_inputs($inst) $pin]
    if {[net_identity new $net] ne [net_identity old [old_pin_net [$old_inst getName] $pin]]} {
      lappend changed [list pin [$old_inst getName] $pin $net]
    }
  }
}

# Scan outputs are tied low in the RTL and driven by the chains here
foreach port [lsort [array names new_ports]] {
  if {$new_ports($port) ne "output" || [string match scan_out* $port]} continue
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 64 "Port $port is new: the ports are frozen"
  }
  if {[net_identity new $port] ne [net_identity old [[$bterm getNet] getName]]} {
    lappend changed [list port $port {} $port]
  }
}

# Endpoints named by hand, for a change that the signatures can't see
foreach name [expr {[info exists ::env(ECO_CHANGED)] ? $::env(ECO_CHANGED) : {}}] {
  set inst $old_register([register_key $name])
  lappend changed [list pin [$inst getName] D [dict get $new_inputs([bit_name $name]) D]]
}

foreach inst [array names new_master] {
  if {[is_flop $new_master($inst)]} {
    set new_register([register_key $inst]) $inst
  }
}
set removed_registers {}
foreach key [lsort [array names old_register]] {
  if {![info exists new_register($key)]} {
    lappend removed_registers $old_register($key)
  }
}

# The clock of a register above its leaf: a clock gate or a port
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[info exists clock_sources($name)]} {
    return $clock_sources($name)
  }
  set source ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set source "gate [register_key [$inst getName]]"
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    set source "port [$bterm getName]"
  }
  set clock_sources($name) $source
  return $source
}

proc new_clock_source {inst} {
  set net [dict get $::new_pins($inst) CLK]
  while {[info exists ::new_driver($net)]} {
    set driver [lindex $::new_driver($net) 0]
    if {![regexp {^(BUF|INV)} $::new_master($driver)]} {
      return "gate [register_key $driver]"
    }
    set net [dict get $::new_inputs($driver) A]
  }
  return "port $net"
}

foreach key [array names new_register] {
  if {![info exists old_register($key)]} continue
  set source [new_clock_source $new_register($key)]
  set old_source [clock_source [[$old_register($key) findITerm CLK] getNet]]
  if {$source ne $old_source} {
    utl::error FLW 73 "$key moves from $old_source to $source: the clock tree is frozen"
  }
}

note "Endpoints changed: [llength $changed], registers new: [llength $new_registers], removed: [llength $removed_registers]"
foreach endpoint $changed {
  note "  changed [lindex $endpoint 1]/[lindex $endpoint 2]"
}

# ============================================================================
# Net matches
# ============================================================================
# An old net may stand for a new one with the same signature. The net next
# to the original gate is preferred to those behind repair buffers.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} continue
  set name [$net getName]
  if {[is_rare [net_signature old $name]]} continue
  set signature [net_identity old $name]
  if {[info exists old_driver($name)]} {
    set rank [expr {[is_buffer $old_master([lindex $old_driver($name) 0])] ? 1 : 0}]
  } else {
    set rank 2
  }
  if {![info exists match($signature)] || $rank < [lindex $match($signature) 1]} {
    set match($signature) [list $name $rank]
  }
}

# ============================================================================
# Patch
# ============================================================================
set touched_nets [dict create]
set count 0
set rewired 0
set pair_by_name $::env(ECO_PAIR_BY_NAME)
foreach name $edited_nets {
  dict set touched_nets $name 1
}

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc new_net {} {
  global block prefix count
  incr count
  return [odb::dbNet_create $block ${prefix}net$count]
}

proc add_cell {master_name name} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend ::added_cells $inst
  return $inst
}

# Database names escape the brackets of the RTL's names
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc tie_net {value} {
  global tie_nets prefix
  if {![info exists tie_nets($value)]} {
    set cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set inst [add_cell $cell ${prefix}tie$value]
    set tie_nets($value) [new_net]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $tie_nets($value)
  }
  return $tie_nets($value)
}

# New scan flops come first, so that the cones can reach their outputs
foreach inst $new_registers {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $new_master($inst) -> drive flavor]} {
    utl::error FLW 65 "$inst is a $new_master($inst), which has no scan twin"
  }
  set flop [add_cell SDFHx${drive}_ASAP7_75t_$flavor [database_name $inst]]
  set output [new_net]
  [$flop findITerm QN] connect $output
  set resolved([dict get $new_pins($inst) QN]) $output
}

# Endpoints that the patch changes
set changed_ends [dict create]
foreach endpoint $changed {
  lassign $endpoint kind inst pin
  dict set changed_ends [expr {$kind eq "pin" ? "$inst/$pin" : "port/$inst"}] 1
}

# A kept cell whose inputs change must reach only endpoints that change too.
# Where synthesis of the start shared it with logic that stays, joining it
# anew would change that logic, so a new cell is built instead.
proc shared_twin {twin inst} {
  global new_inputs new_pins changed_ends block
  set changing 0
  foreach {input input_net} $new_inputs($inst) {
    set old_net [[$twin findITerm $input] getNet]
    if {$old_net eq "NULL" || [net_identity new $input_net] ne [net_identity old [$old_net getName]]} {
      set changing 1
    }
  }
  if {!$changing} {
    return 0
  }
  set work {}
  foreach iterm [$twin getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {![dict exists $changed_ends "port/[$bterm getName]"]} {
        incr ::shared_twins
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
        if {([is_flop [$master getName]] && $pin ne "D") || ([string match ICG* [$master getName]] && $pin ne "ENA")} continue
        if {![dict exists $changed_ends "[$load getName]/$pin"]} {
          incr ::shared_twins
          note "  shared: [$twin getName] reaches [$load getName]/$pin"
          return 1
        }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
  }
  return 0
}
set shared_twins 0

# The old net for a new one: a match, a leaf of the same name, or a copy of
# the new gate on old inputs.
proc resolve {net} {
  global resolved new_driver new_master new_inputs new_pins match old_register old_by_key block prefix count
  if {[info exists resolved($net)]} {
    return $resolved($net)
  }
  if {$net eq "1'b0" || $net eq "1'b1"} {
    return [tie_net [string index $net end]]
  }
  set signature [net_identity new $net]
  if {![info exists new_driver($net)]} {
    set resolved($net) [[$block findBTerm $net] getNet]
    if {[info exists match($signature)]} {
      set resolved($net) [$block findNet [lindex $match($signature) 0]]
    }
    return $resolved($net)
  }
  lassign $new_driver($net) inst pin
  set key [register_key $inst]
  if {[is_flop $new_master($inst)]} {
    set resolved($net) [isolated [[$old_register($key) findITerm $pin] getNet]]
    return $resolved($net)
  }
  if {[dict size [cell_function $new_master($inst)]] == 0} {
    set resolved($net) [[$old_by_key($key) findITerm $pin] getNet]
    return $resolved($net)
  }
  # A netlist whose cells keep the start's names for the logic that stays
  # pairs them by name: such a cell is kept, and only inputs whose function
  # has changed are joined anew. Matches by signature are then left out, as
  # they may name a net whose cell is joined anew later.
  if {$::pair_by_name} {
    set twin [$block findInst [database_name $inst]]
    if {$twin ne "NULL" && [[$twin getMaster] getName] eq $new_master($inst) && ![shared_twin $twin $inst]} {
      foreach {output output_net} $new_pins($inst) {
        if {[dict exists $new_inputs($inst) $output]} continue
        set resolved($output_net) [[$twin findITerm $output] getNet]
        if {$resolved($output_net) eq "NULL"} {
          set resolved($output_net) [new_net]
          [$twin findITerm $output] connect $resolved($output_net)
        }
      }
      foreach {input input_net} $new_inputs($inst) {
        set iterm [$twin findITerm $input]
        set old_net [$iterm getNet]
        if {$old_net ne "NULL" && [net_identity new $input_net] eq [net_identity old [$old_net getName]]} continue
        set target [resolve $input_net]
        if {$target ne $old_net} {
          reconnect $iterm $target
          incr ::rewired
          note "  joined anew: [$twin getName]/$input"
        }
      }
      return $resolved($net)
    }
  }

  if {!$::pair_by_name && ![is_rare [net_signature new $net]] && [info exists match($signature)]} {
    set resolved($net) [$block findNet [lindex $match($signature) 0]]
    return $resolved($net)
  }

  # The complement of an old net costs one inverter
  lassign $signature value reach
  set complement "[expr {$value ^ $::mask}] $reach"
  if {!$::pair_by_name && ![is_rare $value] && [info exists match($complement)]} {
    incr count
    set inverter [add_cell INVx1_ASAP7_75t_R ${prefix}cell$count]
    [$inverter findITerm A] connect [$block findNet [lindex $match($complement) 0]]
    set resolved($net) [new_net]
    [$inverter findITerm Y] connect $resolved($net)
    return $resolved($net)
  }

  set functions [cell_function $new_master($inst)]
  if {[llength $new_inputs($inst)] == 0 && [dict get $functions $pin] in {0 {$::mask}}} {
    set resolved($net) [tie_net [expr {[dict get $functions $pin] ne 0}]]
    return $resolved($net)
  }

  incr count
  set gate [add_cell $new_master($inst) ${prefix}cell$count]
  foreach {output output_net} $new_pins($inst) {
    if {[dict exists $new_inputs($inst) $output]} continue
    set resolved($output_net) [new_net]
    [$gate findITerm $output] connect $resolved($output_net)
  }
  foreach {input input_net} $new_inputs($inst) {
    [$gate findITerm $input] connect [resolve $input_net]
  }
  return $resolved($net)
}

proc loosen {net} {
  if {$net ne "NULL"} {
    touch $net
    lappend ::loose_nets [$net getName]
  }
}

# Repair has isolated some flops behind a single buffer: new loads go after it
proc isolated {net} {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] eq $net} return
  loosen [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

set loose_nets {}
foreach endpoint $changed {
  lassign $endpoint kind inst pin net
  if {$kind eq "pin"} {
    reconnect [[$block findInst $inst] findITerm $pin] [resolve $net]
  } else {
    # An output port keeps its buffer, whose input takes the new cone
    set port_net [[$block findBTerm $inst] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      utl::error FLW 66 "Output $inst has no port buffer"
    }
    reconnect [$buffer findITerm A] [resolve $net]
  }
}

foreach inst $new_registers {
  set flop [$block findInst [database_name $inst]]
  [$flop findITerm D] connect [resolve [dict get $new_inputs($inst) D]]
}

foreach net [array names resolved] {
  touch $resolved($net)
}

# ============================================================================
# Scan chains
# ============================================================================
# Chains are traced from their ports through hold and port buffers. A step
# from a net gives {kind load first}: the next flop's SI or the scan output,
# and the first pin on the way there, which is the load itself or the input
# of a buffer that serves the chain alone.
proc chain_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      if {!$inverted} {
        lappend found [list flop $iterm $iterm]
      }
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      # Repair may have put inverter pairs, shared with the logic, on a link
      set flip [string match INV* $master_name]
      set output [[$inst findITerm Y] getNet]
      set pure [expr {!$flip && !$inverted && [llength [$output getBTerms]] <= 1}]
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI" && ![is_buffer [[[$load getInst] getMaster] getName]]} {
          set pure 0
        }
      }
      foreach step [chain_loads $output [expr {$inverted ^ $flip}]] {
        lassign $step kind load first
        lappend found [list $kind $load [expr {$pure ? $iterm : $first}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {!$inverted && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm ""]
    }
  }
  return $found
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set port 0} {[$block findBTerm "scan_in\[$port\]"] ne "NULL"} {incr port} {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set flops {}
    while 1 {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        utl::error FLW 67 "Chain $port branches or ends after [llength $flops] flops at [$net getName]"
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} break
      set flop [$load getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# The pin that takes a chained flop's output on the way to the next step
proc chain_terminal {flop} {
  set first [lindex [chain_loads [[$flop findITerm QN] getNet]] 0 2]
  if {$first eq ""} {
    utl::error FLW 68 "[$flop getName] drives its scan output without a buffer"
  }
  return $first
}

set chains [trace_chains]
if {$metal_only && [llength $removed_registers]} {
  utl::error FLW 76 "[llength $removed_registers] flops are removed, which a change in metal can't do"
}

# Removed flops leave their chain: the next pin takes the removed flop's
# scan input
foreach flop $removed_registers {
  set terminal [chain_terminal $flop]
  set feed [[$flop findITerm SI] getNet]
  reconnect $terminal $feed
  foreach iterm [$flop getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      loosen [$iterm getNet]
    }
  }
  note "  removed [$flop getName]"
  odb::dbInst_destroy $flop
}

# ============================================================================
# Dead logic
# ============================================================================
# Gates whose outputs drive nothing are removed, back along their inputs. In
# metal, a cell of the start stays as an unused gate: its output is freed
# and its inputs go to the tie net of the nearest spare island.
set retired {}
proc retire_cell {inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach tie [[ord::get_db_block] getInsts] {
    if {![string match spare_*_tie [$tie getName]]} continue
    lassign [$tie getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[$tie findITerm L] getNet]
      set best_distance $distance
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    touch $net
    # The spare ties are dont_touch, which also refuses a new load
    if {[$iterm isInputSignal]} {
      $best setDoNotTouch 0
      $iterm connect $best
      $best setDoNotTouch 1
      touch $best
    }
  }
  lappend ::retired [$inst getName]
}
set removed_cells 0
set work $loose_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  set master_name [[$driver getMaster] getName]
  if {[dict size [cell_function $master_name]] == 0} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [llength [[$iterm getNet] getITerms]] > 1} {
      set live 1
    }
  }
  if {$live} continue
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ni {SIGNAL}} continue
    if {[$iterm isInputSignal]} {
      touch $pin_net
      lappend work [$pin_net getName]
    }
  }
  dict unset touched_nets [$net getName]
  set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  if {$metal_only && [dict exists $start_place [$driver getName]]} {
    retire_cell $driver
  } else {
    odb::dbInst_destroy $driver
  }
  foreach output $outputs {
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched_nets [$output getName]
      odb::dbNet_destroy $output
    }
  }
  incr removed_cells
}

# ============================================================================
# Check of the patch
# ============================================================================
# Every endpoint of the patched database must now have the signature and
# support of the new netlist. Cells that are kept by name and joined anew
# change the function of all their loads, which this check covers too.
# A register that stands on a spare flop is found under the spare's name.
proc check_patch {tag} {
  global new_master new_inputs new_ports db block
  read_database $tag
  set differing 0
  foreach inst [lsort [array names new_master]] {
    set master_name $new_master($inst)
    if {[is_flop $master_name]} {
      set pins {D}
    } elseif {[string match ICG* $master_name] || [[$db findMaster $master_name] isBlock]} {
      set pins [expr {[[$db findMaster $master_name] isBlock] ? [dict keys $new_inputs($inst)] : {ENA}}]
    } else {
      continue
    }
    set name [database_name $inst]
    if {[info exists ::spare_of($inst)]} {
      set name $::spare_of($inst)
    }
    set patched_inst [$block findInst $name]
    foreach pin $pins {
      set net [[$patched_inst findITerm $pin] getNet]
      if {[net_identity new [dict get $new_inputs($inst) $pin]] ne [net_identity $tag [$net getName]]} {
        incr differing
        note "  still differs: [$patched_inst getName]/$pin"
      }
    }
  }
  foreach port [array names new_ports] {
    if {$new_ports($port) ne "output" || [string match scan_out* $port]} continue
    if {[net_identity new $port] ne [net_identity $tag [[[$block findBTerm $port] getNet] getName]]} {
      incr differing
      note "  still differs: $port"
    }
  }
  if {$differing} {
    utl::error FLW 74 "$differing endpoints still differ from the new netlist"
  }
}
check_patch patched

# Endpoints that a change's nets and input pins reach
proc new_endpoints {nets pins} {
  set block [ord::get_db_block]
  set reached $pins
  set work {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend work $net
    }
  }
  set seen [dict create]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] ni {SIGNAL}} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
      if {[is_flop [$master getName]] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      dict set reached [$bterm getName] 1
    }
  }
  return $reached
}
set max_length $::env(ECO_SCAN_MAX)
if {$metal_only} {
  source $::env(ECO_FLOW_DIR)/eco_spares.tcl
  check_patch spared
  source $::env(ECO_FLOW_DIR)/eco_spares_hold.tcl
} else {
  # ============================================================================
  # Placement
  # ============================================================================
  # New cells that the hand edit has not placed start at the mean place of the
  # cells they connect to, then the detailed placer makes them legal with
  # every other cell held.
  global_connect

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set core [$block getCoreArea]
  set unplaced [dict create]
  foreach inst $added_cells {
    if {[$inst isPlaced]} continue
    dict set unplaced $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    dict for {inst place} $unplaced {
      set sum_x 0
      set sum_y 0
      set points 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        if {[llength [$net getITerms]] > 30} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $unplaced $neighbour]} {
            lassign [dict get $unplaced $neighbour] x y
          } else {
            lassign [centre $neighbour] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr points
        }
      }
      if {$points} {
        dict set unplaced $inst [list [expr {$sum_x / $points}] [expr {$sum_y / $points}]]
      }
    }
  }
  dict for {inst place} $unplaced {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }

  # ============================================================================
  # Clock and scan of new flops
  # ============================================================================
  # A new flop joins the nearest leaf of the tree behind the same clock gate,
  # or of the ungated tree, and takes scan_en from its nearest scan flop. No
  # clock cell is added.
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added_cells $inst] >= 0} continue
    lappend scan_flops $inst
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [clock_source $clock_net] [list $clock_net $inst]
  }

  proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }

  proc nearest {inst candidates} {
    set best ""
    foreach candidate $candidates {
      set length [distance $inst [lindex $candidate end]]
      if {$best eq "" || $length < $best_length} {
        set best $candidate
        set best_length $length
      }
    }
    return $best
  }

  set chain_of [dict create]
  set index 0
  foreach chain $chains {
    foreach flop $chain {
      dict set chain_of $flop $index
    }
    incr index
  }
  set max_length $::env(ECO_SCAN_MAX)
  set leaf_sinks [dict create]

  foreach name $new_registers {
    set flop [$block findInst [database_name $name]]
    set source [new_clock_source $name]
    if {![dict exists $leaves $source]} {
      utl::error FLW 69 "No clock leaf behind $source for $name"
    }
    set candidates {}
    foreach candidate [dict get $leaves $source] {
      set leaf_name [[lindex $candidate 0] getName]
      if {![dict exists $leaf_sinks $leaf_name] || [dict get $leaf_sinks $leaf_name] < $::env(ECO_LEAF_SINKS)} {
        lappend candidates $candidate
      }
    }
    lassign [nearest $flop $candidates] leaf neighbour
    dict incr leaf_sinks [$leaf getName]
    [$flop findITerm CLK] connect $leaf
    touch $leaf
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    touch [[$neighbour findITerm SE] getNet]

    # Into the nearest chain that has room, after its nearest flop on the same
    # clock leaf if there is one, since a link between leaves has their skew
    # against its hold
    set candidates {}
    set same_leaf {}
    foreach chained [dict keys $chain_of] {
      if {[llength [lindex $chains [dict get $chain_of $chained]]] < $max_length} {
        lappend candidates [list $chained]
        if {[[$chained findITerm CLK] getNet] eq $leaf} {
          lappend same_leaf [list $chained]
        }
      }
    }
    if {![llength $candidates]} {
      utl::error FLW 70 "Every chain holds $max_length flops"
    }
    if {[llength $same_leaf]} {
      set candidates $same_leaf
    }
    set before [lindex [nearest $flop $candidates] 0]
    set terminal [chain_terminal $before]
    [$flop findITerm SI] connect [$terminal getNet]
    touch [$terminal getNet]
    reconnect $terminal [[$flop findITerm QN] getNet]
    set chain [dict get $chain_of $before]
    set members [lindex $chains $chain]
    set position [lsearch -exact $members $before]
    lset chains $chain [linsert $members [expr {$position + 1}] $flop]
    dict set chain_of $flop $chain
    note "  added [$flop getName] on [$leaf getName], chain $chain after [$before getName]"
  }

  # ============================================================================
  # Legal places
  # ============================================================================
  # Every cell of the start is held while the placer and the repair work, so
  # that only new ones move.
  proc hold_start_cells {} {
    set ::held [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $::start_place [$inst getName]]} {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
          dict set ::held $inst $status
          $inst setPlacementStatus LOCKED
        }
      }
    }
  }

  proc release_start_cells {} {
    dict for {inst status} $::held {
      $inst setPlacementStatus $status
    }
  }

  hold_start_cells
  detailed_placement
  global_route -end_incremental

  # ============================================================================
  # Timing repair
  # ============================================================================
  # Only new cells are sized, and buffers may go on any net unless the
  # revision's repair settings bar them. Cells of the start are untouchable
  # for the repair.
  estimate_parasitics -global_routing
  note [format "after the patch: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

  # The change's own nets and input pins, by name, since the setup repair may
  # rebuild its cells
  set change_nets {}
  set change_pins [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]]} {
      set_dont_touch [sta::db_inst_to_sta $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend change_nets [[$iterm getNet] getName]
      } elseif {[$iterm isInputSignal]} {
        dict set change_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_REPAIR_ARGS)

  # Hold is mended only on paths through the change's own cells. Endpoints
  # that none of them reaches keep the slack they were signed off with, since
  # padding each one that lies near the margin would put buffers on many of
  # the start's nets.


  set reached [new_endpoints $change_nets $change_pins]
  set old_endpoints {}
  foreach pin [all_registers -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $reached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend old_endpoints $pin
    }
  }
  foreach port [all_outputs] {
    if {![dict exists $reached [get_full_name $port]]} {
      lappend old_endpoints $port
    }
  }
  set_false_path -hold -to $old_endpoints
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
  unset_path_exceptions -hold -to $old_endpoints
  note "hold mended on [expr {[llength [all_registers -data_pins]] + [llength [all_outputs]] - [llength $old_endpoints]}] endpoints that the change reaches"
  detailed_placement
  release_start_cells
  check_placement
  global_route -end_incremental
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]]} {
      unset_dont_touch [sta::db_inst_to_sta $inst]
    }
  }
  estimate_parasitics -global_routing
  note [format "after repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

  set added_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $start_place [$inst getName]] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
      lappend added_cells $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }

}

# ============================================================================
# Routing
# ============================================================================
# Wires of every touched net are removed and routed again. Nets that the
# detailed router finds no access to (DRT-1231) lose their wires too, and
# the router runs again.
proc clear_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set touched [lsort [dict keys $touched_nets]]
clear_wires $touched
if {!$metal_only} {
  repair_antennas
}

set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach {- inst_name} [regexp -all -inline {(?:inst|instance)\s+(\S+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend blocked [[$iterm getNet] getName]
      }
    }
  }
  note "  detailed route stopped ($message); wires of [llength $blocked] more nets removed"
  clear_wires $blocked
}

for {set round 0} {!$metal_only && $round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# The router writes its last violations to the report, which stays empty on
# a clean route
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
  utl::error FLW 75 "Detailed routing left violations, see $::env(ECO_DRC_REPORT)"
}

if {!$metal_only} {
  filler_placement $::env(ECO_FILL_CELLS)
}
global_connect
check_placement

# ============================================================================
# Results
# ============================================================================
set chains [trace_chains]
set scan_report [open $::env(ECO_SCAN_REPORT) w]
set index 0
foreach chain $chains {
  if {[llength $chain] > $max_length} {
    utl::error FLW 71 "Chain $index holds [llength $chain] flops, over $max_length"
  }
  puts $scan_report "chain $index clock clk flops [llength $chain]"
  foreach flop $chain {
    puts $scan_report "  [$flop getName]"
  }
  incr index
}
close $scan_report

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  if {[dict get $start_place $name] ne [$inst getLocation]} {
    incr moved
    note "  moved $name"
  }
  if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
    incr resized
    note "  resized $name"
  }
}

set by_master [dict create]
foreach inst $added_cells {
  dict incr by_master [[$inst getMaster] getName]
}
# Spares whose pins joined other nets are in use. The share counts the
# start's cells without its spares.
set spares_in_use 0
dict for {name pins} $start_pins {
  set inst [$block findInst $name]
  set now [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}}]
  if {$now ne $pins} {
    incr spares_in_use
  }
}
set own_cells [expr {$start_cells - $start_spares}]
set budget [expr {int($own_cells * $::env(ECO_CELL_SHARE) / 100.0)}]
note ""
note [format "%-32s %8d" "standard cells at the start" $start_cells]
note [format "%-32s %8d" "spare cells at the start" $start_spares]
note [format "%-32s %8d" "standard cells without spares" $own_cells]
note [format "%-32s %8d" "spares brought into use" $spares_in_use]
note [format "%-32s %8d" "cells left unused" [llength $retired]]
note [format "%-32s %8d" "cells added" [llength $added_cells]]
# Names that the sign-off's frozen check will list, for its except key
set removed 0
set exceptions {}
dict for {name place} $start_place {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend exceptions [string map {\\ {}} $name]
  }
}
foreach inst $added_cells {
  if {[is_flop [[$inst getMaster] getName]]} {
    lappend exceptions [string map {\\ {}} [$inst getName]]
  }
}
set except_file [open $::env(ECO_EXCEPT) w]
puts $except_file "except = \["
foreach name [lsort $exceptions] {
  puts $except_file "  \"$name\","
}
puts $except_file "\]"
close $except_file

note [format "%-32s %8d" "cells removed" $removed]
note [format "%-32s %8d" "cells moved" $moved]
note [format "%-32s %8d" "cells resized" $resized]
note [format "%-32s %8d" "kept cell inputs joined anew" $rewired]
note [format "%-32s %8d" "shared kept cells built anew" $shared_twins]
note [format "%-32s %8d" "spares, added and moved, at most" $budget]
note [format "%-32s %8d" "nets routed again" [llength $touched]]
dict for {master_name number} $by_master {
  note [format "  %-30s %8d" $master_name $number]
}

# Base cells on those nets
# A later base must keep these drivers as strong as here, since the
# revision's loads and wire on their nets were timed against them.
set base_drivers {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {[string match spare_* $inst_name] || [string match $::env(ECO_PREFIX)* $inst_name]} continue
    lappend base_drivers [list $inst_name [[$inst getMaster] getName] $name]
  }
}
note [format "%-32s %8d" "base cells driving those nets" [llength $base_drivers]]
foreach entry [lsort -unique -index 0 $base_drivers] {
  lassign $entry inst_name master_name net_name
  note "  base driver $inst_name $master_name net $net_name"
}
close $report

write_db $::env(ECO_OUT_DB)

set spent [expr {$spares_in_use + [llength $added_cells] + $moved}]
if {$spent > $budget} {
  utl::error FLW 72 "$spent spares used or cells added or moved, over $budget"
}
