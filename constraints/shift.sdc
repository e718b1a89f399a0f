# rsse scan shift

# Clocks
# Both clock pins carry the tester clock, so the two clocks are timed as one.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Hold test_mode and scan_en at 1, so that the reset synchronizers are bypassed
# and every scan multiplexer selects its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Clock arrival for port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains (clk)
set_input_delay {*}$core -max 16.0 [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max 16.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]

# Test inputs (clk)
set_input_delay {*}$core -max 16.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

# Sample and demapper links (clk)
set core_in [get_ports {in_valid in_i0 in_q0 in_i1 in_q1 out_ready}]
set core_out [get_ports {in_ready out_valid out_point0 out_i0 out_q0 out_point1 out_i1 out_q1}]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Register ring (ring_clk)
set ring_in [get_ports {ring_in_valid ring_in_data ring_in_load ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data ring_out_load}]
set_input_delay {*}$ring -max 16.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 16.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# Resets
# The tester holds rst_n and ring_rst_n inactive while it shifts. With the
# synchronizers bypassed each reaches the clear of every register in its
# domain, so bound it to one tester period from the 16 ns pin budget and drop
# the removal checks of a pin that does not move during the shift.
set_input_delay {*}$core -max 16.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$ring -max 16.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Field copy between the clocks
# With scan_en at 1 every register captures its scan input, so the held ring
# fields and the copy request that reach the data pins of the core's field
# copy carry no value in this mode. The two trees are not balanced against
# each other, so the hold checks of those data pins are dropped. The chains'
# own crossings enter scan inputs through the lockup latches and keep their
# checks.
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_pins {u_field_copy.fields*/D u_field_copy.u_request_sync.meta*/D}]
