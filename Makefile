# ==============================================================================
# Makefile : spr flow from synthesis to GDS and sign-off
# ==============================================================================

ROOT      := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# FLOW_WORK moves a long run away from the CI work area (build/flow).
WORK      := $(abspath $(or $(FLOW_WORK),$(ROOT)/build/flow))
RESULTS   := $(WORK)/results/asap7/spr/base
STAMPS    := $(WORK)/stamps
DONT_USE  := $(WORK)/dont_use.txt
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$$(tr '\n' ' ' < $(DONT_USE))"

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
# Each stamp is rewritten only when the content of its inputs changes.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))' 2>/dev/null)
RTL_FILES := $(or $(SPR_RTL),$(DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/synth.inputs $(RTL_FILES) design.json \
                  flow/config.mk flow/dont_use.py constraints/spr_func.sdc)
FLOORPLAN_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/floorplan.inputs flow/outline.py flow/plan.tcl \
                  flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl)
PLACE_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/place.inputs flow/config.mk flow/set_rc.tcl \
                  flow/fence_hold.tcl flow/fence_release.tcl flow/place_post.tcl flow/gate_place.tcl \
                  flow/scan_stitch.tcl flow/anchors.tcl flow/anchors.tsv)

.PHONY: synth floorplan place report-place early check-floorplan ci-flow clean cts grt route eco final reports sizing sram-guard \
        signoff scan-sim reset-sim bench-lanes formal formal-fault

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# A fresh checkout is newer than a kept work area, so the list is replaced
# only when its content changes, to avoid a new synthesis.
$(DONT_USE): flow/dont_use.py
	python3 flow/dont_use.py --out $@.new --report $(WORK)/dont_use_report.txt
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/synth.done: $(SYNTH_INPUTS) $(DONT_USE)
	@test -n "$(RTL_FILES)" || { echo "no RTL: rtl/*.sv is empty and design.json names no files"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

# ------------------------------------------------------------------------------
# Floorplan, macros, taps and power grid
# ------------------------------------------------------------------------------
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(FLOORPLAN_INPUTS)
	python3 flow/outline.py --netlist $(RESULTS)/1_2_yosys.v --out $(WORK)/outline.mk \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	        $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	python3 flow/check_sdc.py --project constraints/spr_func.sdc $(RESULTS)/2_floorplan.sdc
	touch $@

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(PLACE_INPUTS)
	$(ORFS) clean_place
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	touch $@

# Slow-corner slack and a picture of the placed block
report-place: place
	echo 'source $(ROOT)/flow/placed_report.tcl' | QT_QPA_PLATFORM=offscreen \
	  $(ORFS) GUI_TIMING=1 open_3_3_place_gp.odb
	cat $(WORK)/reports/asap7/spr/base/placed_slack.txt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-floorplan: place
	openroad -python -exit -no_init flow/check_floorplan.py $(RESULTS)/3_3_place_gp.odb flow/config.mk

early: place
	signoff run signoff/spr.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

ci-flow: synth floorplan place check-floorplan early

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------
# These run the ORFS steps directly from the placed results, because the
# stock targets would redo synthesis whenever config.mk is newer than its
# netlist. Each stage keeps its database and is redone only when its own
# inputs or an earlier stage change. Detailed routing starts only when global
# routing left no overflow. The global-route stage ends by moving register
# clock pins over the slew limit to a nearer leaf (flow/grt_post.tcl, given
# on the command line since config.mk is an input of synthesis and
# placement). The detailed-routed database is kept as 5_2_route_drt.odb, and
# the repair on routed parasitics (flow/eco.tcl) writes 5_2_route.odb from it.
CTS_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/cts.inputs flow/cts_pre.tcl flow/post_cts.tcl flow/sram_guard.tcl)
GRT_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/grt.inputs flow/grt_pre.tcl flow/grt_post.tcl flow/clock_leaves.tcl flow/grt_overflow.py)
ECO_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/eco.inputs flow/eco.tcl flow/eco_route.tcl flow/vt_swaps.tcl flow/sram_guard.tcl)
HOLD_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/hold.inputs flow/vt_swap.tcl flow/vt_swaps.tcl flow/sram_guard.tcl)
SINKS_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/sinks.inputs flow/clock_sinks.tcl flow/clock_leaves.tcl flow/eco_route.tcl)
RETIME_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/retime.inputs flow/vt_final.tcl flow/vt_swaps.tcl flow/sram_guard.tcl)
FINAL_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/final.inputs flow/layer_rc.tcl)

cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/retime.done
final: $(STAMPS)/final.done

$(STAMPS)/cts.done: $(STAMPS)/place.done $(CTS_INPUTS)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	echo 'source $(ROOT)/flow/stage_timing.tcl' | SPR_STAGE=4_cts $(ORFS) GUI_TIMING=1 open_4_cts.odb
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/cts.done $(GRT_INPUTS)
	$(ORFS) do-5_1_grt POST_GLOBAL_ROUTE_TCL=$(ROOT)/flow/grt_post.tcl
	cat $(WORK)/reports/asap7/spr/base/5_1_clock_sinks.rpt
	python3 flow/grt_overflow.py $(WORK)/logs/asap7/spr/base/5_1_grt.log
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	touch $@

$(STAMPS)/eco.done: $(STAMPS)/route.done $(ECO_INPUTS)
	for step in extract repair check; do \
	  SPR_ECO_STEP=$$step $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_$$step || exit 1; \
	done
	cat $(WORK)/reports/asap7/spr/base/5_2_eco.rpt
	touch $@

# The repaired database is kept as 5_2_route_eco.odb, and the Vt swaps for
# the last timing misses (flow/vt_swap.tcl) write 5_2_route_vt.odb from it.
# Clock pins of slow slew then move to a nearer leaf (flow/clock_sinks.tcl),
# which writes 5_2_route.odb. That database is kept as 5_2_route_sinks.odb,
# and flow/vt_final.tcl extracts it and makes the swaps again, since the
# moves' detailed route changes wires across the die; it writes
# 5_2_route.odb.
$(STAMPS)/hold.done: $(STAMPS)/eco.done $(HOLD_INPUTS)
	test $(RESULTS)/5_2_route_eco.odb -nt $(STAMPS)/eco.done || cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_eco.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_2_vt_swap
	cat $(WORK)/reports/asap7/spr/base/5_2_vt_swap.rpt
	touch $@

