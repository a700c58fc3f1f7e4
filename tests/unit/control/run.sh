#!/bin/sh
# Builds and runs the sequencer unit bench with Verilator from the project root.
set -e
out=build/control/unit
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module sequencer_tb \
  --Mdir "$out" rtl/orxeq_sequencer.sv tests/unit/control/sequencer_tb.sv > "$out/build.log" 2>&1
"$out/Vsequencer_tb"
