#!/bin/sh
# Regenerates the vectors and runs the solver unit bench under Verilator
set -e
cd "$(dirname "$0")/../../.."
out=build/solver/unit
mkdir -p "$out"
python3 tests/unit/solver/gen_vectors.py > "$out/gen.log"
verilator --binary --timing -j 2 -Wno-fatal --top-module tb_solver -Mdir "$out/obj" \
    rtl/orxeq_solver.sv rtl/orxeq_bfp_mac.sv rtl/orxeq_reciprocal.sv rtl/orxeq_solver_multiplier.sv \
    tests/unit/solver/solver_ram.sv tests/unit/solver/tb_solver.sv > "$out/build.log"
"$out/obj/Vtb_solver"
