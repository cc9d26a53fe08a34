#!/bin/bash
# ==============================================================================
# run_eco.sh : latency fix entered as a functional ECO on the routed 1.0 database
# ==============================================================================
# Called by make latency. ECO_WORK is the flow's work area, whose base variant
# holds the routed 1.0 database, and ECO_SYNTH the synthesis of the patched
# RTL. The ECO is written as the flow variant latency of the same work area:
#   start   copies of the 1.0 final database and its SDC, and of the patched
#           synthesis as the variant's 1_2_yosys.v
#   dump    the database netlist as JSON (dump_db.py)
#   plan    the netlist difference as odb Tcl (eco_plan.py)
#   apply   the edits, placement of new cells and repair of touched nets on
#           global-route parasitics (eco_apply.tcl): eco_apply.odb
#   placed  slack before and after, on global-route parasitics
#   route   the touched nets' wires removed and routed again with the
#           flow's detailed-route arguments (eco_route.tcl): 5_2_route_drt.odb
#   vt      extracted slack of the routed database, then Vt swaps for the
#           last setup misses up to a 5 ps margin at SS (eco_vt.tcl):
#           5_2_route.odb
#   finish  the flow's fill, final report and GDS: 6_final.odb, 6_final.gds
#   report  extracted slack before and after, the changed cells, the chain
#           list, the [frozen] except list (eco_report.py) and a picture of
#           the added cells (eco_picture.py)
# Each step can be named on the command line to run it alone.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
work=${ECO_WORK:?ECO_WORK names the flow work area}
synth=${ECO_SYNTH:?ECO_SYNTH names the patched synthesis}
cores=${ECO_CORES:?ECO_CORES pins the thread count of the ECO}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

base=$work/results/asap7/spr/base
results=$work/results/asap7/spr/latency
reports=$work/reports/asap7/spr/latency
area=$work/eco_latency
steps=${*:-start dump plan apply placed route vt finish report}

orfs() {
  make -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" FLOW_VARIANT=latency \
    NUM_CORES="$cores" DONT_USE_CELLS="$(tr '\n' ' ' < "$work/dont_use.txt")" "$@"
}

for step in $steps; do
  echo "run_eco: $step"
  case $step in
    start)
      for file in "$base/6_final.odb" "$base/6_final.sdc" "$base/5_1_grt.sdc" "$base/1_2_yosys.v" "$synth"; do
        test -s "$file" || { echo "run_eco: missing $file"; exit 1; }
      done
      rm -rf "$results" "$reports" "$area" "$work/logs/asap7/spr/latency" "$work/objects/asap7/spr/latency"
      mkdir -p "$results" "$reports" "$area"
      cp "$base/6_final.odb" "$results/eco_start.odb"
      cp "$base/6_final.sdc" "$results/eco_start.sdc"
      cp "$base/5_1_grt.sdc" "$results/5_1_grt.sdc"
      cp "$synth" "$results/1_2_yosys.v"
      ;;
    dump)
      openroad -python -exit -no_init "$here/dump_db.py" "$results/eco_start.odb" "$area/dump.json"
      ;;
    plan)
      python3 "$here/eco_plan.py" --dump "$area/dump.json" --release "$base/1_2_yosys.v" \
        --patched "$synth" --tcl "$area/patch.tcl" --report "$reports/eco_plan.txt" --work "$area"
      ;;
    apply)
      ECO_INPUT=eco_start.odb ECO_SDC=eco_start.sdc ECO_PATCH=$area/patch.tcl \
        ECO_REPORT=$reports/eco_apply.txt ECO_OUTPUT=eco_apply.odb ECO_TOUCHED=$area/patch.touched \
        ECO_REROUTE=$area/reroute.txt \
        orfs run RUN_SCRIPT="$here/eco_apply.tcl" RUN_LOG_NAME_STEM=eco_1_apply
      ;;
    placed)
      for database in eco_start eco_apply; do
        ECO_INPUT=$database.odb ECO_SDC=eco_start.sdc ECO_REPORT=$reports/eco_timing_grt_$database.txt \
          ECO_ENDPOINTS=$area/patch.endpoints \
          orfs run RUN_SCRIPT="$here/eco_timing.tcl" RUN_LOG_NAME_STEM=eco_timing_grt_$database
      done
      ;;
    route)
      ECO_INPUT=eco_apply.odb ECO_REROUTE=$area/reroute.txt ECO_REPORT=$reports/eco_route.txt \
        orfs run RUN_SCRIPT="$here/eco_route.tcl" RUN_LOG_NAME_STEM=eco_2_route
      ;;
    vt)
      ECO_INPUT=5_2_route_drt.odb ECO_SDC=eco_start.sdc ECO_REPORT=$reports/eco_timing_5_2_route_drt.txt \
        ECO_ENDPOINTS=$area/patch.endpoints ECO_SPEF=$results/5_2_route_drt.spef \
        orfs run RUN_SCRIPT="$here/eco_timing.tcl" RUN_LOG_NAME_STEM=eco_timing_5_2_route_drt
      ECO_REPORT=$reports/eco_vt.txt ECO_VT_MARGIN_PS=5 \
        orfs run RUN_SCRIPT="$here/eco_vt.tcl" RUN_LOG_NAME_STEM=eco_3_vt
      ;;
    finish)
      orfs do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
      ;;
    report)
      for database in eco_start 6_final; do
        ECO_INPUT=$database.odb ECO_SDC=eco_start.sdc ECO_REPORT=$reports/eco_timing_$database.txt \
          ECO_ENDPOINTS=$area/patch.endpoints ECO_SPEF=$results/$database.eco.spef \
          orfs run RUN_SCRIPT="$here/eco_timing.tcl" RUN_LOG_NAME_STEM=eco_timing_$database
      done
      openroad -python -exit -no_init "$here/eco_report.py" --start "$results/eco_start.odb" \
        --final "$results/6_final.odb" --chains "$reports/scan_chains.rpt" \
        --clocks "$work/reports/asap7/spr/base/scan_chains.rpt" --except-out "$reports/frozen_except.toml" \
        --plan "$area/patch.json" --out "$reports/eco_cells.txt"
      openroad -python -exit -no_init "$here/eco_picture.py" "$results/6_final.odb" "$area/patch.json" \
        "$reports/eco_cells.png"
      ;;
    *)
      echo "run_eco: unknown step $step"
      exit 1
      ;;
  esac
done
