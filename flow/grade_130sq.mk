# Settings of pd_analyzer_130sq, release 1.9: release 1.5 (flow/grade_130ar.mk)
# in a square outline, included by the Makefile under GRADE=130sq after
# flow/config.mk. The RTL is rtl/ with the patches of eco/, and REVISION at
# 0x0109 (grade/revision.patch, then grade/revision_0109.patch); constraints,
# pins, power grid, tree of inverters and spare stage are release 1.5's,
# placed by the same scripts from the new core. The bank block of release
# 1.5 is two banks wide and does not fit beside the template column in a
# square, so the macros take another arrangement (MACRO_ARRANGEMENT).
include flow/grade_130ar.mk

# RTL
GRADE_PATCHES := grade/revision.patch grade/revision_0109.patch
REVISION_EXPECTED := 0109

# Outline
# Release 1.9's write buffer adds about 26,000 um2 of cells, which fill
# release 1.6's core (451 rows by 3551 sites) to 63.25% with the spares,
# over the window. The die may grow to 3,000,000 um2, which a square core
# with these margins reaches at about 62.8%, so the core takes one row and
# twelve sites more: 452 rows by 3563 sites, 1710.24 x 1708.56 um, a die
# of 1730.40 x 1731.24 um (2,995,737 um2) at 62.90%.
CORE_ASPECT := 1.0
CORE_ROWS := 452
CORE_SITES := 3563

# Macros
# column: the templates at R90 on the west edge either side of the
# converter gap; the four banks in one column flush with the east edge as
# two pairs, each an R0 bank over an MX bank facing a channel of its own,
# the pairs stacked with halos touching; the log MX in the south-east
# corner. south: the templates MX with their pins north in the south-west
# and south-east corners, the clock root between them, the 2 by 2 bank
# block on the north edge and the log R0 on the east edge below it.
MACRO_ARRANGEMENT := column
# A gap of rows under this between the halos of two stacked macros (other
# than the converter gap between the templates) is closed in and gets the
# macros' placement blockage.
MACRO_CLOSED_GAP := 50
FLOW_SETTINGS += MACRO_ARRANGEMENT MACRO_CLOSED_GAP
export MACRO_ARRANGEMENT MACRO_CLOSED_GAP

# Own utilisation check: the window of release 1.5, aspect at 1:1
UTILISATION_MIN := 61.8
UTILISATION_MAX := 63
ASPECT_MIN := 0.95
ASPECT_MAX := 1.05

# Clock report
# The taps keep their offsets from the clk_core pin at the centre of the
# south edge, in die coordinates.
CLOCK_TAPS := flow/clock_taps_130sq.csv

# Spares
# Global placement leaves some cells in the halos between the stacked bank
# pairs, where no row is: the reach of the clusters counts them at the free
# point nearest to them, where legalisation takes them.
SPARE_REACH_FROM_FREE := 1
FLOW_SETTINGS += SPARE_REACH_FROM_FREE
export SPARE_REACH_FROM_FREE

# The converter and ring regions get a cluster within this distance of
# every one of their flops, 50 um inside the spare check's bound of 400 um
# to leave room for legalisation.
SPARE_REGION_REACH := 350
FLOW_SETTINGS += SPARE_REGION_REACH
export SPARE_REGION_REACH

# Clock tree
# The tree builder aims the leaves at the library's slew of 83.6 ps and on
# this placement drives two thirds of the register clusters with inv_8,
# 1.35 mW over release 1.6's tree. An aim of 120 ps at the slow corner
# leaves the clock pins at about 61 ps typical, against sign-off's 150 ps,
# and lets inv_4 drive most clusters.
CTS_LEAF_SLEW_NS := 0.12
