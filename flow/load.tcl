set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build build/$level
source flow/$level.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# Partitions by their abstracts and slow-corner timing views
foreach abstract [lindex [array get ::env PARTITION_LEF] 1] {
  read_lef $abstract
}
foreach library [lindex [array get ::env PARTITION_LIBERTY] 1] {
  read_liberty $library
}

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $level
} else {
  read_db $::env(STAGE_INPUT)
  set_routing_layers {*}$routing_layers
}
# A query that finds nothing stops the stage, so that no constraint is lost
# without notice
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::loose_$command
  proc ::$command {args} [format {
    set found [::loose_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
if {![info exists constraints]} {
  set constraints constraints/$level.func.sdc
}
read_sdc $constraints
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}
