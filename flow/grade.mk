.PHONY: grade-tree grade-synth grade-place grade-place-detail grade-cts grade-route grade-final grade-views \
  grade-picture grade-checks grade-record

# RELEASE 1.2: THE 1.125 GHZ SPEED GRADE
# The grade's stages are the release stages, run with the grade's settings
# file in a folder of their own: build/g1125/tree holds links to this
# checkout's Makefile, flow, tests, eco, tb and views, its rtl/ is the
# patched RTL of release 1.1 (make eco-src), and its build/flow is build/g1125/flow. The
# release builds in build/flow and build/eco are not touched.
GRADE := 1125
GRADE_CONFIG := flow/grade_$(GRADE).mk
GRADE_BUILD := build/g$(GRADE)
GRADE_TREE := $(GRADE_BUILD)/tree
GRADE_MAKE := $(MAKE) --no-print-directory NUM_CORES=$(NUM_CORES) CONFIG=$(GRADE_CONFIG)
in_grade_tree = (cd $(GRADE_TREE) && $(1))

# The links are replaced in place, so that a grade target started beside a
# running one does not pull the folder from under it.
grade-tree: eco-src
	@mkdir -p $(GRADE_TREE)/build $(GRADE_BUILD)/flow
	@for item in Makefile flow tests eco tb views; do ln -sfn $(CURDIR)/$$item $(GRADE_TREE)/$$item; done
	@ln -sfn $(CURDIR)/$(ECO_SRC)/rtl $(GRADE_TREE)/rtl
	@ln -sfn $(CURDIR)/$(GRADE_BUILD)/flow $(GRADE_TREE)/build/flow

# STAGES
# Each stage keeps its stamp in build/g1125/flow/stamps, so a stage runs again
# only when its inputs or settings change.
grade-synth grade-place grade-place-detail grade-cts grade-route grade-final: grade-%: grade-tree
	$(call in_grade_tree,$(GRADE_MAKE) $*)

grade-record: grade-place-detail
	$(call in_grade_tree,$(GRADE_MAKE) -o place-detail record)

grade-picture: grade-final
	$(call in_grade_tree,$(GRADE_MAKE) -o final picture)

# HAND-OFF VIEWS
grade-views: grade-final
	$(call in_grade_tree,$(GRADE_MAKE) -o final views)
	rm -rf $(GRADE_BUILD)/views
	mv $(GRADE_TREE)/build/views $(GRADE_BUILD)/views

# OWN CHECKS
# Each check runs whatever the others give, and the target fails if any
# failed. The port hold margins are the specification's figures for the
# grade.
GRADE_PORT_HOLD_SS ?= 38
GRADE_PORT_HOLD_FF ?= 32

grade-checks: grade-final
	@status=0; \
	$(call in_grade_tree,$(GRADE_MAKE) clock-report CLOCK_DB=build/flow/6_final.odb) || status=1; \
	$(call in_grade_tree,$(GRADE_MAKE) port-hold PORT_DB=build/flow/6_final.odb PORT_SPEF=build/flow/6_final.spef \
	  PORT_HOLD_SS=$(GRADE_PORT_HOLD_SS) PORT_HOLD_FF=$(GRADE_PORT_HOLD_FF)) || status=1; \
	$(call in_grade_tree,$(GRADE_MAKE) scan-sim SCAN_INPUT=build/flow/6_final.odb) || status=1; \
	$(call in_grade_tree,$(GRADE_MAKE) xsim XSIM_INPUT=build/flow/6_final.odb) || status=1; \
	$(call in_grade_tree,VT_DB=build/flow/6_final.odb $(OPENROAD) flow/scripts/check_vt.tcl) || status=1; \
	$(call in_grade_tree,$(GRADE_MAKE) check-floorplan PLACED_DB=build/flow/3_5_scan.odb) || status=1; \
	if [ $$status -ne 0 ]; then echo "grade-checks: FAILED" >&2; fi; \
	exit $$status
