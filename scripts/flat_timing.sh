#!/usr/bin/env bash
set -euo pipefail
shopt -s inherit_errexit
cd "$(dirname "$0")/.."
root=$PWD

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${FLAT_DIR:-build/h_flat}
threads=${FLAT_THREADS:-2}
parasitics=${FLAT_PARASITICS:-extracted}
corners=${FLAT_CORNERS:-slow fast}
modes=${FLAT_MODES:-func shift}
crossing_paths=${FLAT_CROSSING_PATHS:-200}
session_timeout=${FLAT_TIMEOUT:-5400}
levels="cde_lane cde_node_store cde_top"
action=${1:-run}

die() {
  echo "flat timing: $*" >&2
  exit 1
}

case $action in
  run | test) ;;
  *) die "unknown action $action (run or test)" ;;
esac
for tool in sta openroad make perl timeout; do
  command -v $tool > /dev/null || die "$tool is not on PATH"
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

# the flow's own lists of libraries and rules
flow_settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/cde_top/config.mk" WORK_HOME="$out/orfs" \
  print-PLATFORM_DIR print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-RCX_RULES)
setting() {
  local value
  value=$(sed -n "s/^$1: //p" <<< "$flow_settings")
  [ -n "$value" ] || die "the flow does not give $1"
  echo "$value"
}
platform=$(setting PLATFORM_DIR)
rcx_rules=$(setting RCX_RULES)
sensor=$root/views/droop_thermal_sensor/droop_thermal_sensor
macros=""
for sram in fakeram7_64x256 fakeram7_256x32 fakeram_256x128; do
  macros="$macros $platform/lib/NLDM/$sram.lib"
done

# Liberty per corner, with the SRAMs' only (typical) view at both
liberty_list() {
  local corner=$1 cells suffix
  if [ "$corner" = slow ]; then
    cells=$(setting WC_NLDM_LIB_FILES)
    suffix=SS
  else
    cells=$(setting BC_NLDM_LIB_FILES)
    suffix=FF
  fi
  echo $cells $macros ${sensor}_$suffix.lib
}

# The kit's clock gates make their GCLK fall arc conditional on ENA or SE.
# With scan_en held at 1 in shift mode that condition is true, and the timer
# then drops the unconditional rise arc, so no rising clock edge passes a gate
# (axi_clk then starts at the gate with no latency). The copies below drop
# the condition.
mend_liberty() {
  local corner=$1 folder=$out/liberty/$1 file copy list=""
  mkdir -p "$folder"
  for file in $(liberty_list "$corner"); do
    [ -f "$file" ] || die "missing Liberty $file"
    if zgrep -q "cell (ICG" "$file"; then
      copy=$folder/$(basename "${file%.gz}")
      zcat -f "$file" | perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' > "$copy"
      list="$list $copy"
    else
      list="$list $file"
    fi
  done
  echo $list
}
liberty_slow=$(mend_liberty slow)
liberty_fast=$(mend_liberty fast)

# netlist and parasitics of each level
inputs=$out/inputs
mkdir -p "$inputs"
: > "$out/sources.txt"
for level in $levels; do
  variable=FLAT_ODB_$level
  variant=$(awk -v level="$level" '$1 == level {print $2}' flow/final_variants.txt)
  odb=${!variable:-build/$level/results/asap7/$level/${variant:-base}/6_final.odb}
  [ -f "$odb" ] || die "missing database $odb of $level"
  variable=FLAT_PARASITICS_$level
  level_parasitics=${!variable:-$parasitics}
  case $level_parasitics in
    extracted | placement) ;;
    *) die "parasitics of $level must be extracted or placement, not $level_parasitics" ;;
  esac
  flow_spef=$(dirname "$odb")/6_final.spef
  if [ "$level_parasitics" = extracted ] && [ "$(basename "$odb")" = 6_final.odb ] \
    && [ -f "$flow_spef" ] && [ ! "$flow_spef" -ot "$odb" ]; then
    spef_source="$flow_spef (the flow's extraction)"
  else
    flow_spef=""
    spef_source="$level_parasitics from $odb"
  fi
  stamp="$(realpath "$odb") $(stat -c %Y "$odb") $level_parasitics $flow_spef"
  if [ "$(cat "$inputs/$level.source" 2> /dev/null)" != "$stamp" ]; then
    rm -f "$inputs/$level.v" "$inputs/$level.spef" "$inputs/$level.source"
    echo "flat timing: writing the netlist and parasitics of $level from $odb"
    if [ -n "$flow_spef" ]; then
      ln -s "$(realpath "$flow_spef")" "$inputs/$level.spef"
      export_parasitics=none
    else
      export_parasitics=$level_parasitics
    fi
    FLAT_ODB=$odb FLAT_NETLIST=$inputs/$level.v FLAT_SPEF=$inputs/$level.spef \
      FLAT_PARASITICS=$export_parasitics FLAT_RCX_RULES=$rcx_rules \
      FLAT_LIBERTY="$liberty_slow" PLATFORM_DIR=$platform \
      timeout "$session_timeout" openroad -exit -no_splash -threads "$threads" \
      flow/scripts/flat_export.tcl > "$inputs/$level.log" 2>&1 \
      || die "export of $level failed (see $inputs/$level.log)"
    [ -s "$inputs/$level.v" ] && [ -s "$inputs/$level.spef" ] \
      || die "export of $level wrote no netlist or parasitics (see $inputs/$level.log)"
    echo "$stamp" > "$inputs/$level.source"
  fi
  printf "%-15s %s, parasitics %s\n" "$level" "$odb" "$spef_source" >> "$out/sources.txt"
