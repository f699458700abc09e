# LIBRARIES
set macro_masters {}

# LAYERS
set top_layer M7
set routing_layers {-signal M2-M7 -clock M4-M7}

# FLOORPLAN
# Four lanes in a row with 4 um channels and 2 um at the die edges. The
# height makes the outline 3:2, rounded up to whole rows, which leaves a south
# strip of about 100 um: fce_order on the south edge and the top's own logic
# in the band between it and the lanes, where the lane links, the
# configuration and the metadata pipeline meet. The rows above the lanes hold
# the color-cache port buffers, and the west and east margins leave no sliver
# of row beside the outer lanes. The row along the north edge is left out,
# because the color-cache pins on M5 cut the supply straps short of its rail,
# which only the channels would then feed.
set lane_width 73.98
set lane_height 106.11
set edge_gap 2.0
set channel 4.0
set die_width [expr {4 * $lane_width + 3 * $channel + 2 * $edge_gap}]
set core_margin {1.5 0.54 1.5 0.27}
set die_height [expr {0.54 + ceil(($die_width / 1.5 - 0.54) / 0.27) * 0.27}]

# Lanes 0 to 3 from west to east under the north edge, fce_order centred
# under lanes 1 and 2
set macro_places {
  fce_lane 0 {$edge_gap} {$die_height - $edge_gap - $height} R0
  fce_lane 1 {$edge_gap + ($width + $channel)} {$die_height - $edge_gap - $height} R0
  fce_lane 2 {$edge_gap + 2 * ($width + $channel)} {$die_height - $edge_gap - $height} R0
  fce_lane 3 {$edge_gap + 3 * ($width + $channel)} {$die_height - $edge_gap - $height} R0
  fce_order 0 {($die_width - $width) / 2} {$edge_gap} R0
}
set macro_halo {0.54 0.27}                ;# across and along the rows

# The monitor's keep-out, east of fce_order in the south half, is closed to
# cells and to M1 to M6, supply straps included, so only M7 crosses it. It
# stands 11.5 um from fce_order, so that the channel between them is no wider
# than a plain channel may be.
set keepouts {248.5 8.0 273.5 33.0}
set keepout_layers {M1 M2 M3 M4 M5 M6}
set sparse_zones {}

# Color-cache ports lie straight above their lane's pins, and the
# pending-write ports straight below fce_order's
set ordered_pins {}
set aligned_pins {
  top {cc0_* cc1_* cc2_* cc3_*}
  bottom {pw_*}
}

# The other pins by edge: AHB-Lite and the fabric clock west beside the
# register bank, the metadata port south under the router at the west end,
# as far as lane 0 reaches, and the rest south and a channel's width clear of
# the keep-out
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set pin_regions {
  left:2-95 {ahb_* fabric_clk fabric_rst_n}
  {bottom:$edge_gap-[expr {[instance_edge u_lane0 east] - $channel}]} {md_*}
  {bottom:$edge_gap-[expr {[lindex $keepouts 0] - $channel}]} {*}
}

# Each lane's pin slots stay free of the top's wires from the lane's edge
# down to the spare clusters below it, whose buffers drive a later
# stepping's new lane input
source flow/pin_slots.tcl
set partition_pin_slots [dict create fce_lane $lane_pin_slots]
set partition_slot_depth 6.0

# TAPS
set tap_distance 25

# POWER GRID
# M6 straps cross the lanes and the top's own rows, M7 straps run over
# everything, fce_order and the keep-out included. M6 runs along the rails,
# so the top's own rows are joined to it by M5 straps, as in the partitions,
# which stop at the partitions and the keep-out. Vias between M6 and M7
# straps need a wider cut pitch than pdngen's own to keep the V6 spacing.
set pdn_straps {
  M5 0.12 0.072 5.4 0.3
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.256 10.8 2.0
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch {0.34 0.08}}}
set pdn_macro_grids {
  fce_lane {{M5 M6}}
  fce_order {{M6 M7 -cut_pitch {0.34 0.08}}}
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
# Clusters anchored on the lanes' pins go 6 um below them, where a held
# route reached their pins (the clusters right below the lanes could not)
set spare_partition_offset 6.0
# Clusters by the registers they sit beside: name, register patterns, clock
# of the spare flops, clusters. Eleven clusters are 26.1 um2, 1.2% of the
# top's own cell area. A new field of the register bank needs storage, its
# write and its read-back beside the bank, and a new lane input needs a
# driver beside each lane's configuration pins.
set spare_clusters {
  registers {u_registers.*}             fabric_clk 4
  ahb       {u_ahb.*}                   fabric_clk 1
  pass      {u_pass.*}                  core_clk 1
  router    {u_md.* u_link.*}           core_clk 1
  lanes     {partition:u_lane*/cfg_format} core_clk 4
}
# Each cluster below a lane has a second buffer, so that one can repeat a
# wire along the lanes while the other drives the stub up to the lane's pin
set spare_extra {lanes {BUFx2_ASAP7_75t_R 1}}

# SCAN
# Chains 21 and 22 take the core flops, chain 23 the fabric flops. The
# synchronizers keep their plain flops and join no chain.
set scan_chains {core_clk {21 22} fabric_clk {23}}
set scan_exclude {*_sync.stage* u_reset.u_core_flag.stage*}

# PLACEMENT
# The links and the partitions' chains (0 to 20) cross the top on wires, so
# each of their ports gets a buffer of its own
set partition_chain_ports {}
for {set chain 0} {$chain <= 20} {incr chain} {
  lappend partition_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set port_buffers [concat {cc0_* cc1_* cc2_* cc3_* pw_*} $partition_chain_ports]
set port_buffer_master BUFx2_ASAP7_75t_R
set kept_port_wires {cc0_* cc1_* cc2_* cc3_*}
set output_buffers 0
set place_density 0.60
# The register bank, AHB-Lite slave and pass control stay in regions around
# their clusters' anchors during global placement. The margin takes in pass
# control's flops around the bank (up to 37 um out) and leaves free those by
# the lanes' done and status pins (74 um and more).
set spare_regions {registers ahb pass}
set spare_region_margin 40.0            ;# um

# CLOCK TREE
set clock_layer M7
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew 30
set hold_margin 15

# ROUTING
# Global routing capacity held back by layer, and the hold margin of the
# repair on global routes, which extraction reads about 12 ps worse
set route_hold_margin 20
# Hold repair keeps 30 ps of setup slack. On global routes it read a
# color-cache input into lane 3 at 17 ps of hold, under its 20 ps margin,
# and a delay cell there took the top's setup at that pin to +12.5 ps.
set hold_setup_margin 30
# The final margin under which a routed endpoint gets hold cells by ECO
set final_hold_margin 8
set route_adjustments {M2-M7 0.05}
