# ============================================================================
# outline.tcl : partition outline from the synthesized cell area
# ============================================================================

# Inputs from the environment:
#   OUTLINE_LEFS          technology, cell and macro LEF
#   OUTLINE_NETLIST       synthesized netlist
#   OUTLINE_TOP           module
#   OUTLINE_UTILIZATION   standard-cell share of the core less the macros
#   OUTLINE_CORE_HEIGHT   core height in um, set by the macro columns
#   OUTLINE_MARGIN        die-to-core margin at the south and north edges
#   OUTLINE_FILE          make include to write

foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_TOP)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Flops are counted at the size of the scan flop that replaces them
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core width is a whole number of 0.432 um steps, which fall on both
# the site and the M5 track grid. It is rounded to the nearest step rather
# than up, because one step moves a bank's utilization by 3 points.
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set core_height $::env(OUTLINE_CORE_HEIGHT)
set margin      $::env(OUTLINE_MARGIN)
set core_area   [expr {$macro_area + $cell_area / $utilization}]
set step        0.432
set core_width  [expr {round($core_area / $core_height / $step) * $step}]
set core_area   [expr {$core_width * $core_height}]
set die_height  [expr {$core_height + 2 * $margin}]

set summary [format "%-28s %10d\n%-28s %10d\n%-28s %10.1f um2\n%-28s %10.1f um2\n%-28s %10.1f %%\n%-28s %10.1f um2\n%-28s %10.3f x %.3f um" \
  "standard cells" $cell_count \
  "flops (as scan flops)" $flop_count \
  "standard-cell area" $cell_area \
  "macro area" $macro_area \
  "utilization less macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
  "core area" $core_area \
  "die" $core_width $die_height]
puts $summary

set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by outline.tcl from $::env(OUTLINE_NETLIST)"
foreach line [split $summary "\n"] {
  puts $out "# $line"
}
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $core_width $die_height]
puts $out [format "export CORE_AREA = 0 %.3f %.3f %.3f" $margin $core_width [expr {$margin + $core_height}]]
close $out
