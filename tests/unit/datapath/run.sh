#!/bin/sh
# Datapath unit bench at 3 and 4 lanes, run from the repository root, output folder as the optional argument
set -e

build=${1:-build/datapath}
mkdir -p $build
rtl="rtl/orxeq_clock_gate.sv rtl/orxeq_lane.sv rtl/orxeq_filter_sum.sv rtl/orxeq_residual.sv rtl/orxeq_dump.sv"

for lanes in 3 4; do
  python3 tests/unit/datapath/make_vectors.py $lanes $build/vectors_$lanes
  verilator --binary --timing -j 2 -Wno-fatal -GLANES=$lanes --top-module datapath_tb \
    --Mdir $build/obj_$lanes $rtl tests/unit/datapath/datapath_tb.sv > $build/build_$lanes.log 2>&1
  $build/obj_$lanes/Vdatapath_tb +vectors=$build/vectors_$lanes > $build/run_$lanes.log
  grep -v "^- " $build/run_$lanes.log
  if ! grep -q "^BENCH PASS" $build/run_$lanes.log; then
    echo "datapath bench failed at $lanes lanes"
    exit 1
  fi
done
