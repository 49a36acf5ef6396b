#!/usr/bin/env bash
set -euo pipefail
shopt -s inherit_errexit
cd "$(dirname "$0")/.."
root=$PWD

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${ARRIVALS_DIR:-build/clock_arrivals}
levels=${ARRIVALS_LEVELS:-build/signoff}
partitions=${ARRIVALS_PARTITIONS:-flat}
corners=${ARRIVALS_CORNERS:-SS FF}
threads=${ARRIVALS_THREADS:-2}
session_timeout=${ARRIVALS_TIMEOUT:-3600}

die() {
  echo "clock arrivals: $*" >&2
  exit 1
}

case $partitions in
  flat | views) ;;
  *) die "partitions must be flat or views, not $partitions" ;;
esac
for tool in sta make timeout; do
  command -v $tool > /dev/null || die "$tool is not on PATH"
done
[ -d "$levels" ] || die "no sign-off layouts in $levels"
levels=$(cd "$levels" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Liberty of the kit, the SRAMs and the sensor, or a list given whole, and
# the partitions' views when they stand in for the netlists
kit_settings=""
if [ -z "${ARRIVALS_LIBERTY_SS:-}" ] || [ -z "${ARRIVALS_LIBERTY_FF:-}" ]; then
  kit_settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/cde_top/config.mk" WORK_HOME="$out/orfs" \
    print-PLATFORM_DIR print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES) \
    || die "the flow does not give its Liberty lists"
fi
setting() {
  local value
  value=$(sed -n "s/^$1: //p" <<< "$kit_settings")
  [ -n "$value" ] || die "the flow does not give $1"
  echo "$value"
}

liberty_list() {
  local corner=$1 variable=ARRIVALS_LIBERTY_$1 cells=WC_NLDM_LIB_FILES role=slow level variant platform
  local list=${!variable:-}
  [ "$corner" = SS ] || cells=BC_NLDM_LIB_FILES role=fast
  if [ -z "$list" ]; then
    platform=$(setting PLATFORM_DIR)
    list=$(setting $cells)
    for sram in fakeram7_64x256 fakeram7_256x32 fakeram_256x128; do
      list="$list $platform/lib/NLDM/$sram.lib"
    done
    list="$list $root/views/droop_thermal_sensor/droop_thermal_sensor_$corner.lib"
  fi
  if [ "$partitions" = views ]; then
    for level in cde_lane cde_node_store; do
      variant=$(awk -v level="$level" '$1 == level {print $2}' flow/final_variants.txt)
      list="$list ${ARRIVALS_VIEWS:-$root/build/$level/results/asap7/$level/${variant:-base}}/${level}_$role.lib"
    done
  fi
  echo $list
}

status=0
for corner in $corners; do
  case $corner in
    SS | FF) ;;
    *) die "corner $corner is neither SS nor FF" ;;
  esac
  liberty=$(liberty_list "$corner")
  reports=$out/$corner
  rm -rf "$reports"
  mkdir -p "$reports"
  echo "clock arrivals: func mode at $corner, partitions $partitions"
  if ARRIVALS_CORNER=$corner ARRIVALS_LEVELS=$levels ARRIVALS_REPORTS=$reports \
    ARRIVALS_PARTITIONS=$partitions ARRIVALS_LIBERTY="$liberty" \
    ARRIVALS_SDC=$root/flow/sdc/cde_top.sdc ARRIVALS_THREADS=$threads \
    timeout "$session_timeout" sta -no_splash -exit flow/scripts/clock_arrivals.tcl \
    > "$reports/sta.log" 2>&1 && grep -q "^done" "$reports/verdict.txt" 2> /dev/null; then
    cat "$reports/clock_arrivals.txt"
  else
    grep -h "^FAIL" "$reports/verdict.txt" 2> /dev/null \
      || echo "FAIL: the session ended without a verdict (see $reports/sta.log)"
    status=1
  fi
  echo
done
exit $status
