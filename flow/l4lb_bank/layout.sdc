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

# Setup reserve on the paths that the revisions change in metal: from the
# registers into the pending rows (way allocation) and into the status
# read. Spares are slower than the cells they stand for and can't be
# resized, so the base keeps this reserve at the slow corner.
set reserve_ps 200
set reserve_ends [get_pins {u_pending.*/D stat_data*/D rsp_*/D}]
set_max_delay [expr {1000 - $reserve_ps}] -from [all_registers] -to $reserve_ends
