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
# The SRAMs have a typical view only, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# PORT DRIVERS AND LOADS
# Hold sees a BUFx2 at every input, the fastest drive that the top may give.
# Setup adds the wire of the pin's class, the longest that the top's
# floorplan gives it plus a margin: 6 um at the color-cache links, whose port
# buffers sit right above them, and 15 um at the south pins and the clock,
# which the top drives from its rows below the lane. The top holds each
# budget as the pin's max transition in the lane's timing views.
set data_inputs [all_inputs]
set link_inputs [get_ports -filter "direction == input" cc_*]
set south_inputs [lmap port $data_inputs {expr {[string match cc_* [get_full_name $port]] ? [continue] : $port}}]
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  set_load -max -wire_load 1.04 $link_inputs
  set_load -max -wire_load 2.60 $south_inputs
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# COLOR-CACHE LINKS
# Top budget of 400 ps plus the top's port buffer and up to 3 um of wire (30 ps)
set cache_inputs [get_ports -filter "direction == input" cc_*]
set cache_outputs [get_ports -filter "direction == output" cc_*]
set_input_delay {*}$outside -max 430 $cache_inputs
set_input_delay {*}$outside -min 0 $cache_inputs
set_output_delay {*}$outside -max 430 $cache_outputs
set_output_delay {*}$outside -min 0 $cache_outputs

# TRACKER LINK
set tracker_inputs [get_ports {grant_valid grant_slot[*]}]
set tracker_outputs [get_ports {cand_valid cand_tile[*] cand_slot[*] done_valid done_slot[*]}]
set_input_delay {*}$outside -max 500 $tracker_inputs
set_input_delay {*}$outside -min 0 $tracker_inputs
set_output_delay {*}$outside -max 500 $tracker_outputs
set_output_delay {*}$outside -min 0 $tracker_outputs

# METADATA PORT
set metadata_inputs [get_ports {md_valid md_write md_row[*] md_data[*]}]
set metadata_outputs [get_ports {md_credit md_rvalid md_rdata[*]}]
set_input_delay {*}$outside -max 500 $metadata_inputs
set_input_delay {*}$outside -min 0 $metadata_inputs
set_output_delay {*}$outside -max 500 $metadata_outputs
set_output_delay {*}$outside -min 0 $metadata_outputs

# PASS CONTROL AND STATISTICS
set control_inputs [get_ports {rst_n lane_id[*] pass_start cfg_*}]
set control_outputs [get_ports {pass_done stat_tile stat_pixels[*]}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# SCAN
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
# A lane's chains end at the top's own scan ports on the south die edge, with
# no register of the top between, so a scan output carries the top's 500 ps
# budget plus about 100 um of the top's wire and its port buffer
set_output_delay {*}$outside -max 620 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
