# ============================================================================
# layout.sdc : layout-only exceptions after the functional constraints
# ============================================================================

# The layout leaves scan_en free, so that it gets a buffer tree and the
# shift paths get hold repair. It changes only in scan shift, at a tenth of
# the functional clock, so its setup takes two functional cycles here. Hold
# stays at the launching edge. The scan shift testbench asserts that each
# change comes at least 2 ns before the next rising clock edge.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]

# Compare stage
# Every endpoint of the compare stage keeps 100 ps at the slow corner, as
# a revised eviction policy may reach any of them. The endpoints behind the
# revisions' spares keep the larger reserve of spare_reserve.sdc, read
# ahead of this file, and are left out here.
set compare_reserve_ps 100
set reserved [dict create]
foreach pin $spare_reserve_ends {
  dict set reserved [get_full_name $pin] 1
}
set compare_ends {}
foreach pin [get_pins {u_pending.*/D rsp_*/D}] {
  if {![dict exists $reserved [get_full_name $pin]]} {
    lappend compare_ends $pin
  }
}
set_max_delay [expr {1000 - $compare_reserve_ps}] -from [all_registers] -to $compare_ends
