#!/usr/bin/env bash
# ==============================================================================
# run.sh : top-level bench runs at other lane counts
# ==============================================================================
# Usage: run.sh [--fault | --fault-period] LANES...
# The sign-off tool builds the bench with the default of LANES and the bench
# overrides no parameter, so each lane count is built here from a copy of
# rtl/spr.sv in build/ with only that default changed. A -G option would set
# parameters of spr_tb alone, and a wrapper top would change what the bench
# instantiates. With --fault the latency run reads a scratch copy of the case
# vectors in which one word of b2b_runs is due two cycles earlier (four at
# two lanes), and the target must then fail.
#
# The period run is the workload run with tests/lanes/spr_ctu_period.sv
# bound into the bench, which checks the cycles between the first beats and
# between the last beats of back-to-back CTUs against 6,400 / LANES. The
# monitor is built into every lane count and stays idle in the other runs.
# With --fault-period its bound is 767 cycles, below the 768 beats of a CTU
# at one beat a cycle, and every period run must then fail.
#
# The tests of a paused descriptor stream (rebuild_idle, close_disabled,
# fetch_idle, fetch_header and reject_idle), which the sign-off bench runs
# inside its edge run, run on their own at every lane count, except in the
# fault runs.
set -u
cd "$(dirname "$0")/../.."

fault=0
period_fault=0
case "${1:-}" in
  --fault) fault=1; shift ;;
  --fault-period) period_fault=1; shift ;;
esac
[ $# -gt 0 ] || { echo "usage: $0 [--fault | --fault-period] LANES..."; exit 2; }

work=build/lanes
mkdir -p "$work"

# Sources, run arguments and clock period from design.json
read_design() {
  python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))' "$1"
}
rtl_files=$(read_design '" ".join(d["files"])')
bench_files="$(read_design '" ".join(d["bench"]["files"])') tests/lanes/spr_ctu_period.sv"
period_ns=$(read_design 'd["clocks"][0]["period_ns"]')
plusargs_of() {
  read_design "[p for p in d['bench']['plusargs'] if p.split()[0] == '+test=$1'][0]"
}
workload_args=$(plusargs_of workload) || exit 1
latency_args=$(plusargs_of latency) || exit 1

# Scratch case vectors for the planted fault
cases_root=.
if [ $fault = 1 ]; then
  cases_root=$work/fault
  rm -rf "$cases_root"
  mkdir -p "$cases_root/tests"
  cp -r tests/cases "$cases_root/tests/"
fi

# The last word record of issue cycle 2 of b2b_runs, a Cr word, moves into
# issue cycle 0, which falls due two cycles earlier. At four lanes every word
# lands at least a cycle ahead of its deadline, so a shift of one cycle is not
# seen, and this word lands one cycle before the deadline of cycle 2. At two
# and eight lanes the last words of issue cycles 2 and 3 still land by the
# deadline of cycle 0, so the word of issue cycle 4 moves there.
plant_fault() {
  local file=$cases_root/tests/cases/b2b_runs/$1
  [ -f "$file" ] || { echo "fault: $file does not exist"; return 0; }
  python3 - "$file" "$2" <<'PY'
import sys
path, source = sys.argv[1], int(sys.argv[2])
lines = open(path).read().rstrip("\n").split("\n")
number = lambda line: int(line, 16) >> 108 & 0xFFFF
records = [n for n, line in enumerate(lines) if not line.startswith("/")]
opening = next(n for n in records if lines[n][0] == "1" and number(lines[n]) == 1)
word = [n for n in records if lines[n][0] == "2" and number(lines[n]) == source][-1]
moved = int(lines[word], 16) & ~(0xFFFF << 108)
del lines[word]
lines.insert(opening, f"{moved:032x}")
open(path, "w").write("\n".join(lines) + "\n")
print(f"fault: {path}, word record {moved:032x} moved from issue cycle {source} to 0")
PY
}