$(STAMPS)/sinks.done: $(STAMPS)/hold.done $(SINKS_INPUTS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/clock_sinks.tcl RUN_LOG_NAME_STEM=5_2_clock_sinks
	cat $(WORK)/reports/asap7/spr/base/5_2_clock_sinks.rpt
	touch $@

$(STAMPS)/retime.done: $(STAMPS)/sinks.done $(RETIME_INPUTS)
	test $(RESULTS)/5_2_route_sinks.odb -nt $(STAMPS)/sinks.done || cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_sinks.odb
	for step in extract swap; do \
	  SPR_VT_STEP=$$step $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/vt_final.tcl RUN_LOG_NAME_STEM=5_2_vt_final_$$step || exit 1; \
	done
	cat $(WORK)/reports/asap7/spr/base/5_2_vt_final.rpt
	touch $@

$(STAMPS)/final.done: $(STAMPS)/retime.done $(FINAL_INPUTS)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(MAKE) reports
	touch $@

# Slack at both corners, clock arrivals, the approved-cell report, the bump
# feed points against the grid, and a picture
reports:
	python3 flow/check_sdc.py --project constraints/spr_func.sdc $(RESULTS)/2_floorplan.sdc \
	  $(RESULTS)/3_place.sdc $(RESULTS)/4_cts.sdc $(RESULTS)/5_1_grt.sdc $(RESULTS)/6_final.sdc
	echo 'source $(ROOT)/flow/stage_timing.tcl' | SPR_STAGE=6_final SPR_SPEF=$(RESULTS)/6_final.spef \
	  $(ORFS) GUI_TIMING=1 open_6_final.odb
	echo 'source $(ROOT)/flow/clock_report.tcl' | SPR_STAGE=6_final SPR_SPEF=$(RESULTS)/6_final.spef \
	  $(ORFS) GUI_TIMING=1 open_6_final.odb
	openroad -python -exit -no_init flow/cell_report.py --db $(RESULTS)/6_final.odb --dont-use $(DONT_USE) \
	  --out $(WORK)/reports/asap7/spr/base/6_final_cells.txt $(if $(CELL_BAR),--bar $(CELL_BAR))
	openroad -python -exit -no_init flow/bumps.py --db $(RESULTS)/6_final.odb --out signoff/spr.bumps.toml --check
	echo 'source $(ROOT)/flow/final_picture.tcl' | QT_QPA_PLATFORM=offscreen \
	  $(ORFS) GUI_TIMING=0 open_6_final.odb

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# The newest netlist of the work area is shifted: routed if it exists, else
# the newest database written out as Verilog. SCAN_BREAK=1 reconnects one SI
# first, and the run must then fail.
scan-sim:
	python3 tests/scan/scan_sim.py --work $(WORK) --variant $(or $(SCAN_VARIANT),base) \
	  --out $(WORK)/scan_sim$(if $(SCAN_VARIANT),_$(SCAN_VARIANT)) $(if $(SCAN_BREAK),--break-chain)

# ------------------------------------------------------------------------------
# Sign-off from a clean checkout
# ------------------------------------------------------------------------------
# Every stage is redone that its inputs call for, so an empty work area
# builds the whole block. The floorplan checks run after the GDS, so that one
# failed check still leaves a full layout for sign-off to judge. Any failure
# fails the target.
signoff: final
	status=0; \
	$(MAKE) -j3 views || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) unit || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) sram-guard || status=1; \
	signoff run signoff/spr.toml -D work=$(WORK) -j $(NUM_CORES) --out build/signoff/spr || status=1; \
	exit $$status

# Four-state reset simulation of the RTL
reset-sim:
	bash tests/reset/run.sh

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps \
	       $(WORK)/outline.mk $(WORK)/dont_use.txt $(WORK)/dont_use_report.txt build/signoff/early

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------
UNIT_MODELS := tests/unit/icg_model.sv tb/models/sram_mirror_pkg.sv tb/models/fakeram7_128x64.sv

unit: unit-fifo unit-regs

unit-fifo:
	mkdir -p build/unit
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module spr_sram_fifo_tb \
	  -Mdir build/unit/fifo -o bench $(UNIT_MODELS) rtl/spr_clock_gate.sv rtl/spr_sram_128x64.sv \
	  rtl/spr_sram_fifo.sv tests/unit/spr_sram_fifo_tb.sv >build/unit-fifo.log 2>&1 || { cat build/unit-fifo.log; exit 1; }
	build/unit/fifo/bench | tee build/unit-fifo.run | tail -3
	grep -q '^PASS' build/unit-fifo.run

unit-regs:
	mkdir -p build/unit
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module spr_regs_tb \
	  -Mdir build/unit/regs -o bench tests/unit/icg_model.sv rtl/spr_clock_gate.sv rtl/spr_sync.sv \
	  rtl/spr_regs.sv tests/unit/spr_regs_tb.sv >build/unit-regs.log 2>&1 || { cat build/unit-regs.log; exit 1; }
	build/unit/regs/bench | tee build/unit-regs.run | tail -3
	grep -q '^PASS' build/unit-regs.run

# ------------------------------------------------------------------------------
# Top-level bench at other lane counts
# ------------------------------------------------------------------------------
# At each count in BENCH_LANES, a workload run on one-pixel strings (case
# workload_single), and besides at counts other than 4, which the sign-off
# bench covers, the workload run (on case workload_long at 8 lanes) and the
# latency run, and at every count the period run, which checks the cycles
# between back-to-back CTUs at the sample stream against 6,400 / LANES, and
# the runs of rebuild_idle, close_disabled, fetch_idle, fetch_header and
# reject_idle. With
# BENCH_LANES_FAULT=1 one word of the latency records falls due two cycles
# early (four at 2 and 8 lanes), and with BENCH_LANES_FAULT=period only the
# period runs are made, against a bound of 767 cycles. The target must then
# fail.
BENCH_LANES ?= 2 4 8

