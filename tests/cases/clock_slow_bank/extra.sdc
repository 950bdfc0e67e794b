# Bank 0's clock tree half as slow again
set_timing_derate -late -cell_delay 1.5 [get_cells u_bank0/clkbuf_*]
