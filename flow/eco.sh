#!/usr/bin/env bash
# ECO rounds on the routed database
#
# Each round checks the routed database in a session that extracts it and writes no database
# (flow/eco_check.tcl). Without a miss the stage ends. With one, a repair session times the
# database on that SPEF and repairs it (flow/eco.tcl). Vt swaps alone keep every wire, and the
# repair session writes 5_route.odb itself; any other change goes to a route session
# (flow/eco_route.tcl). The next round checks the result. The stage fails when the last check
# still finds a miss, or when a repair or route step fails.
#
# After the last check without a miss, Vt recovery swaps cells with setup slack to spare to a higher
# Vt (flow/eco_vt.tcl) and writes 5_route.odb, and one more check extracts it and holds it to the
# floors of that step. A result below them puts back the database from before the swaps and fails
# the stage.
#
# Usage: flow/eco.sh ORFS-COMMAND RESULTS-FOLDER REPORTS-FOLDER ROUNDS

set -euo pipefail
orfs=$1
results=$2
reports=$3
rounds=$4
flow=$(cd "$(dirname "$0")" && pwd)

# Every run starts from the detailed route's database, also where an earlier run of the stage rewrote
# 5_route.odb.
cp "$results/5_3_fillcell.odb" "$results/5_route.odb"
rm -f "$results"/5_4_eco_round*.tcl "$results"/5_4_eco_round*.spef "$results/5_4_eco_repaired.odb" \
  "$results"/5_4_eco_vt*
: > "$reports/5_4_eco.rpt"
export ECO_INPUT=5_3_fillcell.odb
for round in $(seq 1 "$rounds"); do
  export ECO_ROUND=$round
  bash -c "$orfs run RUN_SCRIPT=$flow/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_$round"
  state=$results/5_4_eco_round$round.tcl
  [[ -f $state ]] || { echo "eco: round $round wrote no figures" >&2; exit 1; }
  misses=$(sed -n 's/^set misses //p' "$state")
  case $misses in
    0) echo "eco: round $round finds no miss"; break ;;
    1) ;;
    *) echo "eco: round $round: unreadable figures in $state" >&2; exit 1 ;;
  esac
  if (( round == rounds )); then
    echo "eco: misses remain after $((rounds - 1)) repairs, see $reports/5_4_eco.rpt" >&2
    exit 1
  fi
  rm -f "$results/5_4_eco_repaired.odb"
  bash -c "$orfs run RUN_SCRIPT=$flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair_$round"
  if [[ -e $results/5_4_eco_repaired.odb ]]; then
    bash -c "$orfs run RUN_SCRIPT=$flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$round"
  fi
  export ECO_INPUT=5_route.odb
done

# Vt recovery
# Any failure from here on puts back the checked database, so that the final stage never streams
# swaps that no check has seen.
cp "$results/5_route.odb" "$results/5_4_eco_vt_input.odb"
restore() {
  cp "$results/5_4_eco_vt_input.odb" "$results/5_route.odb"
  echo "eco: $1, the database from before Vt recovery is back" >&2
  exit 1
}
bash -c "$orfs run RUN_SCRIPT=$flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt" || restore "Vt recovery failed"
export ECO_INPUT=5_route.odb ECO_ROUND=$((round + 1)) ECO_VT_FLOORS=$results/5_4_eco_vt.tcl
bash -c "$orfs run RUN_SCRIPT=$flow/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_$ECO_ROUND" ||
  restore "the check after Vt recovery failed"
state=$results/5_4_eco_round$ECO_ROUND.tcl
kept=$(sed -n 's/^set vt_kept //p' "$state" 2>/dev/null || true)
case $kept in
  1) ;;
  0) restore "the check after Vt recovery finds it below its floors" ;;
  *) restore "no reading of the Vt floors in $state" ;;
esac
bash -c "$orfs run RUN_SCRIPT=$flow/eco_vt_power.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_power"
echo "eco: Vt recovery kept, see $reports/5_4_eco.rpt"