bench-lanes:
	bash tests/lanes/run.sh $(if $(filter period,$(BENCH_LANES_FAULT)),--fault-period,$(if $(BENCH_LANES_FAULT),--fault)) \
	  $(BENCH_LANES)

# ------------------------------------------------------------------------------
# Formal proof of the chroma queue order
# ------------------------------------------------------------------------------
# formal proves the order by k-induction at 4 and 8 lanes, one task after the
# other, and fails unless sby passes both. formal-fault runs the same tasks
# on a copy of spr_staging.sv with a planted fault and passes only when each
# fails there on the order assertion.
FORMAL_WORK  := $(ROOT)/build/formal
FORMAL_TASKS := lanes4 lanes8

formal:
	mkdir -p $(FORMAL_WORK)
	cd tests/formal && for task in $(FORMAL_TASKS); do \
	  sby -f staging_order.sby -d $(FORMAL_WORK)/prove_$$task $$task >$(FORMAL_WORK)/prove_$$task.log 2>&1 || \
	    { tail -20 $(FORMAL_WORK)/prove_$$task.log; exit 1; }; \
	  grep -E "summary|DONE" $(FORMAL_WORK)/prove_$$task.log; \
	done

formal-fault:
	bash tests/formal/fault.sh $(FORMAL_WORK)/fault

# ------------------------------------------------------------------------------
# Sign-off checks run in CI
# ------------------------------------------------------------------------------
test-signoff:
	signoff run signoff/spr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# ------------------------------------------------------------------------------
# Synthesis at each lane count
# ------------------------------------------------------------------------------
# The RTL is copied with another LANES default, because the top's parameter
# is the only one that sets it. Each count has a work area of its own, and
# its cells and slack without wires go to reports/.../synth_sizing.txt.
SIZING_LANES ?= 2 4 8

