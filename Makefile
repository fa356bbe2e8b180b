FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME NUM_CORES
export TMPDIR = /tmp
PYTHON_EXE ?= python3

# The settings file. A speed grade names its own (flow/grade.mk).
CONFIG ?= flow/config.mk
include $(CONFIG)

BUILD := build/flow
STAGE := flow/scripts/run_stage.sh
OPENROAD := openroad -no_init -exit
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
  WORK_HOME=$(BUILD)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(DESIGN_NICKNAME)/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/$(DESIGN_NICKNAME)/base

SCRIPTS := flow/scripts
COMMON := $(SCRIPTS)/common.tcl

.PHONY: help synth floorplan place place-detail record check-place check-floorplan do-synth do-floorplan do-place do-place-detail

help:
	@echo "flow targets: synth floorplan place place-detail record check-place check-floorplan"

# SYNTHESIS
# Synthesis reads only the clock period from the SDC, so other edits to the
# constraints do not repeat it.
export SYNTH_PERIOD := $(shell sed -n 's/.*-period \([0-9.]*\).*/\1/p' $(SDC_FILE) | head -n 1)
SYNTH_SETTINGS := SYNTH_SLANG_ARGS DESIGN_NAME VERILOG_FILES SYNTH_PERIOD CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS ABC_AREA \
  SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_HDL_FRONTEND DONT_USE_CELLS ADDITIONAL_LIBS ADDITIONAL_LEFS

synth:
	@$(STAGE) synth "$(VERILOG_FILES) $(SCRIPTS)/synth_units.py" "$(SYNTH_SETTINGS)" \
	  $(MAKE) --no-print-directory do-synth

do-synth:
	$(ORFS) clean_synth synth
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	mkdir -p $(BUILD)/reports
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	python3 $(SCRIPTS)/synth_units.py $(BUILD)/reports/synth_stat.txt > $(BUILD)/reports/synth_units.txt
	cat $(BUILD)/reports/synth_units.txt

# FLOORPLAN
# A settings file may replace the macro, pin and grid scripts, and name
# scripts that run after them in the same stage (FLOORPLAN_EXTRA_SCRIPTS),
# with their own inputs and settings. The releases keep the defaults, so
# their stage key is as before.
MACRO_SCRIPT ?= $(SCRIPTS)/macros.tcl
PIN_SCRIPT ?= $(SCRIPTS)/pins.tcl
PDN_SCRIPT ?= $(SCRIPTS)/pdn.tcl
FLOORPLAN_EXTRA_SCRIPTS ?=
FLOORPLAN_EXTRA_FILES ?=
FLOORPLAN_EXTRA_SETTINGS ?=
FLOORPLAN_SCRIPTS := $(SCRIPTS)/floorplan.tcl $(MACRO_SCRIPT) $(PIN_SCRIPT) $(PDN_SCRIPT)
FLOORPLAN_SETTINGS := DIE_AREA CORE_AREA SCAN_CHAINS PLACE_SITE MACRO_NAMES MACRO_CHANNEL \
  MACRO_HALO IO_PLACER_H IO_PLACER_V PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET PDN_CUT_PITCH \
  ASAP7_USE_VT DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

floorplan: synth
	@$(STAGE) floorplan "$(BUILD)/stamps/synth $(COMMON) $(FLOORPLAN_SCRIPTS) $(FLOORPLAN_EXTRA_SCRIPTS) \
	  $(FLOORPLAN_EXTRA_FILES)" "$(FLOORPLAN_SETTINGS) $(FLOORPLAN_EXTRA_SETTINGS)" \
	  $(MAKE) --no-print-directory do-floorplan

do-floorplan:
	$(foreach script,$(FLOORPLAN_SCRIPTS) $(FLOORPLAN_EXTRA_SCRIPTS),$(OPENROAD) $(script) &&) true

# PLACEMENT
# place is the CI stage: taps, scan flops, global placement and the checks.
PLACE_SETTINGS := TAP_DISTANCE PLACE_DENSITY MACRO_HALO ASAP7_USE_VT DONT_USE_CELLS CLOCK_WIRE_LAYER \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER
DETAIL_SETTINGS := SLEW_MARGIN SCAN_CHAINS ASAP7_USE_VT DONT_USE_CELLS CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER

place: floorplan
	@$(STAGE) place "$(BUILD)/stamps/floorplan $(COMMON) $(SCRIPTS)/place.tcl $(SCRIPTS)/checks.tcl $(SDC_FILE)" \
	  "$(PLACE_SETTINGS)" $(MAKE) --no-print-directory do-place

do-place:
	$(OPENROAD) $(SCRIPTS)/place.tcl

# A settings file may name scripts that run after place_detail.tcl in the
# same stage (DETAIL_EXTRA_SCRIPT), with their own inputs and settings.
DETAIL_EXTRA_SCRIPT ?=
DETAIL_EXTRA_FILES ?=
DETAIL_EXTRA_SETTINGS ?=

place-detail: place
	@$(STAGE) place-detail "$(BUILD)/stamps/place $(COMMON) $(SCRIPTS)/place_detail.tcl $(SCRIPTS)/scan_stitch.tcl \
	  $(SCRIPTS)/timing_report.tcl $(SDC_FILE) $(DETAIL_EXTRA_SCRIPT) $(DETAIL_EXTRA_FILES)" \
	  "$(DETAIL_SETTINGS) $(DETAIL_EXTRA_SETTINGS)" $(MAKE) --no-print-directory do-place-detail

do-place-detail:
	$(OPENROAD) $(SCRIPTS)/place_detail.tcl
	$(foreach script,$(DETAIL_EXTRA_SCRIPT),$(OPENROAD) $(script) &&) true

# RUN RECORD
# Figures, global-route congestion and a picture of the placed block.
record:
	mkdir -p $(BUILD)/logs
	$(OPENROAD) $(SCRIPTS)/figures.tcl > $(BUILD)/logs/record.log 2>&1
	BOXES_DB=$(BUILD)/3_5_scan.odb BOXES_OUT=$(BUILD)/reports/3_5_scan.boxes $(OPENROAD) $(SCRIPTS)/boxes.tcl
	$(PYTHON_EXE) $(SCRIPTS)/snapshot.py $(BUILD)/reports/3_5_scan.boxes $(BUILD)/reports/3_5_scan.png
	cat $(BUILD)/reports/figures.txt

# CHECKS
# check-place repeats the CI stage's checks on a saved database.
CHECK_DB ?= $(BUILD)/3_2_place_gp.odb
CHECK_LEGAL ?= 0
export CHECK_DB CHECK_LEGAL

check-place:
	$(OPENROAD) $(SCRIPTS)/check_place.tcl

check-floorplan:
	$(OPENROAD) $(SCRIPTS)/check_floorplan.tcl

# VERIFICATION AND SIGN-OFF
# The testbench and model are locked, so later changes to them come as a
# patch that every release's bench takes, applied to a copy.
BENCH_PATCH := tb/sweep_pairing_bench.patch
BENCH_SRC := build/bench

.PHONY: bench-src do-bench-src

bench-src:
	@$(STAGE) bench-src "$(sort $(wildcard tb/*.sv)) $(BENCH_PATCH)" "" $(MAKE) --no-print-directory do-bench-src

do-bench-src:
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	patch -p1 --no-backup-if-mismatch --forward -d $(BENCH_SRC) < $(BENCH_PATCH)

# Each signoff run gets its own folder, since a run empties it first.
SIGNOFF_CONFIG := signoff/phlox_sed.toml
SIGNOFF_OUT := build/signoff

.PHONY: bench mutants coverage early ci signoff

bench: bench-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

mutants: bench-src
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/mutants

coverage: bench-src
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/coverage

early: place-detail bench-src
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_5_scan.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

ci:
	NUM_CORES=$(NUM_CORES) tests/ci.sh

# The whole sign-off: hours, so it runs outside CI.
signoff:
	NUM_CORES=$(NUM_CORES) tests/signoff.sh

# CLOCK TREE, ROUTING AND FINISH
include flow/backend.mk

# OWN CHECKS
include tests/checks.mk

# RELEASE 1.1
include flow/eco.mk

# DERIVATIVES: RELEASE 1.2 (1.125 GHZ SPEED GRADE) AND RELEASE 1.3 (COMPACT)
include flow/variant.mk
include flow/grade.mk
include flow/compact.mk
