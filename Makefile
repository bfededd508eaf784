SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3
THREADS := 8

FLOW := build/flow
ORFS_WORK := $(CURDIR)/$(FLOW)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/pawpaw_cpe/base

# SOURCES
# design.json lists the RTL once it exists; FLOW_SOURCES overrides both.
ifneq ($(FLOW_SOURCES),)
RTL_FILES := $(FLOW_SOURCES)
else ifneq ($(wildcard design.json),)
RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin and is kept out so every flop can be swapped.
# Synthesis maps to LVT only, and timing repair brings in SLVT where a path
# needs it, which keeps SLVT to a small share of the cells.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS)

STAGE = mkdir -p $(FLOW)/logs && FLOW_BUILD=$(CURDIR)/$(FLOW) $(OPENROAD) -exit -no_init -threads $(THREADS) \
  -log $(FLOW)/logs/$(1).log flow/$(1).tcl

.PHONY: FORCE
FORCE:

$(FLOW)/synth.stamp: FORCE
	@flow/stamp.sh $@ $(RTL_FILES) flow/config.mk -- $(DONT_USE) $(shell grep -m1 -o -e '-period [0-9.]*' constraints/func.sdc)

$(FLOW)/synth.v: $(FLOW)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL sources"; exit 1; }
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW)/synth.odb
	$(PYTHON_EXE) flow/synth_counts.py $(ORFS_WORK)/reports/asap7/pawpaw_cpe/base/synth_stat.txt > $(FLOW)/synth_counts.txt

.PHONY: synth
synth: $(FLOW)/synth.v

# PHYSICAL STAGES
# Each stage reads the previous database and writes its own. A stage reruns
# when the content of its inputs changes, which its stamp records.
SETTINGS := flow/settings.tcl constraints/func.sdc

$(FLOW)/floorplan.stamp: $(FLOW)/synth.v FORCE
	@flow/stamp.sh $@ $(FLOW)/synth.odb flow/floorplan.tcl $(SETTINGS)
$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(call STAGE,floorplan)

$(FLOW)/grid.stamp: $(FLOW)/floorplan.odb FORCE
	@flow/stamp.sh $@ $(FLOW)/floorplan.odb flow/pdn.tcl $(SETTINGS)
$(FLOW)/grid.odb: $(FLOW)/grid.stamp
	$(call STAGE,pdn)

$(FLOW)/taps.stamp: $(FLOW)/grid.odb FORCE
	@flow/stamp.sh $@ $(FLOW)/grid.odb flow/taps.tcl $(SETTINGS)
$(FLOW)/taps.odb: $(FLOW)/taps.stamp
	$(call STAGE,taps)

$(FLOW)/scan_swap.stamp: $(FLOW)/taps.odb FORCE
	@flow/stamp.sh $@ $(FLOW)/taps.odb flow/scan_swap.tcl $(SETTINGS)
$(FLOW)/scan_swap.odb: $(FLOW)/scan_swap.stamp
	$(call STAGE,scan_swap)

$(FLOW)/global_place.stamp: $(FLOW)/scan_swap.odb FORCE
	@flow/stamp.sh $@ $(FLOW)/scan_swap.odb flow/global_place.tcl $(SETTINGS)
$(FLOW)/global_place.odb: $(FLOW)/global_place.stamp
	$(call STAGE,global_place)

$(FLOW)/scan_stitch.stamp: $(FLOW)/global_place.odb FORCE
	@flow/stamp.sh $@ $(FLOW)/global_place.odb flow/scan_stitch.tcl $(SETTINGS)
$(FLOW)/scan_stitch.odb: $(FLOW)/scan_stitch.stamp
	$(call STAGE,scan_stitch)

$(FLOW)/placed.stamp: $(FLOW)/scan_stitch.odb FORCE
	@flow/stamp.sh $@ $(FLOW)/scan_stitch.odb flow/detail_place.tcl $(SETTINGS)
$(FLOW)/placed.odb: $(FLOW)/placed.stamp
	$(call STAGE,detail_place)

