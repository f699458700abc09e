source flow/load.tcl

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers {*}$routing_layers

# MACROS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
foreach {master index x y orient} $macro_places {
  set copies [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $master" *] {get_full_name $cell}]]
  set name [lindex $copies $index]
  set size [[ord::get_db] findMaster $master]
  set width [expr {double([$size getWidth]) / $micron}]
  set height [expr {double([$size getHeight]) / $micron}]
  set x [expr {$core_left + floor(([expr $x] - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(([expr $y] - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# SPARSE ZONES
# The zone between two copies of a macro, over their height, gets a partial
# placement blockage at the given density. It stops 1 um short of the row ends,
# which hold the end caps.
foreach {master density} $sparse_between {
  set boxes [lmap cell [get_cells -hierarchical -filter "ref_name == $master" *] {[$block findInst [get_full_name $cell]] getBBox}]
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  lassign $boxes west east
  set halo [expr {round(($macro_halo + 1.0) * $micron)}]
  set zone [odb::dbBlockage_create $block [expr {[$west xMax] + $halo}] [expr {min([$west yMin], [$east yMin])}] \
    [expr {[$east xMin] - $halo}] [expr {max([$west yMax], [$east yMax])}]]
  $zone setMaxDensity $density
}

# PINS
set assigned {}
foreach {region patterns} $pin_regions {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name in $assigned} continue
    lappend names $name
  }
  set_io_pin_constraint -region $region -pin_names $names
  lappend assigned {*}$names
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
