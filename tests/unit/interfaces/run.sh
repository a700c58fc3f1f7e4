#!/bin/sh
# Interface unit benches with Verilator. Argument: output folder
cd "$(dirname "$0")/../../.."
out=${1:-build/interfaces/unit}
mkdir -p "$out" || exit 1

status=0

run() {
  bench=$1
  shift
  rm -f "$out/$bench.log"
  if verilator --binary --timing -j 1 -Wno-fatal --top-module $bench -Mdir "$out/$bench" \
      tests/unit/interfaces/$bench.sv "$@" > "$out/$bench.build.log" 2>&1; then
    "$out/$bench/V$bench" > "$out/$bench.log" 2>&1
  else
    echo "BENCH FAIL build, see $out/$bench.build.log" > "$out/$bench.log"
  fi
  result=$(grep -E "^BENCH (PASS|FAIL)" "$out/$bench.log" | tail -n 1)
  echo "$bench: ${result:-BENCH FAIL no result}"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
}

run infrastructure_tb rtl/orxeq_sram_capture.sv rtl/orxeq_sram_system.sv rtl/orxeq_sram_corr.sv \
  rtl/orxeq_clock_gate.sv rtl/orxeq_reset_sync.sv rtl/sim/fakeram_256x128.sv rtl/sim/fakeram7_128x64.sv \
  rtl/sim/fakeregfile_64x64.sv
run sync_pipe_tb rtl/orxeq_sync_pipe.sv
run capture_tb rtl/orxeq_capture.sv rtl/orxeq_clock_gate.sv rtl/orxeq_sram_capture.sv rtl/sim/fakeram_256x128.sv
run output_tb rtl/orxeq_output.sv rtl/orxeq_clock_gate.sv
run lite_regs_tb rtl/orxeq_lite_regs.sv

exit $status
