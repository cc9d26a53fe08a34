#!/usr/bin/env bash
# ==============================================================================
# fault.sh : order proof run on a copy of spr_staging with a planted fault
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")"
work=${1:-../../build/formal/fault}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Planted fault
# The queue pops only while more than four entries wait, and the sequencer is
# stopped only above four, so an entry outlives the rows between it and the
# next row of its parity.
sed -e "s/assign queue_pop = queue_count != 4'd0;/assign queue_pop = queue_count > 4'd4;/" \
    -e "s/assign commit_backlog = queue_count > STOP_LIMIT;/assign commit_backlog = queue_count > 4'd4;/" \
    ../../rtl/spr_staging.sv >"$work/spr_staging.sv"
changed=$(diff ../../rtl/spr_staging.sv "$work/spr_staging.sv" | grep -c '^>')
if [ "$changed" != 2 ]; then
  echo "fault not planted: $changed lines changed instead of 2"
  exit 1
fi
# The base case goes on past the first failed assertion (--keep-going), so
# that every assertion that fails within the depth is named. The eight-lane
# run leaves out the lemmas, because keep-going assumes every assertion not
# yet failed in the steps before, and the many lemma instances that hold
# there keep the order failure beyond depth 14.
sed -e "s#^\.\./\.\./rtl/spr_staging\.sv\$#$work/spr_staging.sv#" \
    -e "s#^smtbmc yices\$#smtbmc --keep-going yices#" -e "s#^mode prove\$#mode bmc#" -e "s#^depth 12\$#depth 14#" \
    -e "s#^lanes8: read_slang -G LANES=8 #lanes8: read_slang -G LANES=8 -G LEMMAS=0 #" staging_order.sby >"$work/staging_order.sby"
if ! grep -qx "$work/spr_staging.sv" "$work/staging_order.sby" || ! grep -q -- --keep-going "$work/staging_order.sby" \
   || ! grep -q -- "-G LEMMAS=0" "$work/staging_order.sby"; then
  echo "faulted copy not named in $work/staging_order.sby"
  exit 1
fi

# At each lane count the proof must end in FAIL (sby exit code 2), not in
# PASS, UNKNOWN or ERROR, and the tag-row assertion of spr_staging must be
# among the failed ones
caught=0
for task in lanes4 lanes8; do
  log="$work/prove_$task.log"
  sby -f "$work/staging_order.sby" -d "$work/prove_$task" "$task" >"$log" 2>&1
  code=$?
  echo "$task:"
  grep -E "failed assertion|counterexample|DONE" "$log"
  if [ "$code" != 2 ]; then
    echo "$task: proof on the planted fault ended with code $code, not a failed proof"
    continue
  fi

  order_failed=0
  for line in $(sed -n 's/.*failed assertion .* at spr_staging\.sv:\([0-9]*\)\..*/\1/p' "$log"); do
    if sed -n "${line}p" "$work/spr_staging.sv" | grep -q chroma_tag_row; then
      order_failed=1
    fi
  done
  if [ "$order_failed" != 1 ]; then
    echo "$task: the proof failed, but not on the order assertion of spr_staging"
    continue
  fi
  echo "$task: planted fault caught by the order assertion"
  caught=$((caught + 1))
done

if [ "$caught" != 2 ]; then
  echo "planted fault caught at $caught of 2 lane counts"
  exit 1
fi
echo "planted fault caught at both lane counts"
