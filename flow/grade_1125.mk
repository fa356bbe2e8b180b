# SETTINGS OF THE 1.125 GHZ SPEED GRADE (RELEASE 1.2)
# Release 1.1's function at 888 ps, on release 1.0.1's outline, pins and pin
# order. The release settings are read first, and only what the grade changes
# is set again here. The stages run in build/g1125/tree, whose rtl/ is the
# patched RTL of release 1.1 and whose build/flow is build/g1125/flow
# (flow/grade.mk).
include flow/config.mk

# CONSTRAINTS
# Synthesis reads its clock period from this file too.
export SDC_FILE = flow/constraints/grade_1125/phlox_sed_func.sdc
