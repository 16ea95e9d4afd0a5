#!/usr/bin/env bash
# ============================================================
# run_rate_bad_input.sh  Row-rate check against a throttled host
# ============================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BENCH_TEST_WORK:-$root/build/simcheck/rate_bad_input}
jobs=${BENCH_TEST_JOBS:-4}
throttle=50

rm -rf "$work"
mkdir -p "$work"
cd "$root" || exit 1

# ------------------------------------------------------------
# Bench build
# ------------------------------------------------------------
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" --Mdir "$work/obj" \
  --top-module lku_tb -o bench -Itb -Irtl tb/unit/ICGx1_ASAP7_75t_R.sv $files > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  echo "rate-bad-input: FAIL the bench did not build, see $work/build.log"
  exit 1
fi

# ------------------------------------------------------------
# Good and bad runs
# ------------------------------------------------------------
# The case counts only if the unthrottled workload passes. With a gap of
# one cycle after every row and two after every 50th, the host offers
# 2.02 cycles a row.
"$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=1 > "$work/good.log" 2>&1
good_rate=$(grep -m 1 "^FIGURE cycles_per_row" "$work/good.log")
echo "good: ${good_rate:-no cycles_per_row}, $(grep "^BENCH" "$work/good.log" | tail -1)"
if [ "$(grep "^BENCH" "$work/good.log" | tail -1)" != "BENCH PASS" ]; then
  echo "rate-bad-input: FAIL the unthrottled workload does not pass, see $work/good.log"
  exit 1
fi

"$work/obj/bench" +verilator+seed+1 +test=workload +throttle_rows=$throttle +period_ns=1 > "$work/bad.log" 2>&1
bad_rate=$(grep -m 1 "^FIGURE cycles_per_row" "$work/bad.log")
bad_line=$(grep -m 1 "^BENCH FAIL.*cycles per row" "$work/bad.log")
echo "bad:  +throttle_rows=$throttle: ${bad_rate:-no cycles_per_row}"
echo "      ${bad_line:-no BENCH FAIL on the rate}"
if [ -z "$bad_line" ]; then
  echo "rate-bad-input: FAIL the throttled workload was not caught, see $work/bad.log"
  exit 1
fi
echo "rate-bad-input: PASS 1 of 1 bad inputs caught"
