#!/bin/sh
# Gated banks and qualified buses, on the RTL and on damaged copies. Argument: output folder
cd "$(dirname "$0")/../../.."
out=${1:-build/gating}
rm -rf "$out"
mkdir -p "$out"

design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
checks="tests/unit/gating/checks.sv tests/unit/gating/unit_binds.sv tests/unit/gating/bus_binds.sv"
units="orxeq_clock_gate.sv orxeq_dump.sv orxeq_filter_sum.sv orxeq_residual.sv"
passed=0
failed=0

result() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1 $2"
}

# Copy of the RTL with one sed file applied, which must change it
damage() {
  mkdir -p "$out/$1"
  cp -r rtl "$out/$1/"
  for file in "$out/$1"/rtl/*.sv; do
    sed -i -f "tests/cases/$1.sed" "$file"
  done
  ! diff -rq rtl "$out/$1/rtl" > /dev/null
}

# Whole design under the top-level testbench, +test=workload
workload() {
  rtl=$1 folder=$2
  files=$(for file in $design; do echo "$rtl/${file#rtl/}"; done)
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module orxeq_tb \
    --Mdir "$folder" $files "$rtl"/sim/*.sv tb/orxeq_tb.sv $checks tests/unit/gating/sequencer_binds.sv \
    > "$folder.build.log" 2>&1 &&
  timeout 120 "$folder/Vorxeq_tb" +test=workload +period_ns=0.94118 > "$folder.log" 2>&1
}

# Dump, filter_sum and residual alone on moving buses
buses() {
  rtl=$1 folder=$2
  files=$(for file in $units; do echo "$rtl/$file"; done)
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module bus_tb --Mdir "$folder" $files \
    $checks tests/unit/gating/fs_bus_binds.sv tests/unit/gating/bus_tb.sv > "$folder.build.log" 2>&1 &&
  timeout 60 "$folder/Vbus_tb" > "$folder.log" 2>&1
}

# Every check line of a clean run, which must hold the expected number of checks
clean() {
  log=$1 name=$2 count=$3
  grep -E "^(PASS|FAIL) (gate|bus) " "$log" | sed -E "s/^(PASS|FAIL) ([a-z]+) [a-z_]+\.(dut\.)?/\1 \2 /" > "$log.checks"
  while read -r verdict rest; do
    result "$verdict" "$name $rest"
  done < "$log.checks"
  found=$(wc -l < "$log.checks")
  [ "$found" -eq "$count" ] || result FAIL "$name: $found of $count checks reported"
}

# A damaged copy must fail the named check
caught() {
  log=$1 name=$2 check=$3
  line=$(grep -E "^FAIL (gate|bus) .*\.$check:" "$log" | head -n 1)
  if [ -n "$line" ]; then
    result PASS "$name: $(echo "${line#FAIL }" | sed -E 's/ [a-z_]+\.(dut\.)?/ /')"
  else
    result FAIL "$name: $check did not fail"
  fi
}

workload rtl "$out/workload"
grep -q "^BENCH PASS" "$out/workload.log" && result PASS "workload: BENCH PASS" || result FAIL "workload: no BENCH PASS"
clean "$out/workload.log" workload 41

buses rtl "$out/buses"
clean "$out/buses.log" buses 17

if damage gating_gate_damage; then
  workload "$out/gating_gate_damage/rtl" "$out/gate_damage"
  caught "$out/gate_damage.log" "gate damage, workload" "u_sequencer.lag_check"
else
  result FAIL "gate damage: sed changed nothing"
fi

if damage gating_job_stamp_damage; then
  workload "$out/gating_job_stamp_damage/rtl" "$out/job_stamp_damage"
  caught "$out/job_stamp_damage.log" "job stamp damage, workload" "u_sequencer.job_stamp_check"
else
  result FAIL "job stamp damage: sed changed nothing"
fi

if damage gating_results_damage; then
  workload "$out/gating_results_damage/rtl" "$out/results_damage"
  caught "$out/results_damage.log" "results damage, workload" "u_sequencer.results_check"
else
  result FAIL "results damage: sed changed nothing"
fi

if damage gating_bus_damage; then
  buses "$out/gating_bus_damage/rtl" "$out/bus_damage"
  caught "$out/bus_damage.log" "bus damage, buses" "u_residual.fs_bus_check"
else
  result FAIL "bus damage: sed changed nothing"
fi

echo "gating: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
