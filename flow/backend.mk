.PHONY: cts route eco final clock-report port-hold picture views do-cts do-route do-eco do-final

# CLOCK TREE
# Clock gates with more flops than CLOCK_GATE_FANOUT, or spread wider than
# CLOCK_GATE_SPAN (um), are cloned. The tree and the gates are SLVT, because
# the LVT tree missed 350 ps of insertion delay at SS. HOLD_MARGIN is in ps.
export CLOCK_GATE_FANOUT ?= 12
export CLOCK_GATE_SPAN ?= 30
export CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_SL
export CLOCK_BUFFERS ?= BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE ?= 10
export CTS_CLUSTER_DIAMETER ?= 40
export HOLD_MARGIN ?= 10

# Port paths are repaired to PORT_HOLD_MARGIN (ps) of hold slack, the
# specification's port hold margin at FF plus 8 ps for the difference
# between the flow's extraction and the sign-off's.
export PORT_HOLD_MARGIN ?= 40
CTS_SETTINGS := SLEW_MARGIN CLOCK_GATE_FANOUT CLOCK_GATE_SPAN CLOCK_GATE_CELL CLOCK_BUFFERS CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER HOLD_MARGIN PORT_HOLD_MARGIN ASAP7_USE_VT DONT_USE_CELLS CLOCK_WIRE_LAYER MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

# As for place-detail, a settings file may name a script that runs after
# cts.tcl in the same stage. The releases name none.
CTS_EXTRA_SCRIPT ?=
CTS_EXTRA_FILES ?=
CTS_EXTRA_SETTINGS ?=

cts: place-detail
	@$(STAGE) cts "$(BUILD)/stamps/place-detail $(COMMON) $(SCRIPTS)/cts.tcl $(SDC_FILE) $(CTS_EXTRA_SCRIPT) \
	  $(CTS_EXTRA_FILES)" "$(CTS_SETTINGS) $(CTS_EXTRA_SETTINGS)" $(MAKE) --no-print-directory do-cts

do-cts:
	$(OPENROAD) $(SCRIPTS)/cts.tcl
	$(if $(CTS_EXTRA_SCRIPT),$(OPENROAD) $(CTS_EXTRA_SCRIPT))

# CLOCK REPORT
# One session a corner. Both corners are printed before the target fails.
CLOCK_DB ?= $(BUILD)/4_2_cts_repaired.odb
export CLOCK_MAX_LATENCY ?= 350
export CLOCK_MAX_SKEW ?= 80
export CLOCK_DB

clock-report:
	@mkdir -p $(BUILD)/logs; status=0; \
	for corner in SS FF; do \
	  rm -f $(BUILD)/reports/clock_$$corner.txt; \
	  CLOCK_CORNER=$$corner $(OPENROAD) $(SCRIPTS)/clock_report.tcl > $(BUILD)/logs/clock_$$corner.log 2>&1 || status=1; \
	  if [ -f $(BUILD)/reports/clock_$$corner.txt ]; then cat $(BUILD)/reports/clock_$$corner.txt; fi; \
	  grep -h "ERROR\|^Error" $(BUILD)/logs/clock_$$corner.log || true; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-report: FAILED, see $(BUILD)/logs/clock_*.log" >&2; fi; \
	exit $$status

# PORT HOLD
# The worst hold slack of the functional port paths at SS and FF, against
# the specification's figures (ps) for the speed grade. Each figure must
# also cover half the corner's skew plus 6 ps.
PORT_DB ?= $(BUILD)/6_final.odb
PORT_SPEF ?= $(BUILD)/6_final.spef
PORT_HOLD_SS ?= 38
PORT_HOLD_FF ?= 32
export PORT_DB PORT_SPEF

port-hold:
	@mkdir -p $(BUILD)/logs; status=0; \
	for corner in SS FF; do \
	  rm -f $(BUILD)/reports/port_hold_$$corner.txt; \
	  spec=$(PORT_HOLD_SS); [ $$corner = FF ] && spec=$(PORT_HOLD_FF); \
	  PORT_CORNER=$$corner PORT_HOLD_SPEC=$$spec $(OPENROAD) $(SCRIPTS)/port_hold.tcl \
	    > $(BUILD)/logs/port_hold_$$corner.log 2>&1 || status=1; \
	  if [ -f $(BUILD)/reports/port_hold_$$corner.txt ]; then cat $(BUILD)/reports/port_hold_$$corner.txt; fi; \
	  grep -h "ERROR\|^Error" $(BUILD)/logs/port_hold_$$corner.log || true; \
	done; \
	if [ $$status -ne 0 ]; then echo "port-hold: FAILED, see $(BUILD)/logs/port_hold_*.log" >&2; fi; \
	exit $$status

# ROUTING
# Detailed routing starts only when setup and hold at global route are
# within ROUTE_SLACK_ALLOWANCE (ps) of zero.
export ROUTE_SLACK_ALLOWANCE ?= 20
ROUTE_SETTINGS := SLEW_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN ROUTE_SLACK_ALLOWANCE ASAP7_USE_VT DONT_USE_CELLS CLOCK_WIRE_LAYER \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

route: cts
	@$(STAGE) route "$(BUILD)/stamps/cts $(COMMON) $(SCRIPTS)/route.tcl $(SDC_FILE)" "$(ROUTE_SETTINGS)" \
	  $(OPENROAD) $(SCRIPTS)/route.tcl

do-route:
	$(OPENROAD) $(SCRIPTS)/route.tcl

# ECO
# Slew and hold repair on the extracted routed block, with the changed nets
# and the wires next to the new cells routed again. ECO_HOLD_MARGIN is in ps.
export ECO_HOLD_MARGIN ?= 10
export ECO_ACCESS_NETS ?=
ECO_SETTINGS := ECO_ACCESS_NETS ECO_HOLD_MARGIN PORT_HOLD_MARGIN SLEW_MARGIN ASAP7_USE_VT DONT_USE_CELLS CLOCK_WIRE_LAYER \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

