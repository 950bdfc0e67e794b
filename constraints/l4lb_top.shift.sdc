# ============================================================================
# l4lb_top.shift.sdc : top level, scan shift mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aging_clk -period 10000 [get_ports aging_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set data_inputs [get_ports {desc_valid desc_data[*] res_ready}]
set data_outputs [get_ports {desc_ready res_valid res_data[*]}]

# The last chain holds the time-base divider and shifts on aging_clk
for {set chain 0} {$chain < 28} {incr chain} {
  lappend data_inputs [get_ports "scan_in\[$chain\]"]
  lappend data_outputs [get_ports "scan_out\[$chain\]"]
}
set aging_scan_input [get_ports {scan_in[28]}]
set aging_scan_output [get_ports {scan_out[28]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports desc_ready]
set_load 10 [get_ports {res_valid res_data[*]}]
set_load 5 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Tester interface, 30% of the shift period outside
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

set aging_outside [at_mean_arrival aging_clk]
set_input_delay {*}$aging_outside -max 3000 $aging_scan_input
set_input_delay {*}$aging_outside -min 0 $aging_scan_input
set_output_delay {*}$aging_outside -max 3000 $aging_scan_output
set_output_delay {*}$aging_outside -min 0 $aging_scan_output

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------
# Both resets are sampled by two-flop synchronizers in each domain that uses
# them, so only the wire to the first stage is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n aging_rst_n}]
# Hold is not checked on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n aging_rst_n}]

# The time-base toggle enters the core through a two-flop synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks aging_clk] -to [get_clocks clk]
# Hold is not checked on the toggle crossing
set_false_path -hold -from [get_clocks aging_clk] -to [get_clocks clk]
