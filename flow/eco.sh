#!/usr/bin/env bash
# ECO rounds on the routed database
#
# The stage first trims the root pads on the extracted trees (flow/eco_trim.tcl). Each round then
# checks the routed database in a session that extracts it and writes no database
# (flow/eco_check.tcl). Without a miss the stage ends. With one, a repair session times the
# database on that SPEF and repairs it (flow/eco.tcl). Vt swaps alone keep every wire, and the
# repair session writes 5_route.odb itself; any other change goes to a route session of the whole
# design (flow/eco_route.tcl). The next round checks the result. The stage fails when the last check
# still finds a miss, or when a repair or route step fails.
#
# Usage: flow/eco.sh ORFS-COMMAND RESULTS-FOLDER REPORTS-FOLDER ROUNDS

set -euo pipefail
orfs=$1
results=$2
reports=$3
rounds=$4
flow=$(cd "$(dirname "$0")" && pwd)
logs=${reports/\/reports\//\/logs\/}

# Route of one round
# The changed nets alone are not routed: in ECO mode the router stopped with DRT-1231 in its third
# pass in all four tries of route-12, after about 30 minutes, on pins of nets that kept their wires
# and on other pins once those nets were freed. Every wire is therefore taken off and the whole
# design is routed along its guides, as in the route stage (flow/eco_route.tcl).
route_round() {
  local round=$1 stem=5_4_eco_route_$1
  if ! bash -c "$orfs run RUN_SCRIPT=$flow/eco_route.tcl RUN_LOG_NAME_STEM=$stem"; then
    echo "eco: the route of round $round failed, see $logs/$stem.log" >&2
    exit 1
  fi
}

# Every run starts from the detailed route's database, also where an earlier run of the stage rewrote
# 5_route.odb.
cp "$results/5_3_fillcell.odb" "$results/5_route.odb"
rm -f "$results"/5_4_eco_round*.tcl "$results"/5_4_eco_round*.spef "$results/5_4_eco_repaired.odb"
: > "$reports/5_4_eco.rpt"
export ECO_INPUT=5_3_fillcell.odb

# Root pad trim on the first extraction, which keeps every wire
export ECO_ROUND=0
bash -c "$orfs run RUN_SCRIPT=$flow/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_0"
bash -c "$orfs run RUN_SCRIPT=$flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_4_eco_trim"
export ECO_INPUT=5_route.odb

for round in $(seq 1 "$rounds"); do
  export ECO_ROUND=$round
  bash -c "$orfs run RUN_SCRIPT=$flow/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_$round"
  state=$results/5_4_eco_round$round.tcl
  [[ -f $state ]] || { echo "eco: round $round wrote no figures" >&2; exit 1; }
  misses=$(sed -n 's/^set misses //p' "$state")
  case $misses in
    0) echo "eco: round $round finds no miss"; exit 0 ;;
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
    route_round "$round"
  fi
  export ECO_INPUT=5_route.odb
done
