#!/bin/sh
# Sequencer cases at the block's ports with Verilator. Argument: output folder. SEQUENCER_RTL replaces
# rtl/orxeq_sequencer.sv.
cd "$(dirname "$0")/../../.."
out=${1:-build/sequencer}
sequencer=${SEQUENCER_RTL:-rtl/orxeq_sequencer.sv}
rm -rf "$out/cases" "$out/top"
mkdir -p "$out" || exit 1
logs="$out/cases.stamp.log $out/cases.reset.log $out/top.weak_capture.log"
rm -f $logs "$out/results.txt"

if [ ! -f "$sequencer" ]; then
  echo "BENCH FAIL no sequencer RTL at $sequencer"
  exit 1
fi
design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if [ -z "$design" ]; then
  echo "BENCH FAIL design.json lists no RTL"
  exit 1
fi
files=$(for file in $design; do
  if [ "$file" = rtl/orxeq_sequencer.sv ]; then echo "$sequencer"; else echo "$file"; fi
done)
echo "sequencer: $sequencer"

build() {
  top=$1 folder=$2
  shift 2
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module "$top" \
    --Mdir "$folder" $files rtl/sim/*.sv "$@" > "$folder.build.log" 2>&1
}

# Simulation with its own time limit; a run that ends without a verdict line gets one
simulate() {
  log=$1
  shift
  start=$(date +%s)
  timeout 600 "$@" > "$log" 2>&1
  code=$?
  grep -q "^BENCH \(PASS\|FAIL\)" "$log" || echo "BENCH FAIL no verdict, exit status $code" >> "$log"
  echo "$(basename "$log" .log): $(grep "^BENCH" "$log" | tail -n 1), $(($(date +%s) - start)) s"
}

# Stamps and resets at the ports of orxeq
if build sequencer_cases_tb "$out/cases" tests/unit/sequencer_cases/sequencer_cases_tb.sv; then
  simulate "$out/cases.stamp.log" "$out/cases/Vsequencer_cases_tb" +test=stamp
  simulate "$out/cases.reset.log" "$out/cases/Vsequencer_cases_tb" +test=reset
else
  echo "BENCH FAIL build, see $out/cases.build.log" | tee "$out/cases.stamp.log" > "$out/cases.reset.log"
fi

# The weak capture in the top-level testbench, which checks every register and output pair against the vectors
if build orxeq_tb "$out/top" tb/orxeq_tb.sv; then
  simulate "$out/top.weak_capture.log" "$out/top/Vorxeq_tb" +test=weak_capture +cases=weak_capture +seed=1 \
    +errors_shown=5000
else
  echo "BENCH FAIL build, see $out/top.build.log" > "$out/top.weak_capture.log"
fi

python3 - "$out/top.weak_capture.log" tests/cases/weak_capture/expect_regs.hex >> "$out/top.weak_capture.log" <<'EOF'
import re
import sys

log = open(sys.argv[1]).read()
lines = [line.strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith("//")]
delay, result = int(lines[0], 16), int(lines[2], 16)
found = re.search(r"DELAY \(040\) reads ([0-9a-f]+)", log)
if found:
    delay = int(found.group(1), 16)
found = re.search(r"RESULT reads ([0-9a-f]+)", log)
if found:
    result = int(found.group(1), 16)
found = re.search(r"(\d+) of 1024 output pairs differ", log)
pairs = found.group(1) if found else "0"
signed = (delay & 0x3FFFFFF) - ((delay & 0x2000000) << 1)
verdict = "PASS" if re.search(r"^BENCH PASS", log, re.M) else "FAIL"
print("CASE weak_capture %s DELAY %.4f samples (%08x), RESULT %08x with %d refinements and %d lag moves, %s output "
      "pairs differ" % (verdict, signed / 65536.0, delay, result, (result >> 4) & 3, (result >> 6) & 3, pairs))
EOF

# Every case line, and a verdict for each of the three cases
status=0
resets="reset_at_finish_on_lite reset_at_finish_off_lite reset_after_finish_on_lite reset_after_finish_off_lite"
resets="$resets overrun_reset_on_lite overrun_reset_off_lite"
for group in "stamp:cases.stamp:stamp_trigger stamp_command" "reset:cases.reset:$resets" \
    "weak_capture:top.weak_capture:weak_capture"; do
  title=${group%%:*}
  rest=${group#*:}
  log="$out/${rest%%:*}.log"
  failed=""
  for name in ${rest#*:}; do
    line=$(grep "^CASE $name " "$log" | tail -n 1)
    [ -n "$line" ] || line="CASE $name FAIL no result"
    echo "$line" | tee -a "$out/results.txt"
    case "$line" in
      "CASE $name PASS"*) ;;
      *) failed="$failed $name" ;;
    esac
  done
  verdict=$(grep "^BENCH" "$log" | tail -n 1)
  [ "$verdict" = "BENCH PASS" ] || failed="$failed ($verdict)"
  if [ -z "$failed" ]; then
    echo "case $title: PASS" | tee -a "$out/results.txt"
  else
    echo "case $title: FAIL$failed" | tee -a "$out/results.txt"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
