# rsse functional mode

# Clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Hold test_mode and scan_en at 0, so that the resets pass their synchronizers
# and every scan multiplexer selects its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [get_ports {in_ready}]
set_load 0.020 [get_ports {out_valid out_point0 out_i0 out_q0 out_point1 out_i1 out_q1}]
set_load 0.030 [get_ports {ring_in_ready ring_out_valid ring_out_data ring_out_load}]
set_load 0.020 [get_ports {scan_out}]

# Clock arrival for port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample link (clk)
set sample_in [get_ports {in_valid in_i0 in_q0 in_i1 in_q1}]
set_input_delay {*}$core -max 3.2 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 3.2 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# Demapper link (clk)
set demapper_out [get_ports {out_valid out_point0 out_i0 out_q0 out_point1 out_i1 out_q1}]
set_output_delay {*}$core -max 3.6 $demapper_out
set_output_delay {*}$core -min 0.0 $demapper_out
set_input_delay {*}$core -max 3.6 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# Register ring (ring_clk)
set ring_in [get_ports {ring_in_valid ring_in_data ring_in_load ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data ring_out_load}]
set_input_delay {*}$ring -max 20.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 20.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# Scan ports
# scan_en is 0, so scan_in reaches no register. scan_out is stitched to the
# last register of its chain, and nothing outside samples it in this mode.
# The specification gives these pins no budget in func, so both are bounded
# to one clk period by set_max_delay alone and their hold checks are dropped.
set_input_delay {*}$core 0.0 [get_ports scan_in]
set_output_delay {*}$core 0.0 [get_ports scan_out]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in]
set_false_path -hold -from [get_ports scan_in]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out]
set_false_path -hold -to [get_ports scan_out]

# Core reset
# rst_n is asynchronous and reaches only the clears of its synchronizer here.
# Bound it to one clk period so that the synchronizer stays beside the pin, and
# drop its removal check, because release is resynchronized to clk.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ring reset
# ring_rst_n takes the ring's 20 ns budget like the other ring pins. The bound
# of one ring_clk period counts from the same edge, and the removal check goes
# because the ring synchronizer resynchronizes the release.
set_input_delay {*}$ring -max 20.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Every crossing is a request or acknowledge bit into a two-stage synchronizer,
# or a ring field that stays held until the acknowledge returns. The core copies
# the fields two clk edges or more after the request arrives, so one clk period
# bounds both, and the hold checks between the unrelated clocks are dropped.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
