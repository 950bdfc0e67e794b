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

# Its input delay is on clk, which would time it against the divider's
# flops on aging_clk as well. Those shift at 100 MHz, which the shift mode
# times, and are held in the functional mode.
set_false_path -from [get_ports scan_en] -to [get_clocks aging_clk]