.PHONY: floorplan grid taps scan_swap global_place scan_stitch place
floorplan: $(FLOW)/floorplan.odb
grid: $(FLOW)/grid.odb
taps: $(FLOW)/taps.odb
scan_swap: $(FLOW)/scan_swap.odb
global_place: $(FLOW)/global_place.odb
scan_stitch: $(FLOW)/scan_stitch.odb
place: $(FLOW)/placed.odb

# REPORTS AND CHECKS
$(FLOW)/report.stamp: $(FLOW)/placed.odb FORCE
	@flow/stamp.sh $@ $(FLOW)/placed.odb flow/report.tcl flow/layout_image.py $(SETTINGS)
$(FLOW)/placed_report.txt: $(FLOW)/report.stamp
	$(call STAGE,report)

.PHONY: report check-floorplan check-floorplan-fails ci-flow early
report: $(FLOW)/placed_report.txt

# Floorplan, pin, SRAM, keep-out, layer and chain targets on the placed design.
check-floorplan: $(FLOW)/placed.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py

# The same check on a copy with one stream pin moved to the north edge must fail.
check-floorplan-fails: $(FLOW)/placed.odb
	! $(OPENROAD) -python -exit scripts/check_floorplan.py -- --move-pin 's_axis_tdata[5]'

# Synthesis through global placement and chain stitching, then the
# constraint, macro and supply checks in both modes and the floorplan check.
ci-flow: $(FLOW)/scan_stitch.odb
	FLOW_BUILD=$(CURDIR)/$(FLOW) FLOW_MODE=func $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW)/logs/ci_func.log flow/ci_check.tcl
	FLOW_BUILD=$(CURDIR)/$(FLOW) FLOW_MODE=shift $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW)/logs/ci_shift.log flow/ci_check.tcl
	$(OPENROAD) -python -exit scripts/check_floorplan.py -- --global --placed $(FLOW)/scan_stitch.odb

early: $(FLOW)/placed.odb
	signoff run signoff/pawpaw_cpe.toml --early $(FLOW)/placed.odb

# BACK END AND PROJECT CHECKS
include flow/backend.mk
include scripts/checks.mk
include scripts/clock.mk

# Skew and insertion bounds of the clock tree, from the specification's clock section.
CLOCK_BOUNDS := --max-skew-ps clk=150 --max-insertion-ps clk=500 --max-skew-ps ring_clk=50 --max-insertion-ps ring_clk=300

# SIGN-OFF
# Every stage to GDS and the hand-off views, then the whole sign-off run and
# the project's own checks, which read that run's bench logs.
.PHONY: signoff
signoff: $(FLOW)/final.gds views
	signoff run signoff/pawpaw_cpe.toml -j $(THREADS) --out build/signoff/pawpaw_cpe
	$(MAKE) --no-print-directory check-four-state check-scan check-targets check-clock check-faults check-clock-fault

# TESTS
# make ci is the repository's test command, which CI runs on every landing.
SIGNOFF_RUN := signoff run signoff/pawpaw_cpe.toml -j $(THREADS)
CI_OUT := build/ci

.PHONY: ci model-check function ci-early ci-floorplan ci-checks

model-check:
	$(PYTHON_EXE) -m model.selftest
	mkdir -p $(CI_OUT)
	! $(PYTHON_EXE) -m model.selftest --bad > $(CI_OUT)/model_bad.log 2>&1

function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-early: $(FLOW)/scan_stitch.odb
	$(SIGNOFF_RUN) --early $(FLOW)/scan_stitch.odb --out $(CI_OUT)/early

# The floorplan check passes on the stitched design and fails with one stream pin moved.
ci-floorplan: $(FLOW)/scan_stitch.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py -- --global --placed $(FLOW)/scan_stitch.odb
	! $(OPENROAD) -python -exit scripts/check_floorplan.py -- --global --placed $(FLOW)/scan_stitch.odb --move-pin 's_axis_tdata[5]'

ci-checks: $(FLOW)/scan_stitch.odb
	$(MAKE) --no-print-directory check-four-state check-scan check-targets check-faults \
	  CHECK_ODB=$(FLOW)/scan_stitch.odb BENCH_LOGS=$(CI_OUT)/function/bench

ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-floorplan
	$(MAKE) --no-print-directory ci-checks
	@echo "ci: 7 passed, 0 failed"
