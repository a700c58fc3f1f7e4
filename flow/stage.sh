#!/usr/bin/env bash
# Flow stages that run again only when the content of their inputs changes

set -euo pipefail

work=$1
action=$2
root=$(cd "$(dirname "$0")/.." && pwd)
stamps=$work/stamps
results=$work/results/asap7/orxeq/base
logs=$work/logs/asap7/orxeq/base

# Stages
# Inputs are the files that a stage reads besides the results of the stage before, which its stamp
# covers. Contents are results of earlier stages whose content counts as well. Results are the files
# that ORFS's make compares by date, all of which must exist.
order="synth floorplan place-gp place cts grt route eco final"
declare -A previous optional inputs contents outputs
sdc="constraints/orxeq_func.sdc /opt/signoff/sdc.tcl"

previous[synth]=""
inputs[synth]="flow/config.mk flow/synth.mk rtl/*.sv flow/synth/* $sdc"
outputs[synth]="clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc"

previous[floorplan]="synth"
inputs[floorplan]="flow/floorplan.mk flow/plan.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl"
outputs[floorplan]="2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb
  2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc"

previous[place-gp]="floorplan"
inputs[place-gp]="flow/place.mk flow/scan_stitch.tcl"
outputs[place-gp]="3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb"

previous[place]="place-gp"
inputs[place]="flow/place.mk flow/gate_placement.tcl flow/repair_placed.tcl"
outputs[place]="3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc"

previous[cts]="place"
inputs[cts]="flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_en_free.tcl flow/crossing_margin.tcl $sdc"
outputs[cts]="4_1_cts.odb 4_cts.odb 4_cts.sdc"

previous[grt]="cts"
inputs[grt]="flow/route.mk"
outputs[grt]="5_1_grt.odb 5_1_grt.sdc"

previous[route]="grt"
inputs[route]="flow/route.mk"
outputs[route]="5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc"

# The ECO stage rewrites 5_route.odb, which stays with the route stage's results.
previous[eco]="route"
inputs[eco]="flow/route.mk flow/eco.sh flow/eco_check.tcl flow/eco_trim.tcl flow/eco.tcl flow/eco_figures.tcl
  flow/eco_route.tcl flow/scan_en_free.tcl flow/crossing_margin.tcl flow/scan_mode_free.tcl $sdc"
outputs[eco]="5_4_eco_round1.tcl 5_4_eco_check_1.log"

# The final stage also counts the ECO stage's stamp where there is one, but does not wait for it,
# because the ECO stage fails by design while violations remain. Its rounds before a failure rewrite
# 5_route.odb without a stamp, so the content of that database counts too.
previous[final]="route"
optional[final]="eco"
inputs[final]="flow/route.mk"
contents[final]="5_route.odb"
outputs[final]="6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_report.log 6_final.odb 6_final.def 6_final.v
  6_1_merged.gds 6_final.gds"

fail() {
  echo "stage: $*" >&2
  exit 2
}

output_path() {
  case $1 in
    *.log) echo "$logs/$1" ;;
    *) echo "$results/$1" ;;
  esac
}

# Content hash of a stage's inputs
# STAGE_SETTINGS carries what the Makefile passes to ORFS on its command line (the cells left out).
# A stamp of an earlier stage holds the time it was written, so a stage that ran again, even on the
# same inputs, makes every later stage run again too.
stage_hash() {
  local stage=$1 file earlier
  cd "$root"
  {
    for file in ${inputs[$stage]}; do
      [[ -f $file ]] || fail "$stage reads $file, which is missing"
      sha256sum "$file"
    done
    for file in ${contents[$stage]-}; do
      if [[ -f $(output_path "$file") ]]; then
        echo "$file $(sha256sum < "$(output_path "$file")" | cut -d ' ' -f 1)"
      fi
    done
    for earlier in ${previous[$stage]} ${optional[$stage]-}; do
      echo "after $earlier"
      cat "$stamps/$earlier" 2>/dev/null || echo "no stamp"
    done
    echo "settings ${STAGE_SETTINGS?is not set, so the stamps cannot be compared}"
  } | sha256sum | cut -d ' ' -f 1
}

# Why a stage must run, or nothing when it is current
stale_reason() {
  local stage=$1 hash=$2 output
  if [[ ! -f $stamps/$stage ]]; then
    echo "no stamp"
  elif [[ $(head -n 1 "$stamps/$stage") != "$hash" ]]; then
    echo "inputs changed"
  else
    for output in ${outputs[$stage]}; do
      if [[ ! -e $(output_path "$output") ]]; then
        echo "$output missing"
        return
      fi
    done
  fi
}

# State of every stage
if [[ $action == status ]]; then
  declare -A waiting
  for stage in $order; do
    hash=$(stage_hash "$stage")
    reason=$(stale_reason "$stage" "$hash")
    for earlier in ${previous[$stage]}; do
      if [[ -z $reason && -n ${waiting[$earlier]} ]]; then
        reason="after $earlier"
      fi
    done
    waiting[$stage]=$reason
    printf '%-10s %s\n' "$stage" "${reason:-current}"
  done
  exit 0
fi

# Adopted stages
# The caller vouches that the results were made from the checkout as it is.
if [[ $action == adopt ]]; then
  mkdir -p "$stamps"
  for stage in "${@:3}"; do
    [[ -n ${outputs[$stage]-} ]] || fail "unknown stage $stage"
    for output in ${outputs[$stage]}; do
      [[ -e $(output_path "$output") ]] || fail "$stage: $output missing"
    done
    hash=$(stage_hash "$stage")
    printf '%s\nadopted %s\n' "$hash" "$(date -u +%Y-%m-%dT%H:%M:%S.%NZ)" > "$stamps/$stage"
    echo "stage $stage: adopted"
  done
  exit 0
fi

# One stage and its ORFS command
stage=$action
command=${3:?"stage $stage: no command"}
[[ -n ${outputs[$stage]-} ]] || fail "unknown stage $stage"
mkdir -p "$stamps"
hash=$(stage_hash "$stage")
reason=$(stale_reason "$stage" "$hash")

# Current stage
# Its results get one new date, later than every file of a fresh checkout, so ORFS's date rules
# find them up to date. Stages run in order, so each stage's date is later than the one before.
if [[ -z $reason ]]; then
  now=$(date +%s.%N)
  for output in ${outputs[$stage]}; do
    touch -d "@$now" "$(output_path "$output")"
  done
  echo "stage $stage: inputs unchanged, results kept"
  exit 0
fi

# Stale stage
# Its results are dated back to 1970, so that ORFS's make redoes them even where the changed input
# is none of its prerequisites (the settings files in flow/ are none). The stamp goes first, so that a failed or
# interrupted run leaves none.
echo "stage $stage: $reason, running"
rm -f "$stamps/$stage"
for output in ${outputs[$stage]}; do
  path=$(output_path "$output")
  if [[ -e $path ]]; then
    touch -d @0 "$path"
  fi
done
bash -c "$command"
printf '%s\nwritten %s\n' "$hash" "$(date -u +%Y-%m-%dT%H:%M:%S.%NZ)" > "$stamps/$stage"
