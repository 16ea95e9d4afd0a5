#!/bin/bash
# ============================================================
# signoff.sh  Both levels from a clean checkout, with sign-off
# ============================================================
# Every check runs even when an earlier one failed, so that one run reports
# every miss. A step whose input another step failed to write fails on the
# missing file.
#
# Two pipelines run side by side within 15 cores and 47 GB. The tile is
# built to GDS, then its views and its sign-offs follow. The top is placed,
# its clock tree built and routed on the tile's committed budget (make
# tile-budget), whose outline and pins the tile keeps, so that it need not
# wait for the tile. The top's timing ECO, its merge with the tile's GDS and
# everything after run on the new tile's views and GDS.
# A step that needs much memory asks scripts/memory_slot.py for its peak,
# and starts only when that fits beside the steps already running.

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# SIGNOFF_RELEASE=1 runs both sign-offs with the release bars. A release
# run may not write runs/signoff.csv, and its check 'record' compares its
# figures with that file's rows when it ends. A run of each level with
# --record therefore first writes the figures of the checks that give them
# (the list "recorded" below), and the release run then judges against them.
release=""
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && release="--release"
recorded="bench,size,placement,routing,power,slack,constrained,exceptions,goals"

log=build/signoff_run
rm -rf "$log"
mkdir -p "$log"
start=$(date +%s)
export MEMORY_LEDGER=$log/memory_slots.json
# The machine has 48 GB. Declared peaks (GB), as measured on this machine:
# the tile's detailed route 26.1 and its hold ECO 27.2, the top's detailed
# route 18.4 and its timing ECO 35.7 (in its second pass), a tile sign-off
# 19.8. The two detailed routes may run side by side. The top's ECO runs
# with the small steps only, so a tile sign-off waits for it or it for one.
export MEMORY_BUDGET_GB=46
release_views=$(pwd)/build/tile_budget

# One step: its log in $log/NAME.log, its verdict line printed and kept in
# $log/NAME.result. A step that does not end with exit 0 fails.
step() {
    name=$1
    shift
    begin=$(date +%s)
    "$@" > "$log/$name.log" 2>&1
    status=$?
    minutes=$(( ($(date +%s) - begin) / 60 ))
    verdict=$(grep -o "SIGNOFF [A-Z]*" "$log/$name.log" | tail -1)
    if [ "$status" -eq 0 ]; then
        line="PASS  $name  ${minutes} min  $verdict"
    else
        line="FAIL  $name  ${minutes} min  $verdict (log: $log/$name.log)"
    fi
    echo "$line" > "$log/$name.result"
    echo "$(date +%H:%M)  $line"
    [ "$status" -eq 0 ] || tail -5 "$log/$name.log"
    return 0
}

# A step with its memory peak in GB
slot() {
    gb=$1
    name=$2
    shift 2
    step "$name" python3 scripts/memory_slot.py --gb "$gb" --name "$name" -- "$@"
}

# Until a step of another pipeline has ended
after() {
    while [ ! -e "$log/$1.result" ]; do
        sleep 20
    done
}

has_passed() {
    grep -q '^PASS' "$log/$1.result" 2>/dev/null
}

make_quiet="make --no-print-directory"

# ------------------------------------------------------------
# Tile: layout, views, sign-off
# ------------------------------------------------------------
(
    step tile_place      $make_quiet tile-grt
    slot 27.5 tile_layout $make_quiet tile-final

    # The views feed the top's ECO. The top was placed on the budget's
    # tile LEF, so the new one must equal it before the ECO starts.
    (
        step tile_views  $make_quiet tile-views
        step tile_lef    signoff run signoff/lku.toml --only rebuilt --out build/signoff/lku_rebuilt
    ) &
    views=$!

    slot 3 signoff_tile_idle signoff run signoff/lku_tile.toml --only power \
        --out build/signoff/lku_tile_idle \
        -D power_run=test=idle -D power_start=idle_start_ns -D power_end=idle_end_ns -j 2 &
    idle=$!
    if [ -n "$release" ]; then
        slot 20 record_tile signoff run signoff/lku_tile.toml --record --only "$recorded" \
            --out build/signoff/lku_tile_record -j 4
    fi
    slot 20 signoff_tile     signoff run signoff/lku_tile.toml $release --out build/signoff/lku_tile -j 4
    wait "$views"
    step tile_liberty_check $make_quiet tile-liberty-check
    wait "$idle"
) &
tile_pipeline=$!

