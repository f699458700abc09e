set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach abstract [lindex [array get ::env PARTITION_LEF] 1] {
  read_lef $abstract
}
read_def $::env(STAGE_INPUT)

# Cells and macros only, without the grid's straps over them
save_image -width 1200 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(IMAGE)
