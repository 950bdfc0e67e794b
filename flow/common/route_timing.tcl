# ============================================================================
# route_timing.tcl : setup and hold mended on the routed layout
# ============================================================================

# Where global routing repairs setup alone (grt_timing.tcl), what detailed
# routing leaves below the margins is mended here with extracted parasitics:
# setup first, then hold. Hold was repaired after the clock tree on
# placement estimates, which came within a few ps of the extracted layout.
# New and resized cells fit around cells that stay where they are, and only
# their nets are routed again.

set block [ord::get_db_block]
set margin $::env(ROUTE_HOLD_MARGIN)
set setup_margin $::env(ROUTE_SETUP_MARGIN)

proc route_timing_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ROUTE_HOLD_RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_timing.spef
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Endpoints below a limit in ps, at the fast corner where hold binds
proc route_timing_count {limit} {
  return [llength [find_timing_paths -path_delay min -scene fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit]]
}

lassign [route_timing_extract] setup_worst worst
utl::info FLW 80 [format "Routed layout: setup %.1f ps, hold %.1f ps, %d endpoints below the %s ps hold margin" \
  $setup_worst $worst [route_timing_count $margin] $margin]

# A round's new wires can leave a few ends short again, so up to three
# rounds are made.
for {set round 1} {$round <= 3 && ($setup_worst < $setup_margin || $worst < $margin)} {incr round} {
  set unchanged [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set unchanged [$inst getName] [$inst getPlacementStatus]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -verbose
  }
  set hold_cells {}
  if {[info exists ::env(HOLD_REPAIR_CELLS)]} {
    set hold_cells [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_size_down -verbose
  if {[llength $hold_cells]} {
    set_dont_use $hold_cells
  }

  # --------------------------------------------------------------------------
  # New and resized cells between unchanged cells
  # --------------------------------------------------------------------------
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $unchanged $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } elseif {[dict get $unchanged $name] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # The nets of new and resized cells are routed again from scratch
  set touched [dict create]
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::info FLW 81 "[llength $added] cells added, [llength $resized] resized, [dict size $touched] nets routed again"

  # --------------------------------------------------------------------------
  # Detailed routing of the cut nets
  # --------------------------------------------------------------------------
  # A pin that loses its access point stops the router (DRT-1231) on a net
  # that was not touched. Its wires go too, and routing starts again.
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {detailed_route {*}$::all_args} message]} {
      break
    }
    if {![regexp {DRT-1231} $message] || ![regexp {net ([^ ]+)} $message -> stuck]} {
      error $message
    }
    utl::warn FLW 82 "Router stopped at $stuck, whose wires are routed again"
    set net [$block findNet $stuck]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[repair_antennas]} {
    detailed_route {*}$::all_args
  }

  lassign [route_timing_extract] setup_worst worst
  utl::info FLW 83 [format "After round %d: setup %.1f ps, hold %.1f ps, %d endpoints below the hold margin" \
    $round $setup_worst $worst [route_timing_count $margin]]
}
