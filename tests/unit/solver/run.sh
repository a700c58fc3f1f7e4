#!/bin/sh
# Solver unit bench on the RTL as Verilator reads it and as Yosys reads it
set -e
cd "$(dirname "$0")/../../.."
out=${1:-build/solver/unit}
mkdir -p "$out"
python3 tests/unit/solver/gen_vectors.py "$out/solver_vectors.hex" > "$out/gen.log"

sources="rtl/orxeq_solver.sv rtl/orxeq_bfp_mac.sv rtl/orxeq_reciprocal.sv rtl/orxeq_solver_multiplier.sv"
bench="tests/unit/solver/solver_ram.sv tests/unit/solver/tb_solver.sv"

# Verilator reading
verilator --binary --timing -j 2 -Wno-fatal --top-module tb_solver -Mdir "$out/rtl" \
    $sources $bench > "$out/rtl_build.log" 2>&1
"$out/rtl/Vtb_solver" +vectors="$out/solver_vectors.hex" > "$out/rtl.log"

# Yosys reading
# The bench runs again on the netlist that the synthesis front end makes,
# because that front end has read a construct differently before.
yosys -q -p "read_slang --top orxeq_solver --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing \
    --ignore-assertions --unroll-limit 100000 $sources; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; \
    write_verilog -noattr $out/solver_yosys.v" > "$out/yosys_read.log" 2>&1
verilator --binary --timing -j 2 -Wno-fatal --top-module tb_solver -Mdir "$out/yosys" \
    "$out/solver_yosys.v" $bench > "$out/yosys_build.log" 2>&1
"$out/yosys/Vtb_solver" +vectors="$out/solver_vectors.hex" > "$out/yosys.log"

status=0
for reading in rtl yosys; do
    result=$(grep -E "^BENCH (PASS|FAIL)" "$out/$reading.log" || echo "BENCH FAIL no result")
    echo "$reading: $(grep FIGURE "$out/$reading.log" | tr '\n' ' ')$result"
    case "$result" in
        "BENCH PASS"*) ;;
        *) status=1 ;;
    esac
done
exit $status
