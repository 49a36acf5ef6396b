#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
reports=${SIGNOFF_REPORTS:-$build/signoff}
limit=${TARGETS_TIMEOUT:-1800}
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(cde_lane cde_node_store cde_top)
fi

failed=()

step() {
  local name=$1
  shift
  timeout "$limit" "$@"
  local status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
  fi
  if [ $status -ne 0 ]; then
    failed+=("$name")
  fi
}

netlists=()
databases=()
# the flow variant that holds a level's final database, after its ECO
final_results() {
  local variant
  variant=$(awk -v level="$1" '$1 == level {print $2}' flow/final_variants.txt)
  echo "$build/$1/results/asap7/$1/${variant:-base}"
}

for level in cde_lane cde_node_store cde_top; do
  databases+=(--database "$level=$(final_results "$level")/6_final.odb")
done

for level in "${levels[@]}"; do
  case $level in
    cde_lane|cde_node_store|cde_top) ;;
    *) echo "FAIL $level: not a level of this design"; exit 1 ;;
  esac
  results=$(final_results "$level")
  netlists+=(--netlist "$level=$results/6_final.v")
  echo "== $level layout"
  if [ -f "$results/6_final.odb" ]; then
    step "$level layout" openroad -python -exit -no_splash scripts/targets/layout.py --odb "$results/6_final.odb"
  else
    echo "FAIL $level/layout: $results/6_final.odb does not exist"
    failed+=("$level layout")
  fi
done

echo "== cells"
step "cells" python3 scripts/targets/cells.py "${netlists[@]}"

echo "== ir"
step "ir" python3 scripts/targets/ir.py --reports "$reports" "${databases[@]}" $(printf -- "--level %s " "${levels[@]}")

if [ ${#failed[@]} -gt 0 ]; then
  echo "targets: FAIL in ${failed[*]}"
  exit 1
fi
echo "targets: every item passed"
