#!/bin/bash
# ==============================================================================
# run_eco.sh : latency fix entered as a functional ECO
# ==============================================================================
# A prototype, run by hand: ECO_AREA/in must hold copies of the 1.0 work
# area's STAGE.odb, STAGE.sdc and 1_2_yosys.v, of the patched synthesis as
# patched_1_2_yosys.v, and ECO_AREA/work/flow/dont_use.txt.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
area=${ECO_AREA:-$root/build/eco/prototype}
stage=$1
shift
steps=${*:-dump plan apply timing}

work=$area/work/flow
results=$work/results/asap7/spr/base
mkdir -p "$results" "$area/work/$stage"

orfs() {
  make -C /opt/orfs/flow DESIGN_CONFIG=$root/flow/config.mk WORK_HOME="$work" NUM_CORES=8 \
    DONT_USE_CELLS="$(tr '\n' ' ' < "$work/dont_use.txt")" "$@"
}

# Inputs
ln -sf "$area/in/$stage.odb" "$results/$stage.odb"
ln -sf "$area/in/$stage.sdc" "$results/$stage.sdc"

for step in $steps; do
  case $step in
    dump)
      openroad -python -exit "$here/dump_db.py" "$area/in/$stage.odb" "$area/work/$stage/dump.json"
      ;;
    plan)
      python3 "$here/eco_plan.py" --dump "$area/work/$stage/dump.json" --release "$area/in/1_2_yosys.v" \
        --patched "$area/in/patched_1_2_yosys.v" --tcl "$area/work/$stage/patch.tcl" \
        --report "$area/work/$stage/plan.txt" --work "$area/work/$stage"
      ;;
    apply)
      ECO_INPUT=$stage.odb ECO_SDC=$stage.sdc ECO_PATCH=$area/work/$stage/patch.tcl \
        ECO_REPORT=$area/work/$stage/apply.txt ECO_OUTPUT=${stage}_eco.odb ECO_TOUCHED=$area/work/$stage/patch.touched \
        ECO_REROUTE=$area/work/$stage/reroute.txt \
        orfs run RUN_SCRIPT="$here/eco_apply.tcl" RUN_LOG_NAME_STEM=${stage}_eco_apply
      ;;
    timing)
      for database in ${TIMING_DATABASES:-$stage ${stage}_eco}; do
        ECO_INPUT=$database.odb ECO_SDC=$stage.sdc ECO_REPORT=$area/work/$stage/timing_$database.txt \
          ECO_ENDPOINTS=$area/work/$stage/patch.endpoints \
          orfs run RUN_SCRIPT="$here/eco_timing.tcl" RUN_LOG_NAME_STEM=${database}_eco_timing
      done
      ;;
    route)
      ECO_INPUT=${stage}_eco.odb ECO_SDC=$stage.sdc ECO_REROUTE=$area/work/$stage/reroute.txt \
        ECO_REPORT=$area/work/$stage/route.txt ECO_OUTPUT=${stage}_eco_routed.odb \
        orfs run RUN_SCRIPT="$here/eco_route.tcl" RUN_LOG_NAME_STEM=${stage}_eco_route
      ;;
    extract)
      ECO_INPUT=${stage}_eco_routed.odb ECO_SDC=$stage.sdc ECO_REPORT=$area/work/$stage/timing_routed.txt \
        ECO_ENDPOINTS=$area/work/$stage/patch.endpoints ECO_SPEF=$results/${stage}_eco_routed.spef \
        orfs run RUN_SCRIPT="$here/eco_timing.tcl" RUN_LOG_NAME_STEM=${stage}_eco_extract
      ;;
    root)
      rm -rf "$area/signoff_root"
      rsync -a --exclude .git --exclude build "$root/" "$area/signoff_root/"
      mkdir -p "$area/signoff_root/build/eco/src"
      cp -r "$area/signoff_root/rtl" "$area/signoff_root/build/eco/src/rtl"
      (cd "$area/signoff_root/build/eco/src" && patch -p1 < "$root/eco/latency.patch")
      cp "$here/eco_signoff.toml" "$area/signoff_root/signoff/eco_layout.toml"
      ;;
    equiv)
      (cd "$area/signoff_root" && signoff run signoff/eco_layout.toml --only equiv,frozen -j 4 \
        -D layout="$results/${EQUIV_DATABASE:-${stage}_eco_routed}.odb" -D synth="$area/in/patched_1_2_yosys.v" \
        -D start="$area/in/6_final.odb" --out "$area/work/$stage/signoff") \
        | tee "$area/work/$stage/signoff.txt"
      ;;
    *)
      echo "unknown step $step"
      exit 1
      ;;
  esac
done
