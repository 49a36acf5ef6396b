#!/usr/bin/env bash
set -euo pipefail
shopt -s inherit_errexit
cd "$(dirname "$0")/.."
root=$PWD

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${SENSOR_DIR:-build/sensor_slack}
levels=${SENSOR_LEVELS:-build/signoff}
threads=${SENSOR_THREADS:-2}
session_timeout=${SENSOR_TIMEOUT:-1800}

die() {
  echo "sensor slack: $*" >&2
  exit 1
}

for tool in sta make timeout; do
  command -v $tool > /dev/null || die "$tool is not on PATH"
done
[ -d "$levels" ] || die "no sign-off layouts in $levels"
levels=$(cd "$levels" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

kit_settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/cde_top/config.mk" WORK_HOME="$out/orfs" \
  print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES) \
  || die "the flow does not give its Liberty lists"
setting() {
  local value
  value=$(sed -n "s/^$1: //p" <<< "$kit_settings")
  [ -n "$value" ] || die "the flow does not give $1"
  echo "$value"
}

liberty_list() {
  local corner=$1 cells=WC_NLDM_LIB_FILES role=slow level variant list
  [ "$corner" = SS ] || cells=BC_NLDM_LIB_FILES role=fast
  list="$(setting $cells) $root/views/droop_thermal_sensor/droop_thermal_sensor_$corner.lib"
  for level in cde_lane cde_node_store; do
    variant=$(awk -v level="$level" '$1 == level {print $2}' flow/final_variants.txt)
    list="$list $root/build/$level/results/asap7/$level/${variant:-base}/${level}_$role.lib"
  done
  echo $list
}

# one corner and mode a session
status=0
summary=$out/sensor_slack.txt
: > "$summary"
for mode in func shift; do
  for corner in SS FF; do
    reports=$out/$mode/$corner
    rm -rf "$reports"
    mkdir -p "$reports"
    if SENSOR_MODE=$mode SENSOR_CORNER=$corner SENSOR_LEVELS=$levels SENSOR_REPORTS=$reports \
      SENSOR_LIBERTY="$(liberty_list "$corner")" SENSOR_SDC=$root/flow/sdc/cde_top.sdc \
      SENSOR_THREADS=$threads timeout "$session_timeout" sta -no_splash -exit scripts/sensor_slack.tcl \
      > "$reports/sta.log" 2>&1 && [ "$(tail -n 1 "$reports/verdict.txt" 2> /dev/null)" = READ ]; then
      if [ -s "$summary" ]; then
        tail -n +2 "$reports/sensor_slack.txt" >> "$summary"
      else
        cat "$reports/sensor_slack.txt" >> "$summary"
      fi
    else
      grep -h "^FAIL:" "$reports/verdict.txt" 2> /dev/null \
        || echo "FAIL: the $mode session at $corner ended without a verdict (see $reports/sta.log)"
      status=1
    fi
  done
done
cat "$summary"
[ $status -eq 0 ] || echo "sensor slack: not every session was read" >&2
exit $status
