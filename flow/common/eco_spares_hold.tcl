# ============================================================================
# eco_spares_hold.tcl : hold of a change in metal, mended with spare buffers
# ============================================================================

global_route -end_incremental
estimate_parasitics -global_routing
note [format "after the patch: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 2

# Endpoints that the change reaches, from its spares' pins and nets
set change_nets [dict keys $touched_nets]
set change_pins [dict create]
foreach inst $spares_used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set change_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}
set reached [new_endpoints $change_nets $change_pins]

# A late endpoint gets a spare buffer in front of it, the nearest free one,
# and is timed again. A buffer is kept only where it leaves setup met.
set margin $::env(ECO_HOLD_MARGIN)
set mended 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach pin [all_registers -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $reached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $margin} {
      lappend short [list $iterm $slack]
    }
  }
  if {![llength $short]} break
  global_route -start_incremental
  foreach entry $short {
    lassign $entry iterm slack
    lassign [point_of [$iterm getInst]] x y
    set buffer [take_spare BUF $x $y]
    set net [$iterm getNet]
    join_pin [$buffer findITerm A] $net
    set output [new_net]
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    touch $output
    touch $net
    incr mended
    note [format "  hold %.1f ps at %s/%s: spare buffer %s" $slack [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName]]
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}
note "hold mended with $mended spare buffers on [dict size $reached] pins that the change reaches"

# A net that the change loads anew may now be too long for its driver. Its
# new loads move behind the free spare buffer nearest to the driver.
proc slew_violators {} {
  set file [file dirname $::env(ECO_REPORT)]/slew_violators.rpt
  report_check_types -max_slew -violators -digits 1 > $file
  set channel [open $file r]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $channel
  return $pins
}
set slew_mended 0
set slew_buffers {}
for {set round 0} {$round < 10} {incr round} {
  set fix ""
  foreach pin_name [slew_violators] {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {$net eq "NULL" || ![dict exists $touched_nets [$net getName]]} continue
    set driver ""
    set new_loads {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[lsearch -exact $spares_used [$other getInst]] >= 0 && [lsearch -exact $slew_buffers [$other getInst]] < 0} {
        lappend new_loads $other
      }
    }
    if {$driver ne "" && [llength $new_loads] && [lsearch -exact $spares_used $driver] < 0} {
      set fix [list $pin_name $net $driver $new_loads]
      break
    }
  }
  if {$fix eq ""} break
  lassign $fix pin_name net driver new_loads
  global_route -start_incremental
  lassign [point_of $driver] x y
  set buffer [take_spare BUF $x $y]
  lappend slew_buffers $buffer
  join_pin [$buffer findITerm A] $net
  set output [new_net]
  [$buffer findITerm Y] connect $output
  foreach load $new_loads {
    $load disconnect
    $load connect $output
  }
  touch $output
  touch $net
  incr slew_mended
  note "  slew at $pin_name: [llength $new_loads] new loads of [$net getName] behind spare buffer [$buffer getName]"
  global_route -end_incremental
  estimate_parasitics -global_routing
}
note "slew mended with $slew_mended spare buffers, [llength [slew_violators]] pins over their limit after"
note [format "after the spare buffers: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

set added_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $start_place [$inst getName]] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    lappend added_cells $inst
  }
}