# A settings file may name a script that reroutes the nets at the router's
# last markers when the ECO route leaves some (ECO_DRC_SCRIPT). It runs only
# if eco.tcl fails, and must itself fail unless that failure was the
# markers alone and the block ends clean. The releases name none, so their
# ECO stage fails on any marker and their stage key is as before.
ECO_DRC_SCRIPT ?=
ECO_DRC_SETTINGS ?=

# A settings file may also name a script that runs after them, on the
# ECO's database, for setup repair that moves no wire (ECO_VT_SCRIPT). The
# releases name none, and their ECO stage key is as before.
ECO_VT_SCRIPT ?=
ECO_VT_SETTINGS ?=

eco: route
	@$(STAGE) eco "$(BUILD)/stamps/route $(COMMON) $(SCRIPTS)/eco.tcl $(SDC_FILE) $(ECO_DRC_SCRIPT) $(ECO_VT_SCRIPT)" \
	  "$(ECO_SETTINGS) $(ECO_DRC_SETTINGS) $(ECO_VT_SETTINGS)" \
	  $(MAKE) --no-print-directory do-eco

do-eco:
	rm -f $(BUILD)/5_3_eco.odb $(BUILD)/reports/eco_figures.txt $(BUILD)/reports/5_3_eco_drc.rpt
	$(OPENROAD) $(SCRIPTS)/eco.tcl $(if $(ECO_DRC_SCRIPT),|| $(OPENROAD) $(ECO_DRC_SCRIPT))
	$(if $(ECO_VT_SCRIPT),$(OPENROAD) $(ECO_VT_SCRIPT))

# FINISHING
# Fill, extraction, final timing at SS and FF, and the GDS.
FINAL_SETTINGS := ASAP7_USE_VT MACRO_NAMES DESIGN_NAME

final: eco
	@$(STAGE) final "$(BUILD)/stamps/eco $(COMMON) $(SCRIPTS)/finish.tcl $(SDC_FILE)" "$(FINAL_SETTINGS)" \
	  $(OPENROAD) $(SCRIPTS)/finish.tcl

do-final:
	$(OPENROAD) $(SCRIPTS)/finish.tcl

# PICTURES
# The metals of the final GDS for the run records, and the floorplan of the
# final database with each unit in its own colour for the README.
picture:
	$(PYTHON_EXE) $(SCRIPTS)/layout_picture.py $(BUILD)/6_final.gds $(BUILD)/reports/6_final.png
	BOXES_DB=$(BUILD)/6_final.odb BOXES_OUT=$(BUILD)/reports/6_final.boxes $(OPENROAD) $(SCRIPTS)/boxes.tcl
	$(PYTHON_EXE) $(SCRIPTS)/snapshot.py $(BUILD)/reports/6_final.boxes $(BUILD)/reports/6_final_units.png

# HAND-OFF VIEWS
# GDS, LEF abstract, a late and an early Liberty model at SS, TT and FF,
# netlist, SPEF, the SDC of each mode at each corner and the pin order, in
# build/views. Each timing model and each mode at each corner is timed in a
# session of its own. The mode SDCs are read back beside the flow's, and
# port_timing.py sets the models against the block and fails on any
# optimistic figure.
VIEWS_WORK := $(BUILD)/views
MODE_SDC_DIR ?= $(patsubst %/,%,$(dir $(SDC_FILE)))
view_session = $(2) $(OPENROAD) $(3) > $(BUILD)/logs/views_$(1).log 2>&1 || \
  { tail -n 20 $(BUILD)/logs/views_$(1).log; echo "views: $(1) FAILED" >&2; exit 1; }

views: final
	@rm -rf build/views $(VIEWS_WORK)
	@mkdir -p build/views $(VIEWS_WORK) $(BUILD)/logs $(BUILD)/reports
	@for corner in SS TT FF; do \
	  $(call view_session,$$corner,VIEW_CORNER=$$corner,$(SCRIPTS)/views.tcl); \
	  $(PYTHON_EXE) $(SCRIPTS)/model_bounds.py $(VIEWS_WORK)/phlox_sed_$$corner.lib $(VIEWS_WORK)/ports_$$corner.txt \
	    $$corner build/views || exit 1; \
	  VIEW_CORNER=$$corner sta -no_init -exit $(SCRIPTS)/model_readback.tcl > $(BUILD)/logs/views_$${corner}_models.log 2>&1 || \
	    { tail -n 20 $(BUILD)/logs/views_$${corner}_models.log; echo "views: $${corner}_models FAILED" >&2; exit 1; }; \
	done
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(call view_session,$${mode}_$$corner,VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      VIEW_SDC=$(MODE_SDC_DIR)/phlox_sed_$$mode.sdc,$(SCRIPTS)/mode_timing.tcl); \
	    $(PYTHON_EXE) $(SCRIPTS)/mode_sdc.py $(MODE_SDC_DIR)/phlox_sed_$$mode.sdc $$corner \
	      $(VIEWS_WORK)/timing_$${mode}_$${corner}_constraints.txt build/views/phlox_sed_$${mode}_$$corner.sdc || exit 1; \
	    $(call view_session,$${mode}_$${corner}_readback,VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      VIEW_SDC=build/views/phlox_sed_$${mode}_$$corner.sdc,$(SCRIPTS)/mode_timing.tcl); \
	  done; \
	done
	@$(PYTHON_EXE) $(SCRIPTS)/port_timing.py $(VIEWS_WORK) build/views $(BUILD)/reports/views_sdc.txt
	@ls -l build/views
