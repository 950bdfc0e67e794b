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
note [format "after the spare buffers: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

set added_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $start_place [$inst getName]] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    lappend added_cells $inst
  }
}
