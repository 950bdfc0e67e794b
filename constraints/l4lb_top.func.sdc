# ============================================================================
# l4lb_top.func.sdc : top level, functional mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aging_clk -period 6400 [get_ports aging_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports desc_ready]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
# The last chain holds the time-base divider and shifts on aging_clk
set scan_inputs [get_ports scan_en]
set scan_outputs {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set aging_scan_input [get_ports {scan_in[28]}]
set aging_scan_output [get_ports {scan_out[28]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $desc_outputs
set_load 10 $result_outputs
set_load 5 $scan_outputs
set_load 5 $aging_scan_output

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptor stream, from the parser on the west edge
set_input_delay {*}$outside -max 350 $desc_inputs
set_input_delay {*}$outside -min 0 $desc_inputs
set_output_delay {*}$outside -max 350 $desc_outputs
set_output_delay {*}$outside -min 0 $desc_outputs

# Result stream, to the traffic manager across the pipe
set_input_delay {*}$outside -max 450 $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan ports, 30% of the period outside
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# ----------------------------------------------------------------------------
# Time-base clock interfaces
# ----------------------------------------------------------------------------
set aging_outside [at_mean_arrival aging_clk]

# Scan chain of the divider, 30% of the aging_clk period outside
set_input_delay {*}$aging_outside -max 1920 $aging_scan_input
set_input_delay {*}$aging_outside -min 0 $aging_scan_input
set_output_delay {*}$aging_outside -max 1920 $aging_scan_output
set_output_delay {*}$aging_outside -min 0 $aging_scan_output

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------
# Both resets are sampled by two-flop synchronizers in each domain that uses
# them, so only the wire to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n aging_rst_n}]
# Hold is not checked on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n aging_rst_n}]

# The time-base toggle changes once every 64 aging_clk cycles and enters the
# core through a two-flop synchronizer; one core period bounds its wire.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks aging_clk] -to [get_clocks clk]
# Hold is not checked on the toggle crossing
set_false_path -hold -from [get_clocks aging_clk] -to [get_clocks clk]