done

# one session of sta for each mode and corner
session() {
  local mode=$1 corner=$2 reports=$3 case_file=${4:-} liberty=liberty_$2
  rm -rf "$reports"
  mkdir -p "$reports"
  SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_INPUTS=$inputs FLAT_REPORTS=$reports \
    FLAT_LIBERTY="${!liberty}" FLAT_SDC=$root/flow/sdc/cde_top.sdc \
    FLAT_THREADS=$threads FLAT_CROSSING_PATHS=$crossing_paths FLAT_CASE=$case_file \
    timeout "$session_timeout" sta -no_splash -exit flow/scripts/flat_timing.tcl \
    > "$reports/sta.log" 2>&1
}

if [ "$action" = test ]; then
  # every bad input must make the session fail, for the reason it names
  status=0
  for folder in tests/cases/flat_timing_*/; do
    name=$(basename "$folder")
    reports=$out/test/$name
    expected=$(head -n 1 "$folder/expect.txt")
    if session func slow "$reports" "$root/$folder/case.tcl"; then
      echo "$name: FAILED, the session passed"
      status=1
    elif grep -Eq "$expected" "$reports/verdict.txt" 2> /dev/null; then
      echo "$name: passed, failed as expected: $(grep -Em1 "$expected" "$reports/verdict.txt")"
    else
      echo "$name: FAILED, no line matches '$expected' (see $reports/sta.log)"
      status=1
    fi
  done
  exit $status
fi

status=0
for corner in $corners; do
  for mode in $modes; do
    reports=$out/${mode}_$corner
    echo "flat timing: $mode mode at the $corner corner"
    started=$SECONDS
    session "$mode" "$corner" "$reports" || status=1
    grep -q "^PASS" "$reports/verdict.txt" 2> /dev/null || status=1
    echo "$((SECONDS - started)) s" > "$reports/runtime.txt"
  done
done

# summary
summary=$out/summary.txt
{
  echo "Flat timing of cde_top with its partitions' netlists"
  echo
  cat "$out/sources.txt"
  echo
  printf "%-6s %-6s %10s %12s %10s %12s %7s  %s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" runtime verdict
  for corner in $corners; do
    for mode in $modes; do
      reports=$out/${mode}_$corner
      verdict=$(tail -n 1 "$reports/verdict.txt" 2> /dev/null | cut -d' ' -f1)
      if [ -f "$reports/slack.txt" ]; then
        read -r _ _ _ setup_wns _ setup_tns _ hold_wns _ hold_tns < "$reports/slack.txt"
      else
        setup_wns=- setup_tns=- hold_wns=- hold_tns=-
      fi
      printf "%-6s %-6s %10s %12s %10s %12s %7s  %s\n" "$mode" "$corner" "$setup_wns" "$setup_tns" \
        "$hold_wns" "$hold_tns" "$(cat "$reports/runtime.txt")" "${verdict:-FAIL (no verdict, see $reports/sta.log)}"
      grep "^fail:" "$reports/verdict.txt" 2> /dev/null | sed 's/^/    /' || true
    done
  done
  for corner in $corners; do
    for mode in $modes; do
      if [ -f "$out/${mode}_$corner/skew.txt" ]; then
        echo
        echo "Paths across partition boundaries, $mode mode, $corner corner (ps)"
        cat "$out/${mode}_$corner/skew.txt"
      fi
    done
  done
} > "$summary"
cat "$summary"
exit $status
