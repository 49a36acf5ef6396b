#!/usr/bin/env bash
set -euo pipefail
shopt -s inherit_errexit
cd "$(dirname "$0")/.."
root=$PWD

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${BUDGETS_DIR:-build/lane_budgets}
levels=${BUDGETS_LEVELS:-build/signoff}
lane_sdc=${BUDGETS_LANE_SDC:-flow/sdc/cde_lane.sdc}
threads=${BUDGETS_THREADS:-2}
session_timeout=${BUDGETS_TIMEOUT:-3600}

die() {
  echo "lane budgets: $*" >&2
  exit 1
}

for tool in sta make timeout; do
  command -v $tool > /dev/null || die "$tool is not on PATH"
done
[ -d "$levels" ] || die "no sign-off layouts in $levels"
levels=$(cd "$levels" && pwd)
lane_sdc=$(realpath -m "$lane_sdc")
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Liberty of the kit and the sensor, or a list given whole, and the partitions' views
kit_settings=""
if [ -z "${BUDGETS_LIBERTY_SS:-}" ] || [ -z "${BUDGETS_LIBERTY_FF:-}" ]; then
  kit_settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/cde_top/config.mk" WORK_HOME="$out/orfs" \
    print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES) \
    || die "the flow does not give its Liberty lists"
fi
setting() {
  local value
  value=$(sed -n "s/^$1: //p" <<< "$kit_settings")
  [ -n "$value" ] || die "the flow does not give $1"
  echo "$value"
}

liberty_list() {
  local corner=$1 variable=BUDGETS_LIBERTY_$1 cells=WC_NLDM_LIB_FILES role=slow level variant
  local list=${!variable:-}
  [ "$corner" = SS ] || cells=BC_NLDM_LIB_FILES role=fast
  if [ -z "$list" ]; then
    list="$(setting $cells) $root/views/droop_thermal_sensor/droop_thermal_sensor_$corner.lib"
  fi
  for level in cde_lane cde_node_store; do
    variant=$(awk -v level="$level" '$1 == level {print $2}' flow/final_variants.txt)
    list="$list ${BUDGETS_VIEWS:-$root/build/$level/results/asap7/$level/${variant:-base}}/${level}_$role.lib"
  done
  echo $list
}

# setup at the slow corner, hold at the fast one
status=0
for corner in SS FF; do
  liberty=$(liberty_list "$corner")
  reports=$out/$corner
  rm -rf "$reports"
  mkdir -p "$reports"
  echo "lane budgets: func mode at $corner"
  if BUDGETS_CORNER=$corner BUDGETS_LEVELS=$levels BUDGETS_REPORTS=$reports \
    BUDGETS_LIBERTY="$liberty" BUDGETS_SDC=$root/flow/sdc/cde_top.sdc BUDGETS_LANE_SDC=$lane_sdc \
    BUDGETS_THREADS=$threads timeout "$session_timeout" sta -no_splash -exit scripts/lane_budgets.tcl \
    > "$reports/sta.log" 2>&1 && [ "$(tail -n 1 "$reports/verdict.txt" 2> /dev/null)" = PASS ]; then
    cat "$reports/lane_budgets.txt"
  else
    [ -f "$reports/lane_budgets.txt" ] && cat "$reports/lane_budgets.txt"
    grep -h "^FAIL:" "$reports/verdict.txt" 2> /dev/null \
      || echo "FAIL: the session ended without a verdict (see $reports/sta.log)"
    status=1
  fi
  echo
done
exit $status
