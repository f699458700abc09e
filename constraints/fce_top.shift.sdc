# SCAN CLOCK
# Both clock ports carry the one scan clock while shifting
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# CLOCK CROSSINGS
# No chain crosses between the domains, so the only paths between them are
# the handshakes and synchronizers of functional mode. While shifting, every
# scan flop takes its scan input, and the synchronizer stages that take
# these paths hold no scan state, so the paths keep the functional bound and
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# TEST CONTROLS
# Shift mode holds the scan enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed while shifting
set_case_analysis 1 [get_ports test_mode]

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

# FABRIC PORTS
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n scan_in[23]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[23]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CORE PORTS
set fabric_ports [lmap port [concat $fabric_inputs $fabric_outputs] {get_full_name $port}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $fabric_ports} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $fabric_ports} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# TIED OUTPUTS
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
