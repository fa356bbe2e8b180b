# RELEASE 1.2: THE 1.125 GHZ SPEED GRADE
# The port hold margins are the specification's figures for the grade.
GRADE_BUILD := build/g1125
$(eval $(call variant,grade,flow/grade_1125.mk,$(GRADE_BUILD)))
