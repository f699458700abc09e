# LIBRARIES
set macro_masters {}

# LAYERS
set top_layer M6
set routing_layers {-signal M2-M6 -clock M4-M6}

# FLOORPLAN
# The first placement at 96 entries took 3,940 um2 of cells, and 6% more is
# left for the clock tree and repair at 50%. The height is the top's south
# strip less its channels.
set die_width 162.0
set die_height 53.0
set core_margin 0.54
set macro_places {}
set macro_halo 2.0
set keepouts {}
set keepout_layers {}
set sparse_zones {}

# Pin edges in order of precedence: each lane's links on its own stretch of the
# north edge, lane 0 at the west, the status pulses north beside them, and the
# pending-write stream and the rest south
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set pin_regions {}
set lane_stretch [expr {$die_width / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set bits {}
  lappend bits "cand_valid\[$lane\]" "grant_valid\[$lane\]" "done_valid\[$lane\]"
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend bits "cand_tile\[$bit\]"
  }
  for {set bit [expr {5 * $lane}]} {$bit < 5 * $lane + 5} {incr bit} {
    lappend bits "cand_slot\[$bit\]" "grant_slot\[$bit\]" "done_slot\[$bit\]"
  }
  lappend pin_regions top:[expr {$lane * $lane_stretch}]-[expr {($lane + 1) * $lane_stretch}] $bits
}
lappend pin_regions top:* {err_pw stat_refused} bottom:* {*}
set ordered_pins {}
set aligned_pins {}

# TAPS
set tap_distance 25

# POWER GRID
set pdn_straps {
  M5 0.12 0.072 5.4 0.3
  M6 0.288 0.096 5.4 0.513
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
set pdn_macro_grids {}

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
# of the spare flops, clusters. Seventeen clusters are 39.9 um2, 0.99% of
# the tracker's cell area.
set spare_clusters {
  entry   {u_elim.*}                    core_clk 6
  pending {u_pending.*}                 core_clk 5
  lane    {g_lane*}                     core_clk 4
  grant   {cand_* lookup_* done_* pw_data_q* record_* replay_*} core_clk 2
}

# SCAN
set scan_chains {core_clk {0 1 2 3 4}}
set scan_exclude {}

# PLACEMENT
set port_buffers {}
set output_buffers 1
set port_buffer_master BUFx2_ASAP7_75t_R
set kept_port_wires {}
set place_density 0.60

# CLOCK TREE
set clock_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew 30
set hold_margin 15

# ROUTING
# Global routing capacity held back by layer, and the hold margin of the
# repair on global routes, which extraction reads about 12 ps worse
set route_hold_margin 20
# The final margin under which a routed endpoint gets hold cells by ECO
set final_hold_margin 8
set route_adjustments {M2-M6 0.15}
