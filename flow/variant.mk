# DERIVATIVES OF RELEASE 1.1
# A variant runs the release stages with its own settings file in a folder
# of its own: BUILD/tree holds links to this checkout's Makefile, flow,
# tests, eco, tb, views and variant folders, its rtl/ is the patched RTL of
# release 1.1 (make eco-src), and its build/flow is BUILD/flow. The release
# builds in build/flow and build/eco are not touched.
#
# $(eval $(call variant,NAME,SETTINGS,BUILD)) gives NAME-synth to
# NAME-final, NAME-record, NAME-picture, NAME-views and NAME-checks. A
# variant adds own checks to NAME-checks through NAME_EXTRA_CHECKS, a list
# of make targets run in its tree.
VARIANT_LINKS := Makefile flow tests eco tb views grade_1125 compact

define variant
.PHONY: $(1)-tree $(1)-synth $(1)-floorplan $(1)-place $(1)-place-detail $(1)-cts $(1)-route $(1)-eco $(1)-final \
  $(1)-views $(1)-record $(1)-picture $(1)-checks $(1)-check-floorplan

$(1)_TREE := $(3)/tree
$(1)_MAKE := $$(MAKE) --no-print-directory NUM_CORES=$$(NUM_CORES) CONFIG=$(2)
$(1)_PORT_HOLD_SS ?= 38
$(1)_PORT_HOLD_FF ?= 32
$(1)_EXTRA_CHECKS ?=

# The links are replaced in place, so that a target started beside a
# running one does not pull the folder from under it.
$(1)-tree: eco-src
	@mkdir -p $(3)/tree/build $(3)/flow
	@for item in $$(VARIANT_LINKS); do ln -sfn $$(CURDIR)/$$$$item $(3)/tree/$$$$item; done
	@ln -sfn $$(CURDIR)/$$(ECO_SRC)/rtl $(3)/tree/rtl
	@ln -sfn $$(CURDIR)/$(3)/flow $(3)/tree/build/flow

# Each stage keeps its stamp in BUILD/flow/stamps, so a stage runs again
# only when its inputs or settings change.
$(1)-synth $(1)-floorplan $(1)-place $(1)-place-detail $(1)-cts $(1)-route $(1)-eco $(1)-final: $(1)-%: $(1)-tree
	cd $(3)/tree && $$($(1)_MAKE) $$*

$(1)-record: $(1)-place-detail
	cd $(3)/tree && $$($(1)_MAKE) -o place-detail record

$(1)-picture: $(1)-final
	cd $(3)/tree && $$($(1)_MAKE) -o final picture

# The floorplan and scan targets on the stitched database, for CI.
$(1)-check-floorplan: $(1)-place-detail
	cd $(3)/tree && $$($(1)_MAKE) check-floorplan PLACED_DB=build/flow/3_5_scan.odb

# HAND-OFF VIEWS
$(1)-views: $(1)-final
	cd $(3)/tree && $$($(1)_MAKE) -o final views
	rm -rf $(3)/views
	mv $(3)/tree/build/views $(3)/views

# OWN CHECKS
# Each check runs whatever the others give, and the target fails if any
# failed.
$(1)-checks: $(1)-final
	@status=0; \
	cd $(3)/tree || exit 1; \
	$$($(1)_MAKE) clock-report CLOCK_DB=build/flow/6_final.odb || status=1; \
	$$($(1)_MAKE) port-hold PORT_DB=build/flow/6_final.odb PORT_SPEF=build/flow/6_final.spef \
	  PORT_HOLD_SS=$$($(1)_PORT_HOLD_SS) PORT_HOLD_FF=$$($(1)_PORT_HOLD_FF) || status=1; \
	$$($(1)_MAKE) scan-sim SCAN_INPUT=build/flow/6_final.odb || status=1; \
	$$($(1)_MAKE) xsim XSIM_INPUT=build/flow/6_final.odb || status=1; \
	VT_DB=build/flow/6_final.odb $$(OPENROAD) flow/scripts/check_vt.tcl || status=1; \
	$$($(1)_MAKE) check-floorplan PLACED_DB=build/flow/3_5_scan.odb || status=1; \
	for check in $$($(1)_EXTRA_CHECKS); do $$($(1)_MAKE) $$$$check || status=1; done; \
	if [ $$$$status -ne 0 ]; then echo "$(1)-checks: FAILED" >&2; fi; \
	exit $$$$status
endef
