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
# that every assertion that fails within the depth is named.
sed -e "s#^\.\./\.\./rtl/spr_staging\.sv\$#$work/spr_staging.sv#" \
    -e "s#^smtbmc yices\$#smtbmc --keep-going yices#" -e "s#^mode prove\$#mode bmc#" -e "s#^depth 12\$#depth 14#" staging_order.sby >"$work/staging_order.sby"
if ! grep -qx "$work/spr_staging.sv" "$work/staging_order.sby" || ! grep -q -- --keep-going "$work/staging_order.sby"; then
  echo "faulted copy not named in $work/staging_order.sby"
  exit 1
fi

# The proof must end in FAIL (sby exit code 2), not in PASS, UNKNOWN or ERROR,
# and the tag-row assertion of spr_staging must be among the failed ones
sby -f "$work/staging_order.sby" -d "$work/prove" >"$work/prove.log" 2>&1
code=$?
grep -E "failed assertion|counterexample|DONE" "$work/prove.log"
if [ "$code" != 2 ]; then
  echo "proof on the planted fault ended with code $code, not a failed proof"
  exit 1
fi

order_failed=0
for line in $(sed -n 's/.*failed assertion .* at spr_staging\.sv:\([0-9]*\)\..*/\1/p' "$work/prove.log"); do
  if sed -n "${line}p" "$work/spr_staging.sv" | grep -q chroma_tag_row; then
    order_failed=1
  fi
done
if [ "$order_failed" != 1 ]; then
  echo "the proof failed, but not on the order assertion of spr_staging"
  exit 1
fi
echo "planted fault caught by the order assertion"
