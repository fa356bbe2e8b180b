.PHONY: eco-src eco-synth eco-layout eco-tree eco-final eco-views eco-checks eco-picture do-eco-src do-eco-synth \
  do-eco-layout do-eco-final

# RELEASE 1.1 (FUNCTIONAL ECO 1)
# The patches in eco/ are applied to a copy of the RTL, model and testbench,
# and then the bench patch that every release takes. The sources and stages
# of release 1.0.1 stay as they are, so its database is rebuilt exactly and
# the ECO starts from it.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))

eco-src:
	@$(STAGE) eco-src "$(FROZEN_SOURCES) $(ECO_PATCHES) $(BENCH_PATCH)" "" $(MAKE) --no-print-directory do-eco-src

do-eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $$patch; \
	done
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $(BENCH_PATCH)

# SYNTHESIS OF THE PATCHED RTL
# The frozen settings, with only the source files replaced.
ECO_VERILOG := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_ORFS_RESULTS := $(ECO_BUILD)/orfs/results/asap7/$(DESIGN_NICKNAME)/base
ECO_ORFS_REPORTS := $(ECO_BUILD)/orfs/reports/asap7/$(DESIGN_NICKNAME)/base

eco-synth: eco-src
	@$(STAGE) eco-synth "$(ECO_VERILOG) $(SCRIPTS)/synth_units.py" "$(SYNTH_SETTINGS)" \
	  $(MAKE) --no-print-directory do-eco-synth

do-eco-synth:
	$(ORFS) WORK_HOME=$(ECO_BUILD)/orfs VERILOG_FILES="$(ECO_VERILOG)" clean_synth synth
	mkdir -p $(ECO_BUILD)/flow/reports
	cp $(ECO_ORFS_RESULTS)/1_synth.odb $(ECO_BUILD)/flow/1_synth.odb
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_BUILD)/flow/1_synth.v
	cp $(ECO_ORFS_REPORTS)/synth_stat.txt $(ECO_BUILD)/flow/reports/synth_stat.txt
	python3 $(SCRIPTS)/synth_units.py $(ECO_BUILD)/flow/reports/synth_stat.txt > $(ECO_BUILD)/flow/reports/synth_units.txt
	cat $(ECO_BUILD)/flow/reports/synth_units.txt

# LAYOUT ECO
# The patched cones go into the release database, are placed with every
# other cell locked and routed incrementally.
ECO_LAYOUT_SETTINGS := ASAP7_USE_VT DONT_USE_CELLS CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER NUM_CORES

eco-layout: eco-synth final
	@$(STAGE) eco-layout "$(BUILD)/stamps/final $(BUILD)/stamps/eco-synth $(COMMON) $(SCRIPTS)/eco_function.tcl \
	  eco/peaks_dropped.tcl $(SDC_FILE)" "$(ECO_LAYOUT_SETTINGS)" $(MAKE) --no-print-directory do-eco-layout

do-eco-layout:
	mkdir -p $(ECO_BUILD)/flow
	ECO_PLAN=eco/peaks_dropped.tcl ECO_START_DB=$(BUILD)/6_final.odb ECO_START_SPEF=$(BUILD)/6_final.spef \
	  ECO_NETLIST_DB=$(ECO_BUILD)/flow/1_synth.odb ECO_OUT=$(ECO_BUILD)/flow $(OPENROAD) $(SCRIPTS)/eco_function.tcl

# FINISH, VIEWS AND OWN CHECKS
# The frozen finish stage, views recipe and checks run unchanged in a folder
# whose build/flow is the ECO's, with links to this checkout's files.
ECO_TREE := $(ECO_BUILD)/tree
in_tree = (cd $(ECO_TREE) && $(1))
ECO_MAKE := $(MAKE) --no-print-directory NUM_CORES=$(NUM_CORES)

eco-tree:
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)/build $(ECO_BUILD)/flow
	@for item in Makefile flow tests rtl eco; do ln -s $(CURDIR)/$$item $(ECO_TREE)/$$item; done
	@ln -s $(CURDIR)/$(ECO_BUILD)/flow $(ECO_TREE)/build/flow

eco-final: eco-layout
	@$(STAGE) eco-final "$(BUILD)/stamps/eco-layout $(COMMON) $(SCRIPTS)/finish.tcl $(SDC_FILE)" "$(FINAL_SETTINGS)" \
	  $(MAKE) --no-print-directory do-eco-final

do-eco-final: eco-tree
	cd $(ECO_TREE) && $(OPENROAD) flow/scripts/finish.tcl

eco-views: eco-final eco-tree
	$(call in_tree,$(ECO_MAKE) -o final views)
	rm -rf $(ECO_BUILD)/views
	mv $(ECO_TREE)/build/views $(ECO_BUILD)/views

eco-picture: eco-final eco-tree
	$(call in_tree,$(ECO_MAKE) -o final picture)

# Each check is run whatever the others give, and the target fails if any
# failed. The floorplan check reads the release 1.0.1 floorplan, which the
# ECO keeps, beside the ECO's final database.
eco-checks: eco-final eco-tree
	@status=0; \
	$(call in_tree,$(ECO_MAKE) clock-report CLOCK_DB=build/flow/6_final.odb) || status=1; \
	$(call in_tree,$(ECO_MAKE) port-hold PORT_DB=build/flow/6_final.odb PORT_SPEF=build/flow/6_final.spef) || status=1; \
	$(call in_tree,$(ECO_MAKE) scan-sim SCAN_INPUT=build/flow/6_final.odb \
	  SCAN_REPORT=$(CURDIR)/$(BUILD)/reports/scan_chains.txt) || status=1; \
	$(call in_tree,$(ECO_MAKE) xsim XSIM_INPUT=build/flow/6_final.odb) || status=1; \
	$(call in_tree,VT_DB=build/flow/6_final.odb $(OPENROAD) flow/scripts/check_vt.tcl) || status=1; \
	$(call in_tree,PLACED_DB=build/flow/6_final.odb FLOORPLAN_DB=$(CURDIR)/$(BUILD)/2_1_floorplan.odb \
	  $(ECO_MAKE) check-floorplan) || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-checks: FAILED" >&2; fi; \
	exit $$status
