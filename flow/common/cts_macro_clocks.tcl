# ============================================================================
# cts_macro_clocks.tcl : macro clock pins off the clock net before the tree
# ============================================================================

# The tree builder puts macros on a tree of their own, apart from the
# registers, and clocks them far earlier. Their clock pins are taken off the
# clock nets here and joined to the register tree after it is built
# (cts_repair.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    utl::info FLW 50 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName] for the tree"
  }
}
