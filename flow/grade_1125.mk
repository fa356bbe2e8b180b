# SETTINGS OF THE 1.125 GHZ SPEED GRADE (RELEASE 1.2)
# Release 1.1's function at 888 ps, on release 1.0.1's outline, pins and pin
# order. The release settings are read first, and only what the grade changes
# is set again here. The stages run in build/g1125/tree, whose rtl/ is the
# patched RTL of release 1.1 and whose build/flow is build/g1125/flow
# (flow/grade.mk).
include flow/config.mk

# ECO STAGE
# The release's net names are not this layout's.
export ECO_ACCESS_NETS =

# CONSTRAINTS
# Synthesis reads its clock period from this file too.
export SDC_FILE = flow/constraints/grade_1125/phlox_sed_func.sdc

# SCAN PINS
# The chains are stitched by location as in the releases, and then every
# scan pin goes back to its release 1.0.1 position, so that the grade keeps
# that release's pins and pin order.
export SCAN_PIN_FILE = views/phlox_sed.pins
DETAIL_EXTRA_SCRIPT = flow/scripts/scan_pins_fixed.tcl
DETAIL_EXTRA_FILES = $(SCAN_PIN_FILE)
DETAIL_EXTRA_SETTINGS = SCAN_PIN_FILE

# CLOCK BUFFERS ON THE RAILS
# Tree buffers are moved along their rows to within this distance (um) of a
# rail stack once the tree is built. In run r21 two of them stood together
# 9.5 um from the only stack of the u_mask channel, and VDD dropped 3.14%.
export CLOCK_BUFFER_RAIL_REACH = 6
CTS_EXTRA_SCRIPT = flow/scripts/clock_buffer_rails.tcl
CTS_EXTRA_SETTINGS = CLOCK_BUFFER_RAIL_REACH
