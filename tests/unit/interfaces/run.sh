#!/bin/sh
# Builds and runs the interface unit benches with Verilator, from the repository root
set -e
out=build/interfaces/unit
mkdir -p $out

run() {
  bench=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal --top-module $bench -Mdir $out/$bench \
    tests/unit/interfaces/$bench.sv "$@" > $out/$bench.build.log 2>&1
  $out/$bench/V$bench > $out/$bench.log
  echo "$bench: $(grep BENCH $out/$bench.log)"
}

run infrastructure_tb rtl/orxeq_sram_capture.sv rtl/orxeq_sram_system.sv rtl/orxeq_sram_corr.sv \
  rtl/orxeq_clock_gate.sv rtl/orxeq_reset_sync.sv rtl/sim/fakeram_256x128.sv rtl/sim/fakeram7_128x64.sv \
  rtl/sim/fakeregfile_64x64.sv
run sync_pipe_tb rtl/orxeq_sync_pipe.sv
run capture_tb rtl/orxeq_capture.sv rtl/orxeq_sram_capture.sv rtl/sim/fakeram_256x128.sv
run output_tb rtl/orxeq_output.sv rtl/orxeq_clock_gate.sv
run lite_regs_tb rtl/orxeq_lite_regs.sv
