# ==============================================================================
# Makefile : spr flow from synthesis to global placement
# ==============================================================================

ROOT      := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK      := $(ROOT)/build/flow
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
PLACE_INPUTS := $(shell python3 flow/stamp.py $(STAMPS)/place.inputs flow/config.mk \
                  flow/fence_hold.tcl flow/fence_release.tcl)

.PHONY: synth floorplan place report-place early check-floorplan ci-flow clean

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(DONT_USE): flow/dont_use.py
	python3 flow/dont_use.py --out $@ --report $(WORK)/dont_use_report.txt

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
	signoff run signoff/spr.toml --early build/flow/results/asap7/spr/base/3_3_place_gp.odb --out build/signoff/early

ci-flow: synth floorplan place check-floorplan early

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
# Sign-off checks run in CI
# ------------------------------------------------------------------------------
test-signoff:
	signoff run signoff/spr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci
