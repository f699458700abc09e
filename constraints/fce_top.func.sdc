# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# CLOCK CROSSINGS
# The two clocks are asynchronous and meet only in handshakes and
# synchronizers, so each crossing is held to one core period, whatever the
# clock tree, and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# TEST CONTROLS
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they get twice the derate of the
# cells. They are seen only where the lanes are read flat, not through the
# lanes' timing views.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# AHB-LITE SLAVE
set_input_delay {*}$fabric -max 900 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 900 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# COLOR-CACHE LINKS
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" cc*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" cc*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" cc*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" cc*]

# Bit 2 of every rewritten sample index is 0, so the lanes tie these bits low
# and their timing views carry no arc to them
set tied_outputs {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set pixel 0} {$pixel < 8} {incr pixel} {
    for {set sample 0} {$sample < 4} {incr sample} {
      lappend tied_outputs "cc${lane}_wb_data\[[expr {16 * $pixel + 3 * $sample + 2}]\]"
    }
  }
}
set_case_analysis 0 [get_ports $tied_outputs]

# PENDING-WRITE STREAM
set_input_delay {*}$core -max 500 [get_ports {pw_valid pw_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pw_valid pw_data[*]}]
set_output_delay {*}$core -max 550 [get_ports {pw_ready pw_resp_valid pw_resp_busy}]
set_output_delay {*}$core -min 0 [get_ports {pw_ready pw_resp_valid pw_resp_busy}]

# METADATA PORT
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" md_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" md_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" md_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" md_*]

# RESETS
set_input_delay {*}$core -max 500 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 500 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# SCAN
# Chains 0 to 22 shift on the core clock, chain 23 is the fabric logic's own
set core_chain_inputs {scan_en test_mode}
set core_chain_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_chain_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core -max 500 [get_ports $core_chain_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[23]}]
