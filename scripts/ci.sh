#!/bin/bash
# ============================================================
# ci.sh  Landing checks of Tahr-LKU
# ============================================================
# Every step runs even when an earlier one failed, so that one landing
# reports every miss. A step whose input another step failed to write
# fails on the missing file.
#
# Three lanes run side by side, within 15 cores. The top's function checks
# take 7 jobs. The tile's placement, its checks, the tile's views, the top's
# synthesis and the top's early sign-off take 4 threads. The unit tests, the
# tile's function checks and the tile's early sign-off take the other 4.
#
# Memory peaks at about 21 GB while the top's mutant proofs are prepared
# (two Yosys sessions of 9 GB each, in the first minutes), so a machine
# that runs CI needs that much free.

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

log=build/ci
rm -rf "$log"
mkdir -p "$log"
start=$(date +%s)

top_jobs=7
flow_threads=4
tile_jobs=4

tile_placement=build/tile_ci/results/asap7/lku_tile/base/3_3_place_gp.odb
tile_views=build/tile_ci/abstract

# One step: its log in $log/NAME.log, its verdict and time printed and kept
# in $log/NAME.result. A step that does not end with exit 0 fails.
step() {
    name=$1
    shift
    begin=$(date +%s)
    "$@" > "$log/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))
    if [ "$status" -eq 0 ]; then
        line="PASS  $name  ${seconds} s"
    else
        line="FAIL  $name  ${seconds} s (log: $log/$name.log)"
    fi
    echo "$line" > "$log/$name.result"
    echo "$line"
    return 0
}

# ------------------------------------------------------------
# Top function checks
# ------------------------------------------------------------
(
    step signoff_top_function  signoff run signoff/lku.toml --only lock,design,bench,mutants,coverage \
        --out build/signoff/ci_top_function -j $top_jobs
) &
top_lane=$!

# ------------------------------------------------------------
# Tile placement, top synthesis on its views
# ------------------------------------------------------------
# The placement checks and floorplan rules take one thread beside the
# views and the top's synthesis, which take one each.
(
    step tile_global_place  make --no-print-directory tile-gp TILE_CORES=$flow_threads

    (
        step tile_placement_checks  make --no-print-directory tile-gp-check TILE_CORES=1
        step floorplan_rules_tile   make --no-print-directory floorplan-check-tile
        step floorplan_rules_bad    make --no-print-directory floorplan-check-bad-inputs-tile
    ) &
    checks=$!

    step tile_views     make --no-print-directory tile-abstract TILE_WORK=$PWD/build/tile_ci \
        TILE_ABSTRACT_STAGE=3_3_place_gp TILE_CORES=1
    step top_synthesis  make --no-print-directory top-synth TOP_CORES=$((flow_threads - 1)) \
        TILE_ABSTRACT=$PWD/$tile_views

    wait "$checks"
    step signoff_top_early  signoff run signoff/lku.toml --early build/top/results/asap7/lku/base/1_2_yosys.v \
        --out build/signoff/ci_top_early -j $flow_threads -D tile_views=$tile_views
) &
flow_lane=$!

# ------------------------------------------------------------
# Model, schedule and unit tests, tile function checks
# ------------------------------------------------------------
step model_tests      bash -c "cd model && python3 -m pytest -q"
step schedule_check   bash -c "python3 scripts/gen_tile_schedule.py --write && git diff --exit-code rtl/lku_tile_schedule_pkg.sv"
step tile_unit_bench  bash tb/unit/run.sh
step liberty_check_bad  make --no-print-directory liberty-check-bad-inputs
step view_fold_bad      make --no-print-directory view-fold-bad-inputs

step signoff_tile_function  signoff run signoff/lku_tile.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci_tile_function -j $tile_jobs

# ------------------------------------------------------------
# Tile early sign-off, once the placement is written
# ------------------------------------------------------------
while [ ! -f "$log/tile_global_place.result" ] && kill -0 "$flow_lane" 2> /dev/null; do
    sleep 5
done
step signoff_tile_early  signoff run signoff/lku_tile.toml --early $tile_placement \
    --out build/signoff/ci_tile_early -j $tile_jobs

wait "$flow_lane"
wait "$top_lane"

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------
expected="model_tests schedule_check tile_unit_bench liberty_check_bad view_fold_bad signoff_tile_function signoff_top_function
          tile_global_place tile_placement_checks signoff_tile_early floorplan_rules_tile floorplan_rules_bad
          tile_views top_synthesis signoff_top_early"
passed=0
failed=0
failures=""
echo "---"
for name in $expected; do
    if grep -q '^PASS' "$log/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    cat "$log/$name.result" 2>/dev/null || echo "FAIL  $name  no result"
done
for name in $failures; do
    echo "--- $name"
    tail -20 "$log/$name.log" 2>/dev/null
done
[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed, $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
