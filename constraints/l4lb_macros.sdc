# ============================================================================
# l4lb_macros.sdc : derates of the memory macros for flat timing
# ============================================================================

# Units are ps and fF.

# The macros have a typical view only, so they take twice the derate, as in
# the bank's and the pool's own constraints. The top's constraints hold no
# macro and name none, so timing across the hierarchy reads this file after
# them.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]
