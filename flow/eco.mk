.PHONY: eco-src eco-synth eco-layout eco-views eco-checks eco-picture do-eco-src do-eco-synth do-eco-layout

# RELEASE 1.1 (FUNCTIONAL ECO 1)
# The patches in eco/ are applied to a copy of the frozen RTL, model and
# testbench. The frozen sources and stages stay as they are, so the release
# 1.0.1 database is rebuilt exactly and the ECO starts from it.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))

eco-src:
	@$(STAGE) eco-src "$(FROZEN_SOURCES) $(ECO_PATCHES)" "" $(MAKE) --no-print-directory do-eco-src

do-eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $$patch; \
	done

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
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_BUILD)/flow/1_synth.v
	cp $(ECO_ORFS_REPORTS)/synth_stat.txt $(ECO_BUILD)/flow/reports/synth_stat.txt
	python3 $(SCRIPTS)/synth_units.py $(ECO_BUILD)/flow/reports/synth_stat.txt > $(ECO_BUILD)/flow/reports/synth_units.txt
	cat $(ECO_BUILD)/flow/reports/synth_units.txt