# ------------------------------------------------------------
# Top: layout on the tile's budget, ECO on the new tile's views
# ------------------------------------------------------------
step tile_budget        $make_quiet tile-budget
step top_global_route   $make_quiet top-grt TILE_ABSTRACT="$release_views"
slot 18.5 top_route     $make_quiet top-route TILE_ABSTRACT="$release_views"
after tile_lef
if has_passed tile_lef; then
    slot 36 top_layout  $make_quiet top-eco-routed
else
    line="FAIL  top_layout  0 min  not run, the tile's LEF differs from the budget's (log: $log/tile_lef.log)"
    echo "$line" > "$log/top_layout.result"
    echo "$(date +%H:%M)  $line"
fi
step top_merge          $make_quiet top-merge

# Both top runs read the tile's release report (checks 'power' and
# 'levels'), so they wait for the tile's release run.
(
    after signoff_tile
    if [ -n "$release" ]; then
        slot 24 record_top  signoff run signoff/lku.toml --record --only "$recorded" \
            --out build/signoff/lku_record -j 8
    fi
    slot 3 signoff_top_idle signoff run signoff/lku.toml --only power --out build/signoff/lku_idle \
        -D power_run=test=idle -D power_start=idle_start_ns -D power_end=idle_end_ns -j 2 &
    slot 24 signoff_top     signoff run signoff/lku.toml $release --out build/signoff/lku -j 8
    wait
) &
top_signoff=$!

# The top's views (one corner a session, up to 14 GB) beside the sign-offs
slot 14 top_views       $make_quiet top-views TOP_VIEW_JOBS=1 &
top_views=$!

step reset_x            $make_quiet reset-x
step scan_shift         $make_quiet scan-shift
step capture_test       $make_quiet capture-test
step capture_test_bad   $make_quiet capture-test-bad-input
step slvt_share         $make_quiet slvt-share
step floorplan_tile     $make_quiet floorplan-check-tile-routed
step floorplan_top      $make_quiet floorplan-check-top-routed

wait "$top_views"
wait "$top_signoff"
wait "$tile_pipeline"
step view_parasitics    $make_quiet view-parasitics
step views_list         $make_quiet views-list \
    "VIEWS_LIST_ARGS=--note 'make signoff in this checkout (tile-views, top-views, view-parasitics)'"

# ------------------------------------------------------------
# The checks that read both levels' sign-off outputs
# ------------------------------------------------------------
# The top's flat sessions (flat timing's and the Liberty check's) three at
# a time, each verdict below then reads them.
slot 40 top_timing_sessions $make_quiet -j 3 top-timing-sessions
step flat_timing        $make_quiet flat-timing
step clock_window       $make_quiet clock-window
step power_check        $make_quiet power-check
step lku_liberty_check  $make_quiet lku-liberty-check

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------
records=""
[ -n "$release" ] && records="record_tile record_top"
expected="$records tile_place tile_layout tile_views tile_lef signoff_tile signoff_tile_idle tile_liberty_check
          tile_budget top_global_route top_route top_layout top_merge signoff_top signoff_top_idle top_views reset_x scan_shift
          capture_test capture_test_bad slvt_share floorplan_tile floorplan_top view_parasitics views_list
          top_timing_sessions flat_timing clock_window power_check lku_liberty_check"
passed=0
failed=0
failures=""
for name in $expected; do
    if has_passed "$name"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done
echo "---"
for name in $expected; do
    cat "$log/$name.result" 2>/dev/null || echo "FAIL  $name  no result"
done
[ -n "$failures" ] && echo "failed:$failures"
echo "signoff: $passed passed, $failed failed, $(( ($(date +%s) - start) / 60 )) min"
[ "$failed" -eq 0 ]