sizing: $(DONT_USE)
	for lanes in $(SIZING_LANES); do \
	  work=$(ROOT)/build/sizing/lanes$$lanes; \
	  rm -rf $$work/rtl && mkdir -p $$work/rtl && cp rtl/*.sv $$work/rtl/ || exit 1; \
	  sed -i "s/^  parameter int LANES = 4$$/  parameter int LANES = $$lanes/" $$work/rtl/spr.sv; \
	  grep -q "^  parameter int LANES = $$lanes$$" $$work/rtl/spr.sv || { echo "LANES not set in the copy"; exit 1; }; \
	  mkdir -p $$work/flow && cp $(DONT_USE) $$work/flow/dont_use.txt || exit 1; \
	  $(MAKE) synth FLOW_WORK=$$work/flow SPR_RTL="$(addprefix $$work/,$(DESIGN_FILES))" || exit 1; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$$work/flow NUM_CORES=$(NUM_CORES) \
	    SPR_RTL="$(addprefix $$work/,$(DESIGN_FILES))" DONT_USE_CELLS="$$(tr '\n' ' ' < $(DONT_USE))" \
	    run RUN_SCRIPT=$(ROOT)/flow/synth_timing.tcl RUN_LOG_NAME_STEM=synth_sizing || exit 1; \
	done
	for lanes in $(SIZING_LANES); do \
	  echo "LANES $$lanes: $$(tr '\n' ' ' < build/sizing/lanes$$lanes/flow/reports/asap7/spr/base/synth_sizing.txt)"; \
	done

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each OpenROAD session runs on VIEW_THREADS threads, so make -j3 with the
# default uses three. VIEWS_FAULT=rename or edge plants a fault in the LEF as
# checked, and the target must then fail.
VIEWS        := $(WORK)/views
VIEWS_WORK   := $(WORK)/views_work
VIEW_THREADS ?= 1
VIEW_ODB     := $(RESULTS)/6_final.odb
VIEW_OPENROAD = openroad -no_splash -no_init -threads $(VIEW_THREADS) -exit

# ASAP7 ships one set of extraction rules, so sign-off's SS, TT and FF
# parasitics equal the flow's 6_final.spef (on P8 they differed only in the
# date line). Every corner reads 6_final.spef, which keeps the views off
# sign-off's folder, emptied by each sign-off run. VIEW_SPEF_SS and the others
# can name sign-off's copies instead.
VIEW_SPEF_SS ?= $(RESULTS)/6_final.spef
VIEW_SPEF_TT ?= $(RESULTS)/6_final.spef
VIEW_SPEF_FF ?= $(RESULTS)/6_final.spef

# Standard cells of one corner in the flow's threshold voltages, and the SRAMs.
# The names are the platform's. A wildcard on the date also matched the file
# that SIMPLE_RVT_FF_nldm_211120 links to, and read that library twice.
VIEW_VTS := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
VIEW_CELL_LIBS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz
view_seq = $(foreach vt,$(VIEW_VTS),$(VIEWS_WORK)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
view_libs = $(foreach name,$(VIEW_CELL_LIBS),$(foreach vt,$(VIEW_VTS), \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(name)))) \
            $(call view_seq,$(1)) \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The kit's ICG arcs carry a when condition under which OpenSTA passes no
# clock edge once SE is held at 1, so shift mode lost every gated register
# from the mean arrival. The sessions read copies without it. Functional
# views came out the same with either.
$(VIEWS_WORK)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< >$@
	! grep -q 'when : "(ENA)' $@

VIEW_CORNER_ss := SS
VIEW_CORNER_tt := TT
VIEW_CORNER_ff := FF

VIEW_FILES := $(VIEWS)/spr.gds $(VIEWS)/spr.lef $(VIEWS)/spr.v $(VIEWS)/spr_pg.v \
              $(VIEWS)/spr_func.sdc $(VIEWS)/spr_shift.sdc \
              $(foreach corner,ss tt ff,$(VIEWS)/spr_$(corner).lib $(VIEWS)/spr_$(corner).spef)

.PHONY: views
views: $(VIEW_FILES)
	python3 flow/check_views.py --views $(VIEWS) --rtl rtl/spr.sv --synth $(RESULTS)/1_2_yosys.v \
	  --gds-source $(RESULTS)/6_final.gds $(if $(VIEWS_FAULT),--fault $(VIEWS_FAULT))

$(VIEWS)/spr.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# ------------------------------------------------------------------------------
# SRAM pin slack against the guard bands
# ------------------------------------------------------------------------------
# SRAM_GUARD_FAULT=1 raises every guard by 1 ns, and the target must then fail.
sram-guard: $(call view_seq,SS) $(call view_seq,FF)
	mkdir -p $(VIEWS_WORK)
	python3 flow/sram_guard.py --tcl $(VIEWS_WORK)/sram_guards.tcl
	$(if $(SRAM_GUARD_FAULT),awk '/^dict/ { $$NF += 1000 } { print }' $(VIEWS_WORK)/sram_guards.tcl >$(VIEWS_WORK)/sram_guards.fault && \
	  mv $(VIEWS_WORK)/sram_guards.fault $(VIEWS_WORK)/sram_guards.tcl)
	status=0; for corner in SS FF; do \
	  libs="$(call view_libs,SS)"; test $$corner = FF && libs="$(call view_libs,FF)"; \
	  SPR_GUARD_CORNER=$$corner SPR_GUARD_LIBS="$$libs" SPR_GUARD_ODB=$(VIEW_ODB) SPR_GUARD_SPEF=$(VIEW_SPEF_SS) \
	    SPR_GUARD_SDC=constraints/spr_func.sdc SPR_GUARD_TABLE=$(VIEWS_WORK)/sram_guards.tcl \
	    $(VIEW_OPENROAD) flow/sram_slack.tcl >$(VIEWS_WORK)/sram_slack_$$corner.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL)' $(VIEWS_WORK)/sram_slack_$$corner.log | tee $(VIEWS_WORK)/sram_slack_$$corner.txt; \
	  grep -q '^FAIL' $(VIEWS_WORK)/sram_slack_$$corner.txt && status=1; \
	  grep -q '^pass' $(VIEWS_WORK)/sram_slack_$$corner.txt || status=1; \
	done; exit $$status

.SECONDEXPANSION:
.PRECIOUS: $(VIEWS_WORK)/arrival_%.tsv $(VIEWS_WORK)/lib/%.lib
$(VIEWS)/spr_%.spef: $$(VIEW_SPEF_$$(VIEW_CORNER_$$*))
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/spr.lef $(VIEWS)/spr.v $(VIEWS)/spr_pg.v &: $(VIEW_ODB) flow/views_layout.tcl
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	SPR_VIEWS_ODB=$(VIEW_ODB) SPR_VIEWS_DIR=$(VIEWS) \
	  $(VIEW_OPENROAD) flow/views_layout.tcl >$(VIEWS_WORK)/layout.log 2>&1 || { tail $(VIEWS_WORK)/layout.log; rm -f $(VIEWS)/spr.lef $(VIEWS)/spr.v $(VIEWS)/spr_pg.v; exit 1; }

# The port budgets' reference registers, found with all three corners loaded
$(VIEWS_WORK)/arrival_%.tsv: constraints/spr_%.sdc flow/views_arrival.tcl $(VIEW_ODB) $(VIEW_SPEF_SS) $(VIEW_SPEF_TT) \
                             $(VIEW_SPEF_FF) $(call view_seq,SS) $(call view_seq,TT) $(call view_seq,FF)
	mkdir -p $(VIEWS_WORK)
	SPR_VIEWS_ODB=$(VIEW_ODB) SPR_VIEWS_SDC=$< SPR_VIEWS_OUT=$@ SPR_VIEWS_CORNERS="SS TT FF" \
	  SPR_VIEWS_LIBS_SS="$(call view_libs,SS)" SPR_VIEWS_LIBS_TT="$(call view_libs,TT)" \
	  SPR_VIEWS_LIBS_FF="$(call view_libs,FF)" SPR_VIEWS_SPEF_SS=$(VIEW_SPEF_SS) \
	  SPR_VIEWS_SPEF_TT=$(VIEW_SPEF_TT) SPR_VIEWS_SPEF_FF=$(VIEW_SPEF_FF) \
	  $(VIEW_OPENROAD) flow/views_arrival.tcl >$(VIEWS_WORK)/arrival_$*.log 2>&1 || { tail $(VIEWS_WORK)/arrival_$*.log; rm -f $@; exit 1; }

$(VIEWS)/spr_%.sdc: constraints/spr_%.sdc $(VIEWS_WORK)/arrival_%.tsv flow/views_sdc.py
	mkdir -p $(VIEWS)
	python3 flow/views_sdc.py --sdc $< --arrivals $(VIEWS_WORK)/arrival_$*.tsv --out $@

# One session a corner, from the functional SDC
$(VIEWS)/spr_%.lib: $(VIEWS)/spr_func.sdc flow/views_liberty.tcl $(VIEW_ODB) $$(VIEW_SPEF_$$(VIEW_CORNER_$$*)) \
                    $$(call view_seq,$$(VIEW_CORNER_$$*))
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	SPR_VIEWS_ODB=$(VIEW_ODB) SPR_VIEWS_CORNER=$(VIEW_CORNER_$*) SPR_VIEWS_LIBS="$(call view_libs,$(VIEW_CORNER_$*))" \
	  SPR_VIEWS_SPEF=$(VIEW_SPEF_$(VIEW_CORNER_$*)) SPR_VIEWS_SDC=$(VIEWS)/spr_func.sdc \
	  SPR_VIEWS_MODEL_SDC=$(VIEWS_WORK)/spr_func_$*_model.sdc SPR_VIEWS_OUT=$@ \
	  $(VIEW_OPENROAD) flow/views_liberty.tcl >$(VIEWS_WORK)/liberty_$*.log 2>&1 || { tail $(VIEWS_WORK)/liberty_$*.log; rm -f $@; exit 1; }
