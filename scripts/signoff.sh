#!/bin/bash
# ============================================================
# signoff.sh  Both levels to GDS, sign-off and own checks
# ============================================================
# Every check runs even when an earlier one failed, so that one run reports
# every miss. A level whose layout failed still has its checks run, and
# they fail on the missing files.
#
# Steps that do not depend on each other run side by side, within 15 cores
# and 47 GB:
# - the tile's sign-off (4 jobs) and idle run (2) beside the top's layout
#   (8 threads; its detailed routes peak at 22 to 31 GB);
# - the top's sign-off (8 jobs) and idle run (2) beside the checks that
#   read only the final databases and netlists, and beside the top's views
#   (one flat session of up to 13 GB at a time, 4 threads) once the
#   sign-off's mutant proofs have ended;
# - last, the top's flat sessions of flat timing and of the Liberty check,
#   three at a time (up to 13 GB each), then the verdicts that read both
#   levels' sign-off outputs.

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# SIGNOFF_RELEASE=1 runs both levels' sign-offs with the release bars, so
# that one run gives the release checks too.
release=""
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && release="--release"

log=build/signoff_run
rm -rf "$log"
mkdir -p "$log"
start=$(date +%s)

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
    echo "$line"
    [ "$status" -eq 0 ] || tail -5 "$log/$name.log"
    return 0
}

# ------------------------------------------------------------
# The tile's layout and views: the top's flow reads them
# ------------------------------------------------------------
step tile_layout   make --no-print-directory tile-final
step tile_views    make --no-print-directory tile-views

# ------------------------------------------------------------
# The tile's sign-off beside the top's layout
# ------------------------------------------------------------
(
    step signoff_tile_idle  signoff run signoff/lku_tile.toml --only power --out build/signoff/lku_tile_idle \
        -D power_run=test=idle -D power_start=idle_start_ns -D power_end=idle_end_ns -j 2 &
    step signoff_tile       signoff run signoff/lku_tile.toml $release --out build/signoff/lku_tile -j 4
    # The tile's Liberty check reads the tile's sign-off; its sessions are small.
    step tile_liberty_check make --no-print-directory tile-liberty-check
    wait
) &
tile_signoff=$!

step top_global_route   make --no-print-directory top-grt
step top_layout         make --no-print-directory top-final
# The top's check 'levels' reads the tile's sign-off.
wait "$tile_signoff"

# ------------------------------------------------------------
# The top's sign-off beside its views and the checks of the final databases
# ------------------------------------------------------------
(
    step signoff_top_idle   signoff run signoff/lku.toml --only power --out build/signoff/lku_idle \
        -D power_run=test=idle -D power_start=idle_start_ns -D power_end=idle_end_ns -j 2 &
    step signoff_top        signoff run signoff/lku.toml $release --out build/signoff/lku -j 8
    wait
) &
top_signoff=$!

step reset_x            make --no-print-directory reset-x
step scan_shift         make --no-print-directory scan-shift
step slvt_share         make --no-print-directory slvt-share
step floorplan_tile     make --no-print-directory floorplan-check-tile-routed
step floorplan_top      make --no-print-directory floorplan-check-top-routed

# The top's views start once the sign-off has ended its mutant proofs, its
# largest job, and 18 GB are free for a flat session of up to 13 GB; or once
# the sign-off has ended.
while kill -0 "$top_signoff" 2>/dev/null; do
    if grep -Eq '^(PASS|FAIL|ERROR|N/A) +mutants ' "$log/signoff_top.log" 2>/dev/null &&
       [ "$(awk '/MemAvailable/ { print int($2 / 1048576) }' /proc/meminfo)" -ge 18 ]; then
        break
    fi
    sleep 20
done
step top_views          make --no-print-directory top-views TOP_VIEW_JOBS=1

wait "$top_signoff"
step view_parasitics    make --no-print-directory view-parasitics

# ------------------------------------------------------------
# The checks that read both levels' sign-off outputs
# ------------------------------------------------------------
# The top's flat sessions (flat timing's and the Liberty check's) three at
# a time; each verdict below then reads them.
step top_timing_sessions make --no-print-directory -j 3 top-timing-sessions
step flat_timing        make --no-print-directory flat-timing
step clock_window       make --no-print-directory clock-window
step power_check        make --no-print-directory power-check
step lku_liberty_check  make --no-print-directory lku-liberty-check

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------
expected="tile_layout tile_views signoff_tile signoff_tile_idle reset_x top_global_route top_layout top_views signoff_top
          signoff_top_idle scan_shift slvt_share floorplan_tile floorplan_top view_parasitics flat_timing clock_window
          power_check tile_liberty_check top_timing_sessions lku_liberty_check"
passed=0
failed=0
failures=""
for name in $expected; do
    if grep -q '^PASS' "$log/$name.result" 2>/dev/null; then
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
