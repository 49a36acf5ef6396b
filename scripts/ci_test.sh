#!/usr/bin/env bash
# the project's test command: model, sign-off of the sources at every level,
# the lane through global placement, early sign-off and the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
status=0
passed=0
failed=0

note() {
  echo "== $*"
}

run() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    note "$name: passed"
    passed=$((passed + 1))
  else
    note "$name: FAILED (log in $out/$name.log)"
    tail -n 30 "$out/$name.log"
    failed=$((failed + 1))
    status=1
  fi
}

# reference model and the exact check of the rounding margin
run model python3 -m pytest -q model
run exact_check python3 model/exact_check.py --cases 4000 --contacts 1000

# sources at every level: lock, design description, bench, then mutants
for level in cde_top cde_lane cde_node_store; do
  (signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 4 \
     --out "$out/signoff-$level" > "$out/signoff-$level.log" 2>&1
   echo $? > "$out/signoff-$level.status") &
done

# the lane through global placement, and the synthesized netlists of the others
run flow make ci-flow NUM_CORES=4
run synth_store make cde_node_store-synth NUM_CORES=2
run synth_top make cde_top-yosys NUM_CORES=2
wait

for level in cde_top cde_lane cde_node_store; do
  tail -n 12 "$out/signoff-$level.log"
  if [ "$(cat "$out/signoff-$level.status" 2>/dev/null)" != 0 ]; then
    note "signoff $level: FAILED"
    failed=$((failed + 1))
    status=1
  else
    note "signoff $level: $(tail -n 1 "$out/signoff-$level.log")"
    passed=$((passed + 1))
  fi
done

# the project's own checks, each on its bad inputs and small good cases
run own_checks python3 -m pytest -q -p no:cacheprovider tests

# constraints and taps before routing
lane_db=build/cde_lane/results/asap7/cde_lane/base/3_3_place_gp.odb
run early_lane signoff run signoff/cde_lane.toml --early "$lane_db" --out "$out/early-cde_lane"
run early_store signoff run signoff/cde_node_store.toml \
  --early build/cde_node_store/results/asap7/cde_node_store/base/1_2_yosys.v --out "$out/early-cde_node_store"
run early_top signoff run signoff/cde_top.toml \
  --early build/cde_top/results/asap7/cde_top/base/1_2_yosys.v --out "$out/early-cde_top"
for level in cde_lane cde_node_store cde_top; do
  tail -n 3 "$out/early-$level.log" 2>/dev/null || true
done

# floorplan and scan targets on the placed lane
run floorplan openroad -python -exit scripts/check_floorplan.py --odb "$lane_db" --config flow/cde_lane/config.mk
cat "$out/floorplan.log" | grep -E "^(PASS|FAIL)" || true

echo "$passed passed, $failed failed"
exit $status
