#!/bin/bash
# Four-state Icarus run of orxeq from an uninitialized start

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${XCHECK_WORK:-$project/build/xcheck}")
damage=${DAMAGE:+$(realpath "$DAMAGE")}

rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp "$project"/rtl/*.sv "$work/rtl/"
cd "$work/rtl" || exit 2

# Icarus 13 workarounds
# Icarus 13 rejects a few constructs of the RTL, so the copy gets equivalent forms: constant arrays become
# initialized variables, whole unpacked arrays are copied element by element, a part-select after a variable
# index becomes a size cast, an enum conditional gets its cast, and a struct member of an array element is
# read through a temporary.
perl -pi -e "s/^(\s*)localparam (\w+(?: \[[^\]]+\])?) (\w+) (\[[^\]]+\]) = '\{/\$1\$2 \$3 \$4 = '{/" \
  orxeq_farrow.sv orxeq_frontend.sv orxeq_quarter_wave.sv
perl -pi -e 's/^(\s*)next = rows;/$1for (int copy = 0; copy < ROWS; copy++) next[copy] = rows[copy];/;
  s/^(\s*)rows = next;/$1for (int copy = 0; copy < ROWS; copy++) rows[copy] = next[copy];/' orxeq_lane.sv
perl -pi -e 's/level_in\[([^\]]+)\]\[(\d+):0\]/($2 + 1) . "\x27(level_in[$1])"/ge' orxeq_farrow.sv orxeq_frontend.sv
perl -pi -e 's/= pass \? D_BUF : D_MAG;/= dest_t\x27(pass ? D_BUF : D_MAG);/;
  s/^(\s*)tag_t(\s+)flight \[10\];/$&\n$1tag_t$2flight_entry;/;
  s/^(\s*)pending\[k\] = flight\[k\]\.valid/$1flight_entry = flight[k];\n$1pending[k] = flight[k].valid/;
  s/flight\[k\]\.(valid|last|addr|dest)/flight_entry.$1/g' orxeq_solver.sv

# Damage
if [ -n "$damage" ]; then
  before=$(cat ./*.sv | md5sum)
  sed -i -f "$damage" ./*.sv
  if [ "$(cat ./*.sv | md5sum)" = "$before" ]; then
    echo "XCHECK FAIL $damage changed nothing"
    exit 2
  fi
fi

cd "$work" || exit 2
if ! timeout 300 iverilog -g2012 -s orxeq_xcheck_tb -o xcheck.vvp rtl/*.sv "$project"/rtl/sim/*.sv \
    "$project/tb/orxeq_xcheck_tb.sv" > compile.log 2>&1; then
  grep -v "constant selects in always_" compile.log | head -n 40
  echo "XCHECK FAIL compile"
  exit 2
fi

# A failed check exits with 1 and a run that could not be made with 2, so the damaged run can tell them apart.
timeout 600 vvp -n xcheck.vvp > simulation.log 2>&1
status=$?
cat simulation.log
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL vvp exit $status"
  exit 2
fi
if grep -q "^XCHECK FAIL" simulation.log; then
  exit 1
fi
if ! grep -q "^XCHECK PASS$" simulation.log; then
  echo "XCHECK FAIL no PASS line"
  exit 2
fi
