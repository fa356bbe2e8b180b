.PHONY: scan-sim xsim check-pin-order check-spares

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -exit
PYTHON_EXE ?= python3
CHECKS := build/checks
CELL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# INPUTS
# Either input can be a database or a netlist, for example
# build/flow/6_final.odb or build/flow/6_final.v. A database is written out
# again on every run, because this flow never judges outputs by date.
SCAN_INPUT ?= build/flow/3_5_scan.odb
SCAN_REPORT ?= build/flow/reports/scan_chains.txt
SCAN_CHAINS ?= 8
XSIM_INPUT ?= build/flow/1_synth.v

netlist_of = $(if $(filter %.odb,$(1)),$(2)/$(basename $(notdir $(1))).v,$(1))
write_netlist = test -f $(1) || { echo "cannot read $(1)" >&2; exit 1; }; \
  $(if $(filter %.odb,$(1)),NETLIST_DB=$(1) NETLIST_OUT=$(call netlist_of,$(1),$(2)) \
  $(OPENROAD) flow/scripts/write_netlist.tcl > $(2)/write_netlist.log 2>&1 || { cat $(2)/write_netlist.log; exit 1; })

# SCAN SHIFT
# The simulation still runs after a trace error such as a net with two
# drivers, as long as every chain reaches its scan_out, so that the effect
# of the error shows at the port.
SCAN_WORK := $(CHECKS)/scan
SCAN_FILE = $(call netlist_of,$(SCAN_INPUT),$(SCAN_WORK))

scan-sim:
	@rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	@$(call write_netlist,$(SCAN_INPUT),$(SCAN_WORK))
	$(PYTHON_EXE) flow/scripts/cell_models.py --liberty $(CELL_LIBERTY) --output $(SCAN_WORK)/cells.v $(SCAN_FILE)
	@status=0; \
	$(PYTHON_EXE) flow/scripts/scan_trace.py --liberty $(CELL_LIBERTY) $(if $(strip $(SCAN_REPORT)),--report $(SCAN_REPORT)) \
	  --expect $(SCAN_WORK)/expect.txt --summary $(SCAN_WORK)/trace.txt $(SCAN_FILE) || status=1; \
	if [ "$$(awk '$$2 > 0' $(SCAN_WORK)/expect.txt 2>/dev/null | wc -l)" -ne $(SCAN_CHAINS) ]; then \
	  echo "scan-sim: FAIL, not every chain could be traced" >&2; exit 1; \
	fi; \
	iverilog -g2012 -Pscan_shift_tb.CHAINS=$(SCAN_CHAINS) -s scan_shift_tb -o $(SCAN_WORK)/shift.vvp \
	  tests/scan_shift_tb.sv $(SCAN_FILE) $(SCAN_WORK)/cells.v > $(SCAN_WORK)/compile.log 2>&1 \
	  || { cat $(SCAN_WORK)/compile.log; exit 1; }; \
	vvp -n $(SCAN_WORK)/shift.vvp +expect=$(SCAN_WORK)/expect.txt > $(SCAN_WORK)/shift.log 2>&1 || status=1; \
	grep "^scan-sim" $(SCAN_WORK)/shift.log; \
	grep -qx "scan-sim: shift PASS" $(SCAN_WORK)/shift.log || status=1; \
	if [ $$status -ne 0 ]; then echo "scan-sim: FAILED, see $(SCAN_WORK)" >&2; else echo "scan-sim: PASS"; fi; \
	exit $$status

# FOUR-STATE RESET
XSIM_WORK := $(CHECKS)/xsim
XSIM_FILE = $(call netlist_of,$(XSIM_INPUT),$(XSIM_WORK))

xsim:
	@rm -rf $(XSIM_WORK) && mkdir -p $(XSIM_WORK)
	@$(call write_netlist,$(XSIM_INPUT),$(XSIM_WORK))
	$(PYTHON_EXE) flow/scripts/cell_models.py --liberty $(CELL_LIBERTY) --output $(XSIM_WORK)/cells.v $(XSIM_FILE)
	@status=0; \
	iverilog -g2012 -s reset_xsim_tb -o $(XSIM_WORK)/reset.vvp tests/reset_xsim_tb.sv $(XSIM_FILE) \
	  $(XSIM_WORK)/cells.v > $(XSIM_WORK)/compile.log 2>&1 || { cat $(XSIM_WORK)/compile.log; exit 1; }; \
	vvp -n $(XSIM_WORK)/reset.vvp > $(XSIM_WORK)/reset.log 2>&1 || status=1; \
	grep "^xsim" $(XSIM_WORK)/reset.log; \
	grep -qx "xsim: PASS" $(XSIM_WORK)/reset.log || status=1; \
	if [ $$status -ne 0 ]; then echo "xsim: FAILED, see $(XSIM_WORK)" >&2; fi; \
	exit $$status

# PIN ORDER
# A built pin file against release 1.0.1's committed one: ports, sides,
# layers and order, and the bus spacing on the west and east edges.
PIN_ORDER_FILE ?= build/views/phlox_sed.pins
PIN_ORDER_REFERENCE ?= views/phlox_sed.pins

check-pin-order:
	$(PYTHON_EXE) flow/scripts/check_pin_order.py $(PIN_ORDER_FILE) $(PIN_ORDER_REFERENCE)

# SPARE CELLS
# The spares of a later database against those of the floorplan that
# placed them. SPARE_REACH is in um.
SPARE_DB ?= build/flow/6_final.odb
SPARE_PLAN_DB ?= build/flow/2_4_pdn.odb
SPARE_REACH ?= 20

check-spares:
	SPARE_DB=$(SPARE_DB) SPARE_PLAN_DB=$(SPARE_PLAN_DB) SPARE_REACH=$(SPARE_REACH) $(OPENROAD) flow/scripts/check_spares.tcl
