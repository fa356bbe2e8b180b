# RELEASE 1.3: THE COMPACT DERIVATIVE
# The port hold margins are the larger of the specification's figures and
# half the derivative's own skew plus 6 ps, which port_hold.tcl also checks.
# At SS the derivative's skew (64.2 ps in run r26) gives 38.1 ps, above the
# specification's 38 ps, so its margin there is 39 ps. At FF the
# specification's 32 ps binds.
COMPACT_BUILD := build/compact
compact_PORT_HOLD_SS := 39
compact_PORT_HOLD_FF := 32
$(eval $(call variant,compact,flow/config_compact.mk,$(COMPACT_BUILD)))

# The spare cells on the final database against the floorplan that placed
# them, and the pin order of the derivative's views against release 1.0.1's.
compact_EXTRA_CHECKS := check-spares check-pin-order
