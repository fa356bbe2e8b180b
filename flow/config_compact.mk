# SETTINGS OF THE COMPACT DERIVATIVE (RELEASE 1.3)
# Release 1.1's function, clock and port budgets in the slot of the next SoC
# floorplan. The release settings are read first, and only what the
# derivative changes is set again here. The stages run in build/compact/tree,
# whose rtl/ is the patched RTL of release 1.1 (flow/compact.mk).
include flow/config.mk

# ECO STAGE
# The release's net names are not this layout's.
export ECO_ACCESS_NETS =

# FLOORPLAN
# The slot is 185.00 x 123.30 um. The core keeps release 1.0.1's 2.16 um
# margin on the west and south, and its top lies on a multiple of 2.16 um
# (120.96), so that the M4 pins of macros flush with it land on M4 tracks.
# Its width is a whole number of sites.
export DIE_AREA = 0 0 185.00 123.30
export CORE_AREA = 2.16 2.16 182.79 120.96

# MACROS
MACRO_SCRIPT = flow/scripts/macros_compact.tcl
export MACRO_ARRANGEMENT ?= south_east
export MACRO_CHANNEL = 14
export MACRO_WEST_MARGIN = 7.02
FLOORPLAN_EXTRA_SETTINGS += MACRO_ARRANGEMENT MACRO_WEST_MARGIN

# POWER GRID
# Release 1.0.1's grid with the M9 straps at their own pitch and offset,
# taken from the macro row. The channels between facing pin edges repeat
# every 47.52 um (two macros and a channel), eight half pitches of 5.94 um,
# so every channel gets straps at the same places: VSS 0.2 um and VDD
# 3.17 um in from its west row end, then alternating every 2.97 um, and no
# rail runs more than 4.2 um to a strap of its net. At release 1.0.1's
# pitch of 10.8 um the channels fell at different places against the
# straps, and the west row ends of the obs channel were 9.3 um from the
# nearest VSS strap, where the first full build's drop estimate read 3.30%
# (run r25). The macro grid's M8 keeps the release pitch.
PDN_SCRIPT = flow/scripts/pdn_compact.tcl
export PDN_M9_PITCH = 5.94
export PDN_M9_OFFSET = 2.06
FLOORPLAN_EXTRA_SETTINGS += PDN_M9_PITCH PDN_M9_OFFSET

# SPARE CELLS
# Groups of the standard mix, placed and fixed after the grid and before
# the taps and global placement. SPARE_SHARE is the share of the placed
# cells (%) and SPARE_REACH the largest distance (um) from any row position
# to a group.
FLOORPLAN_EXTRA_SCRIPTS = flow/scripts/spare_cells.tcl
export SPARE_SHARE = 1
export SPARE_REACH = 20
FLOORPLAN_EXTRA_SETTINGS += SPARE_SHARE SPARE_REACH TAP_DISTANCE

# CLOCK TREE
# Leaf buffers whose sinks arrive early get delay buffers ahead of them once
# the tree is built, until the skew at SS is within CLOCK_BALANCE_SKEW (ps)
# or no leaf can be delayed by another CLOCK_BALANCE_STEP (ps, the delay of
# one CLOCK_BALANCE_BUFFER) without passing the latest flop. Unbalanced,
# the first tree of the derivative had 82.5 ps of skew at SS (run r24).
CTS_EXTRA_SCRIPT = flow/scripts/clock_balance.tcl
export CLOCK_BALANCE_SKEW = 55
export CLOCK_BALANCE_STEP = 15
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_ROUNDS = 4
CTS_EXTRA_SETTINGS = CLOCK_BALANCE_SKEW CLOCK_BALANCE_STEP CLOCK_BALANCE_BUFFER CLOCK_BALANCE_ROUNDS

# ECO ROUTE
# The ECO stage's router stopped at its 20 iterations with three end-of-line
# keep-outs on M2 around one sorter net (run r26). The block is then routed
# again on the ECO's placement.
ECO_DRC_SCRIPT = flow/scripts/eco_drc.tcl

# SETUP AFTER THE ECO
# The ECO's hold repair left 4.4 ps of setup at SS on the spectrum valid
# into the stall registers, -2.5 ps with the parasitics read before the
# SDC as the sign-off reads them (run r27). LVT cells on the paths under
# ECO_VT_TARGET ps then become SLVT, where every pin keeps ECO_VT_HOLD_GUARD
# ps of hold slack; the guard lies above the port hold margins.
ECO_VT_SCRIPT = flow/scripts/eco_vt.tcl
export ECO_VT_TARGET = 25
export ECO_VT_HOLD_GUARD = 45
export ECO_VT_ROUNDS = 8
ECO_VT_SETTINGS = ECO_VT_TARGET ECO_VT_HOLD_GUARD ECO_VT_ROUNDS

# PINS
PIN_SCRIPT = flow/scripts/pins_compact.tcl
export RELEASE_PIN_FILE = views/phlox_sed.pins
FLOORPLAN_EXTRA_FILES += $(RELEASE_PIN_FILE)
FLOORPLAN_EXTRA_SETTINGS += RELEASE_PIN_FILE

# SCAN PINS
# After stitching, every scan pin goes to its place in the derivative's pin
# file, which the pin script writes with the release order. The spare flops
# stay on the root net, where spare_cells.tcl put them: behind clock gates
# (run r26) the equivalence check left 23 of them undecided.
export SCAN_PIN_FILE = build/flow/reports/scan_pins.txt
DETAIL_EXTRA_SCRIPT = flow/scripts/scan_pins_fixed.tcl
DETAIL_EXTRA_FILES = $(SCAN_PIN_FILE)
DETAIL_EXTRA_SETTINGS = SCAN_PIN_FILE

# FLOORPLAN TARGETS
# check_floorplan.tcl holds the floorplan to these figures instead of the
# releases'. The utilization is that of the cells and macros at the
# floorplan (68.21% in the first build of the derivative), held to +- 1.
# The west pin column is 41.2 um tall and the band under the row 34.8 um,
# so the row leaves at least 7 um free at the west edge of the core for the
# top of the column.
export PLAN_DIE_AREA = 0 0 185.00 123.30
export PLAN_CORE_AREA = 2.16 2.16 182.79 120.96
export PLAN_UTILIZATION = 68
export PLAN_ASPECT = 1.52
export PLAN_CHANNEL = 12 16
export PLAN_WEST_MARGIN = 7

# OWN CHECKS
# The pin file of the derivative's views, from its build tree.
export PIN_ORDER_FILE = ../views/phlox_sed.pins
