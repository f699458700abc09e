# LIBRARIES
set macro_masters {fakeram_256x64 fakeram7_64x256}

# LAYERS
set top_layer M5
set routing_layers {-signal M2-M5 -clock M4-M5}

# FLOORPLAN
# The height is set by the SRAM stack and the north band. The width holds the
# first synthesis at 52%: 1,540 um2 of placed cells and 6% for the clock tree
# and repair, over the core less the SRAMs (4,517 um2).
set die_width 54.0
set die_height 150.0
set core_margin 1.08
set north_band 10.0                     ;# link registers and skid buffers
set macro_gap 1.08

# Macros by master and by place in name order, with the lower-left corner as an
# expression of the core edges and the macro's width and height. Tile buffers
# stack on the east edge under the north band with their pins facing west, and
# the metadata banks take the south corners with their pins facing each other.
set macro_places {
  fakeram7_64x256 0 {$core_right - $width} {$core_top - $north_band - $height} R0
  fakeram7_64x256 1 {$core_right - $width} {$core_top - $north_band - 2 * $height - $macro_gap} R0
  fakeram_256x64 0 {$core_left} {$core_bottom} MY
  fakeram_256x64 1 {$core_right - $width} {$core_bottom} R0
}
set macro_halo 2.0

# The metadata write path runs between the metadata SRAMs. Its zone is filled
# below the lane's average, so that the stepping B change finds room there.
set sparse_between {fakeram_256x64 45}

# Pin edges in order of precedence: color-cache links north, the rest south
set pin_layers_horizontal {M4}
set pin_layers_vertical {M3 M5}
set pin_regions {
  top:* {cc_*}
  bottom:* {*}
}

# TAPS
set tap_distance 25

# POWER GRID
# M5 straps cross the SRAMs and join their M4 supply stripes through V4. M4
# carries no straps: it runs parallel to the rails, and a strap there blocks
# every M2 to M5 via beneath it.
set pdn_straps {
  M5 0.12 0.072 5.4 0.3
}
set pdn_connects {M1 M2 M2 M5}
set pdn_macro_connects {M4 M5}

# SCAN
set scan_chains 4
set scan_exclude {}

# PLACEMENT
set place_density 0.60
