#!/bin/sh
set -eu
cores=${CI_CORES:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# FUNCTION
signoff run signoff/fce_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j "$cores"

# LANE THROUGH GLOBAL PLACEMENT, AND ITS PROOF
make ci-flow

# CONSTRAINTS OF EVERY LEVEL
signoff run signoff/fce_lane.toml --early build/fce_lane/global.def --out build/signoff/ci_early_fce_lane -j "$cores"
make LEVEL=fce_order synth
signoff run signoff/fce_order.toml --early build/fce_order/synth.v --out build/signoff/ci_early_fce_order -j "$cores"
make LEVEL=fce_top synth
signoff run signoff/fce_top.toml --early build/fce_top/synth.v --out build/signoff/ci_early_fce_top -j "$cores"

# FLOORPLAN AND SCAN RULES
python3 scripts/check_floorplan.py fce_lane build/fce_lane/global.def \
  --lef "$platform/lef/asap7_tech_1x_201209.lef" \
  --lef "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  --lef "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
  --lef "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
  --lef "$platform/lef/fakeram_256x64.lef" \
  --lef "$platform/lef/fakeram7_64x256.lef" \
  --settings flow/fce_lane.tcl
sh scripts/check_floorplan_faults.sh fce_lane build/fce_lane/global.def \
  "$platform/lef/asap7_tech_1x_201209.lef" "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
  "$platform/lef/fakeram_256x64.lef" "$platform/lef/fakeram7_64x256.lef"
