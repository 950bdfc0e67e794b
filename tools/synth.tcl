# ============================================================================
# synth.tcl : gatesyn script for one level of the engine
# ============================================================================

# The make include passes every input through the environment:
#   SYNTH_TOP         top module of the level
#   SYNTH_SOURCES     RTL files, package first
#   SYNTH_BLACKBOXES  partitions that the top keeps as instances
#   SYNTH_LIBS        standard-cell Liberty at SS, one Vt after another
#   SYNTH_MACRO_LIBS  macro Liberty, read last
#   SYNTH_LEFS        technology and cell LEF, for wire estimates
#   SYNTH_DONT_USE    barred cells
#   SYNTH_SDC         functional constraints
#   SYNTH_SDC_DIR     folder that the SDC sources its procedures from
#   SYNTH_OUT         folder for netlist and reports
#   SYNTH_THREADS     threads
#   SYNTH_LEAK_PRICE  extra weight of the leakier threshold twins

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the units (ps, fF), so standard cells go ahead of macros
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [env_list SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
foreach lef [env_list SYNTH_LEFS] {
  read_lef $lef
}

# Flops without a scan twin stay out, so that every flop can be swapped
# for SDFH after the floorplan.
set_dont_use [env_list SYNTH_DONT_USE]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach box [env_list SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[env_list SYNTH_SOURCES]

# Registers keep their names and their stored polarity, for the equivalence
# check, the sign-off register match and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# SLVT is capped at 35% of the cells: its leakage is priced above the default
# so that the faster twin is taken only where the path needs it.
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.04}]
set_layout_estimate -figures [list leak_price $leak_price]

synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

report_results                    > $out_dir/results.rpt
report_cell_usage -flat           > $out_dir/cells.rpt
report_design_area                > $out_dir/area.rpt
report_checks -path_count 20      > $out_dir/paths.rpt
report_wns                        > $out_dir/wns.rpt

# ----------------------------------------------------------------------------
# Cell counts by threshold
# ----------------------------------------------------------------------------
# SLVT cells are capped at 35% of all standard cells.
set counts [dict create L 0 R 0 SL 0 macro 0]
set netlist [open $out_dir/$top.v r]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\w+_ASAP7_75t_(L|R|SL)\s} $line -> flavor]} {
    dict incr counts $flavor
  } elseif {[regexp {^\s*(fakeram\w*|l4lb_bank|l4lb_pool)\s} $line]} {
    dict incr counts macro
  }
}
close $netlist

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set report [open $out_dir/counts.rpt w]
puts $report [format "%-24s %8s %7s" "$top" cells share]
foreach {flavor name} {L LVT R RVT SL SLVT} {
  puts $report [format "%-24s %8d %6.1f%%" $name [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / max($cells, 1)}]]
}
puts $report [format "%-24s %8d" "standard cells" $cells]
puts $report [format "%-24s %8d" "macros and partitions" [dict get $counts macro]]
close $report