status=0
for lanes in "$@"; do
  dir=$work/$lanes
  rm -rf "$dir"
  mkdir -p "$dir"

  # Copy of the top level with the default changed
  sed "s/^  parameter int LANES = 4\$/  parameter int LANES = $lanes/" rtl/spr.sv > "$dir/spr.sv"
  changed=$(diff rtl/spr.sv "$dir/spr.sv" | grep -c '^>')
  if ! grep -q "^  parameter int LANES = $lanes\$" "$dir/spr.sv" || [ "$changed" -gt 1 ] ||
     { [ "$lanes" != 4 ] && [ "$changed" != 1 ]; }; then
    echo "LANES $lanes: the default of LANES in rtl/spr.sv was not replaced"
    status=1
    continue
  fi
  files=$(echo " $rtl_files " | sed "s# rtl/spr.sv # $dir/spr.sv #")

  echo "LANES $lanes: building"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
         -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module spr_tb -Mdir "$dir/obj" -o bench \
         tests/unit/icg_model.sv $files $bench_files >"$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "LANES $lanes: build failed"
    status=1
    continue
  fi

  # At four lanes the sign-off bench runs the workload and the latency run,
  # and only the run of one-pixel strings and the period run are added here
  runs="workload latency single period"
  [ "$lanes" = 4 ] && runs="single period"
  [ "$lanes" = 4 ] && [ $fault = 1 ] && runs="latency single period"
  [ $period_fault = 1 ] && runs=period
  [ $fault = 0 ] && [ $period_fault = 0 ] && runs="$runs rebuild_idle close_disabled fetch_idle fetch_header reject_idle"
  for run in $runs; do
    args=$workload_args
    [ $run = latency ] && args=$latency_args
    [ $run = single ] && args="$workload_args +cases=workload_single"
    [ $run = period ] && args="$workload_args +ctu_period"
    [ $run = period ] && [ $period_fault = 1 ] && args="$args +ctu_period_bound=767"
    case $run in
      rebuild_idle | close_disabled | fetch_idle | fetch_header | reject_idle) args="+test=$run" ;;
    esac

    # The throughput bound at eight lanes holds for strings of eight pixels
    case "$lanes $run" in
      "8 workload" | "8 period") args="$args +cases=workload_long" ;;
    esac
    if [ $fault = 1 ] && [ $run = latency ]; then
      records=latency_$lanes.hex
      [ "$lanes" = 4 ] && records=latency.hex
      source=2
      [ "$lanes" != 4 ] && source=4
      plant_fault "$records" $source || { echo "fault: not planted in $records"; status=1; }
    fi
    log=$PWD/$dir/$run.log
    bench=$PWD/$dir/obj/bench
    # shellcheck disable=SC2086
    (cd "$cases_root" && "$bench" $args +period_ns="$period_ns") >"$log" 2>&1
    code=$?
    # The monitor reports after the bench's verdict
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | grep -v '^ctu period at\|^FIGURE ctu_period' | tail -1)
    grep -h '^FIGURE' "$log" | sed "s/^/LANES $lanes $run: /"
    # The latency misses of fetch_idle stay in its log, so that its verdicts show
    shown='latency at\|BENCH FAIL\|latency miss\|one-pixel bound\|ctu period at'
    [ $run = fetch_idle ] && shown='latency at\|BENCH FAIL\|CTU_CYCLES [0-9]*, bound'
    [ $run = fetch_header ] && shown='BENCH FAIL\|latency miss\|first luma word'
    [ $run = reject_idle ] && shown='BENCH FAIL\|CTU_CYCLES [0-9]* at'
    grep -h "$shown" "$log" | head -16 | sed "s/^/LANES $lanes $run: /"
    measured=1
    [ $run = period ] && ! grep -q '^FIGURE ctu_period' "$log" && measured=0
    if [ $code = 0 ] && [ "$last" = "BENCH PASS" ] && [ $measured = 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "LANES $lanes $run: BENCH PASS"
    else
      echo "LANES $lanes $run: FAILED (exit $code, last line: $last)"
      status=1
    fi
  done
done
exit $status
