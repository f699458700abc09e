# LIBRARIES
set macro_masters {fakeram_256x64 fakeram7_64x256}

# LAYERS
# Supply straps and pins end on M5, and the top runs its M6 over the lanes
set top_layer M5
set routing_layers {-signal M2-M5 -clock M4-M5}

# FLOORPLAN
# The first placement took 1,540 um2 of cells. With 6% more for the clock tree
# and repair at 52%, the core less the SRAMs needs 3,150 um2, and the SRAMs
# take 4,517 um2. The SRAMs close M1 to M4, so every wire that runs north or
# south beside them uses the column between the two stacks. The lane is
# therefore as short as the tile stack and the north band allow, which
# widens that column to 21 um at the same area.
set die_width 73.98
set die_height 106.11
set core_margin 0.54
set north_band 10.0                     ;# link registers and skid buffers
set macro_gap 1.08

# Macros by master and by place in name order, with the lower-left corner as an
# expression of the core edges and the macro's width and height. Tile buffers
# stack on the east edge under the north band with their pins facing west, and
# the metadata banks stack on the west edge from the south corner, mirrored so
# that their pins face east.
set macro_places {
  fakeram7_64x256 0 {$core_right - $width} {$core_top - $north_band - $height} R0
  fakeram7_64x256 1 {$core_right - $width} {$core_top - $north_band - 2 * $height - $macro_gap} R0
  fakeram_256x64 0 {$core_left} {$core_bottom} MY
  fakeram_256x64 1 {$core_left} {$core_bottom + $height + $macro_gap} MY
}
set macro_halo 2.0
set keepouts {}
set keepout_layers {}

# The metadata write path runs along the metadata SRAMs' pins. A zone of the
# given width beside that edge of the stack is filled below the lane's
# average, so that the stepping B change finds room there.
# With the color-cache pins in their published order, 6 um at 45% left the
# stepping B patch 802 router violations at the column's south end (R11);
# 8 um at 30% routes it clean.
set sparse_zones {fakeram_256x64 east 8.0 30}

# Color-cache links along the north edge in the interface's order from west
# to east, each in ascending bit order, with the eight copies of each
# clear-color bit side by side. Pins take every third track of M3 (0.108 um)
# and of M5 (0.144 um), the positions that the integration note publishes,
# which spreads the 913 of them over 61 um of the edge above the column
# between the SRAM stacks where the fetch and write-back logic sits. The
# rest go south between the two stacks, since neither stack leaves a way out
# beneath it.
set ordered_pins {
  top {M3 0.108 M5 0.144} east {
    cc_rd_valid cc_rd_ready cc_rd_addr
    cc_rdata_valid cc_rdata_ready cc_rdata
    cc_wb_valid cc_wb_ready cc_wb_addr cc_wb_data
    cc_col_valid cc_col_ready cc_col_addr {cc_col_data 8} cc_col_slot cc_col_mask cc_col_stride cc_col_format
  }
}
set pin_layers_horizontal {M4}
set pin_layers_vertical {M3 M5}
set pin_regions [list \
  bottom:19-39 {*}]
set aligned_pins {}

# The pin slots keep pins 0.15 um clear of their tracks, and their tracks are
# closed to the lane's own wires for 2 um from the edge, so that no stepping
# A or B net takes them
source flow/pin_slots.tcl
set pin_slots $lane_pin_slots
set pin_slot_clearance 0.15
set pin_slot_depth 2.0

# TAPS
set tap_distance 25

# POWER GRID
# M5 straps cross the SRAMs and join their M4 supply stripes through V4. M4
# carries no straps: it runs parallel to the rails, and a strap there blocks
# every M2 to M5 via beneath it.
set pdn_straps {
  M5 0.12 0.072 5.4 0.3
}
set pdn_connects {{M1 M2} {M2 M5}}
set pdn_macro_grids {
  {fakeram_256x64 fakeram7_64x256} {{M4 M5}}
}

# SPARE CELLS
# One cluster: two scan flops, NAND2, NOR2, inverters, AOI22, OAI22, AO22
# (with an inverter, the 2:1 multiplexer that the kit lacks), XOR2, a buffer
# and the hold stage's delay cells, with a tie-low and a tie-high cell of its
# own, 2.35 um2 on two rows (the plan, section Spare cells)
set spare_mix {
  SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1 HB2xp67_ASAP7_75t_R 2 HB4xp67_ASAP7_75t_R 1
}
set spare_rows 2
# Clusters by the registers they sit beside: name, register patterns, clock
# of the spare flops, clusters. Six clusters are 14.1 um2, 0.86% of the
# lane's cell area.
set spare_clusters {
  bank   {u_bank.*}                     core_clk 1
  elim   {u_elim.*}                     core_clk 1
  config {pin:cfg_*}                    core_clk 2
  scan   {u_scan.* u_queue.*}           core_clk 1
  north  {u_wb_link.* u_col_skid.*}     core_clk 1
}

# SCAN
set scan_chains {core_clk {0 1 2 3}}
set scan_exclude {}

# PLACEMENT
set port_buffers {}
set output_buffers 1
set pinned_output_drivers {scan_out*}
set pinned_driver_row 10
set port_buffer_master BUFx2_ASAP7_75t_R
set kept_port_wires {}
set place_density 0.62

# CLOCK TREE
# The SRAM clock pins hang on a node of the tree that arrives about 30 ps
# before the registers' mean at the fast corner, so that the 50 ps hold of
# their inputs costs few buffers
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew 30
set sram_clock_lead 30
set hold_margin 15

# ROUTING
# Global routing capacity held back by layer, and the hold margin of the
# repair on global routes, which extraction reads about 12 ps worse
set route_hold_margin 18
# Endpoints that the routed lane leaves under the final margin are repaired
# once more by ECO. Flat timing reads hold inside a block a few ps worse than
# the block alone.
set final_hold_margin 12
# The color-cache inputs keep their port nets free of hold cells. A hold
# cell there delayed every branch of cc_rd_ready, and the top's setup at
# that pin fell from +27.0 ps to +3.3 ps.
set hold_untouched_inputs {cc_*}
set route_adjustments {M2-M5 0.10}
