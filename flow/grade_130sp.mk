# Settings of pd_analyzer_130sp, release 1.3 with spare cells and a
# revision register, included by the Makefile under GRADE=130sp after
# flow/config.mk. It is release 1.3 (flow/grade_130lp.mk) on the same
# constraints, floorplan, pins and clock tree settings, with two changes:
# the RTL carries REVISION (grade/revision.patch on top of the patches of
# eco/), and the spare stage places clusters of spare cells after the first
# global placement.
include flow/grade_130lp.mk

# Constraints: the grade's
GRADE_SDC := 130

# RTL
GRADE_PATCHES := grade/revision.patch
GRADE_RTL_FILES := rtl/pd_revision.sv

# Spare cells
SPARE_CELLS := 1
# Clusters stand at the centres of a grid of at most SPARE_PITCH um. One
# moved off a macro or blockage is dropped within SPARE_DROP_SHARE of a
# pitch of another, and clusters are added where a cell is farther than
# SPARE_REACH um from every cluster. A cluster takes the clock region of most of its
# SPARE_NEIGHBOURS nearest scan flops, and the converter and ring regions
# get SPARE_MIN_CLUSTERS at least.
SPARE_PITCH := 200
SPARE_DROP_SHARE := 0.5
SPARE_REACH := 140
SPARE_NEIGHBOURS := 16
SPARE_MIN_CLUSTERS := 2
SPARE_SETTINGS := SPARE_CELLS SPARE_PITCH SPARE_DROP_SHARE SPARE_REACH SPARE_NEIGHBOURS SPARE_MIN_CLUSTERS
FLOW_SETTINGS += $(SPARE_SETTINGS)
export $(SPARE_SETTINGS)
