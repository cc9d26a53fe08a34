#!/usr/bin/env bash
# ==============================================================================
# run.sh : four-state reset simulation in Icarus
# ==============================================================================
# With --fault, the pass-through valid flops lose their reset in a scratch
# copy of the RTL, and the simulation must then fail.
set -u
cd "$(dirname "$0")/../.."

work=build/reset
mkdir -p "$work"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

if [ "${1:-}" = "--fault" ]; then
  mkdir -p "$work/fault"
  sed -e 's/stage1_valid <= 1.b0;//' -e 's/stage2_valid <= 1.b0;//' rtl/spr_passthru.sv > "$work/fault/spr_passthru.sv"
  files=$(echo "$files" | sed "s#rtl/spr_passthru.sv#$work/fault/spr_passthru.sv#")
fi

iverilog -g2012 -o "$work/reset.vvp" tests/unit/icg_model.sv tests/reset/sram_models.v $files \
  tests/reset/spr_reset_tb.sv 2>"$work/compile.log" || { cat "$work/compile.log"; echo "0 passed, 1 failed"; exit 1; }
vvp -n "$work/reset.vvp" | tee "$work/run.log" | grep -E "^(PASS|FAIL)|passed"
grep -q "^[0-9]* passed, 0 failed" "$work/run.log"
