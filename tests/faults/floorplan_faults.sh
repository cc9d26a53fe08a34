#!/usr/bin/env bash
# ==============================================================================
# floorplan_faults.sh : check_floorplan.py must fail on each planted fault
# ==============================================================================
set -u

placed=${1:-build/flow/results/asap7/spr/base/3_3_place_gp.odb}
work=build/flow/faults
mkdir -p "$work"

if [ ! -f "$placed" ]; then
  echo "no placed database at $placed"
  echo "0 passed, 1 failed"
  exit 1
fi

# kind and the line that the check must print
faults=(
  "flipped_macro|FAIL  pair sample 0"
  "moved_pin|FAIL  pin sides"
  "plain_flop|FAIL  scan flops"
  "lost_fence|FAIL  fence stage 2"
)

passed=0
failed=0
for entry in "${faults[@]}"; do
  kind=${entry%%|*}
  expected=${entry#*|}
  broken=$work/$kind.odb
  log=$work/$kind.log

  if ! openroad -python -exit -no_init tests/faults/break_floorplan.py "$placed" "$broken" "$kind" >"$log" 2>&1; then
    echo "FAIL  $kind: the broken database was not built (see $log)"
    failed=$((failed + 1))
    continue
  fi

  openroad -python -exit -no_init flow/check_floorplan.py "$broken" flow/config.mk >>"$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^$expected" "$log"; then
    echo "PASS  $kind: $(grep "^$expected" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL  $kind: check exited $status without '$expected' (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
