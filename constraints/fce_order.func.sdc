# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is low outside manufacturing test
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
# Hold sees a BUFx2 at every input, the fastest drive that the top may give.
# Setup adds 15 um of wire at every input, the clock included, the longest
# that the top's floorplan gives a pin of fce_order plus a margin: the
# pending-write pins hang from port buffers about 10 um away, the rest from
# the top's rows above the block. The top holds each budget as the pin's max
# transition in the timing views of fce_order.
set data_inputs [all_inputs]
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  set_load -max -wire_load 2.60 $data_inputs
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# PENDING-WRITE STREAM
# Top budgets of 500 ps in and 550 ps out plus the top's port buffer and about 10 um of wire (40 ps)
set stream_inputs [get_ports {pw_valid pw_data[*]}]
set stream_outputs [get_ports {pw_ready pw_resp_valid pw_resp_busy}]
set_input_delay {*}$outside -max 540 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 590 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# LANE LINKS
set lane_inputs [get_ports {cand_valid[*] cand_tile[*] cand_slot[*] done_valid[*] done_slot[*]}]
set lane_outputs [get_ports {grant_valid[*] grant_slot[*]}]
set_input_delay {*}$outside -max 500 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 500 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# RESET AND STATISTICS
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 500 [get_ports {err_pw stat_refused}]
set_output_delay {*}$outside -min 0 [get_ports {err_pw stat_refused}]

# SCAN
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
