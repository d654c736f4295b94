# Settings of pd_analyzer_130ar, release 1.5: release 1.4 (flow/grade_130sp.mk)
# in a smaller outline, included by the Makefile under GRADE=130ar after
# flow/config.mk. The RTL is release 1.4's with REVISION at 0x0105
# (grade/revision_0105.patch on top of grade/revision.patch); constraints,
# macro arrangement, pins, power grid, clock tree and spare stage are release
# 1.4's, placed by the same scripts from the new core.
include flow/grade_130sp.mk

# RTL
GRADE_PATCHES := grade/revision.patch grade/revision_0105.patch
REVISION_EXPECTED := 0105

# Outline
# Sized from release 1.4's cells with scan twins and macros (1.781 mm2) and
# its spare cells (0.024 mm2) at 62% and 1.4:1, and held there: 381 rows by
# 4204 sites, 2017.92 x 1440.18 um of core, a die of 2038.08 x 1462.86 um
# (2,981,426 um2). The template column (two templates, the converter gap
# and a halo at each end, 1431.67 um) still fits the core height.
CORE_UTILIZATION := 0.62
CORE_ROWS := 381
CORE_SITES := 4204

# Own utilisation check
# The window counts the spare cells. The die limit of 3,000,000 um2 is
# reached at about 61.8% on a 1.4:1 outline with these margins, so the
# window starts there.
UTILISATION_WITH_SPARES := 1
UTILISATION_MIN := 61.8
UTILISATION_MAX := 63

# Clock report
# The taps keep their offsets from the clk_core pin, which stands at the
# centre of the new south edge.
CLOCK_TAPS := flow/clock_taps_130ar.csv
