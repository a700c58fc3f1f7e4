#!/bin/sh
# Sequencer unit bench at three and four lanes, on job vectors from the model. Argument: output folder. SEQUENCER_RTL
# replaces rtl/orxeq_sequencer.sv, for a damaged copy.
set -e
cd "$(dirname "$0")/../../.."
out=${1:-build/control/unit}
sequencer=${SEQUENCER_RTL:-rtl/orxeq_sequencer.sv}
mkdir -p "$out"
python3 tests/unit/control/gen_vectors.py "$out/vectors.txt" > "$out/gen.log"

status=0
for lanes in 3 4; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module sequencer_tb -GLANES=$lanes \
    --Mdir "$out/lanes$lanes" "$sequencer" rtl/orxeq_clock_gate.sv tests/unit/control/sequencer_tb.sv \
    > "$out/lanes$lanes.build.log" 2>&1
  "$out/lanes$lanes/Vsequencer_tb" +vectors="$out/vectors.txt" > "$out/lanes$lanes.log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$out/lanes$lanes.log" | tail -n 1)
  echo "LANES=$lanes: $(grep -E "^(budget|longest)" "$out/lanes$lanes.log" | tr '\n' ' ')${result:-BENCH FAIL no result}"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
