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

# Partitions by their abstracts
foreach abstract [lindex [array get ::env PARTITION_LEF] 1] {
  read_lef $abstract
}

# TIMING CORNERS
# Stages from the clock tree on time and repair at every corner of
# TIMING_CORNERS, each with its cells, macros and partition views. The other
# stages take the slow corner alone.
if {[info exists ::env(TIMING_CORNERS)]} {
  set corners [string tolower $::env(TIMING_CORNERS)]
  define_corners {*}$corners
  foreach corner $::env(TIMING_CORNERS) {
    foreach library [concat $::env(LIBERTY_$corner) [lindex [array get ::env PARTITION_LIBERTY_$corner] 1]] {
      read_liberty -corner [string tolower $corner] $library
    }
  }
} else {
  set corners {}
  foreach library [concat $::env(LIBERTY) [lindex [array get ::env PARTITION_LIBERTY] 1]] {
    read_liberty $library
  }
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
# Clock gates keep the one size and flavor that the scan shift simulation models
set_dont_use [lmap gate [get_lib_cells */ICG*] {expr {[get_name $gate] eq "ICGx1_ASAP7_75t_R" ? [continue] : $gate}}]
# The delay cells serve hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Setup slack that hold repair keeps, unless a level's settings give more
if {![info exists hold_setup_margin]} {
  set hold_setup_margin 0
}

# Input nets into logic, and their input buffers, that hold repair leaves
# alone, so that its delay cells go on the branches that need them and not
# ahead of every load of the port, where they also slow the port's setup
# paths that the top times. An input that feeds a register directly keeps
# its hold cells on the port net.
proc hold_held_inputs {held} {
  if {![info exists ::hold_untouched_inputs]} return
  set count 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set net [$term getNet]
    set registers [lmap load [$net getITerms] {expr {[[[$load getInst] getMaster] isSequential] ? $load : [continue]}}]
    if {[llength $registers]} continue
    foreach pattern $::hold_untouched_inputs {
      if {[string match $pattern [$term getName]]} {
        $net setDoNotTouch $held
        foreach load [$net getITerms] {
          if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            [$load getInst] setDoNotTouch $held
          }
        }
        incr count
        break
      }
    }
  }
  if {$held} {
    puts "inputs held out of hold repair: $count"
  }
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

# SUMMARY
# Worst setup and hold slack of each clock at each corner, unless the stage
# has no wires to time, and utilization as the plan defines it: placed cells
# with taps and buffers, no fill or decap, over the core less the macros and
# keep-outs
proc report_summary {{timing 1}} {
  global corners
  set block [ord::get_db_block]
  foreach corner [expr {$timing ? ([llength $corners] ? $corners : {{}}) : {}}] {
    set scope [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      foreach delay {max min} {
        set path [lindex [find_timing_paths {*}$scope -path_delay $delay -group_path_count 1 -path_group $name] 0]
        if {$path ne ""} {
          puts [string trim [format "%s %s %s slack %.1f" $corner $name [dict get {max setup min hold} $delay] [get_property $path slack]]]
        }
      }
    }
  }

  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach zone [$block getBlockages] {
    set box [$zone getBBox]
    set free [expr {$free - double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  set counts [dict create cells 0 macros 0 taps 0 flops 0 buffers 0 slvt 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
      dict incr counts macros
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      dict incr counts fill
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    switch -glob [$master getName] {
      TAPCELL* { dict incr counts taps }
      SDF* - DFF* { dict incr counts flops }
      BUF* { dict incr counts buffers }
    }
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
  puts [format "utilization: %.1f%% (%.0f um2 of cells, %.0f um2 free core)" [expr {100 * $cell_area / $free}] [expr {$cell_area / $micron / $micron}] [expr {$free / $micron / $micron}]]
  puts "cell counts: $counts"
}
