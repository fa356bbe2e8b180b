export DESIGN_NAME = phlox_sed
export DESIGN_NICKNAME = phlox_sed
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays are never taken as memories, since the block's memories
# are the SRAM macros. Taken as memories, the sorter's entry arrays came out
# as flops named by memory word (entry_bin[0][100]), which the RTL check
# paired with the wrong RTL bits (run r09).
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = flow/constraints/phlox_sed_func.sdc

# MACROS
export ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# The port drivers of the SDC are RVT buffers. Their library is loaded in
# every stage, and its cells are kept out of mapping and repair.
export DRIVER_LIB = asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export ADDITIONAL_LIBS += $(ASAP7_DIR)/lib/NLDM/$(DRIVER_LIB)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DFFHQx4 has no scan twin, and the platform's list overwrites this one
# unless it comes from make's command line.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# FLOORPLAN
export PLACE_SITE = asap7sc7p5t
# The outline of the RTL freeze: 54% utilization at 1.5:1 with a 2.16 um
# margin, in um.
export DIE_AREA = 0 0 206.55 138.24
export CORE_AREA = 2.16 2.16 204.39 136.08
export MACRO_CHANNEL = 18
export MACRO_HALO = 1.08

# PINS
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# POWER GRID
export PDN_STRAP_WIDTH = 1.6
export PDN_STRAP_PITCH = 10.8
export PDN_STRAP_OFFSET = 2.5
export PDN_CUT_PITCH = 0.114

# PLACEMENT
export TAP_DISTANCE = 25
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8

# SCAN PINS
# The chains are stitched by location, which puts each scan pin under its
# chain's first or last flop, and then every scan pin goes back to its place
# in the committed pin view, so that a new layout keeps the release's pins.
# A new placement of the chains moves their end flops, and with them the
# pins (run r32). The grade and the derivative place their pins from the
# same view.
export SCAN_PIN_FILE = views/phlox_sed.pins
DETAIL_EXTRA_SCRIPT = flow/scripts/scan_pins_fixed.tcl
DETAIL_EXTRA_FILES = $(SCAN_PIN_FILE)
DETAIL_EXTRA_SETTINGS = SCAN_PIN_FILE

# ECO STAGE
# The ECO's router found no access point on u_config/low_half[7]$_DFF_P_/SE
# while its scan-enable branch kept its wires, and stopped (DRT-1231, run
# r33), so that net is routed again in the ECO.
export ECO_ACCESS_NETS = net3360

# CLOCK BUFFERS ON THE RAILS
# Once the tree is built, tree buffers are moved along their rows to within
# this distance (um) of a rail stack. A leaf buffer that release 1.0.1 left where the
# tree builder put it dropped VSS by 3.27% (run r33), and the grade, which
# moved them from run r22, never passed 2.7%.
export CLOCK_BUFFER_RAIL_REACH = 6
CTS_EXTRA_SCRIPT = flow/scripts/clock_buffer_rails.tcl
CTS_EXTRA_SETTINGS = CLOCK_BUFFER_RAIL_REACH

# ROUTING
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5

# REPAIR
# repair_design aims this many percent under the Liberty slew limit (320 ps).
# With no margin, 24 pins of one high-fanout sorter net ended 10% over the
# limit once the routed wires were extracted (run r09).
export SLEW_MARGIN = 20
