# Settings of pd_analyzer_130lp, the 130 MHz grade after power recovery,
# included by the Makefile under GRADE=130lp after flow/config.mk. It is
# the grade (flow/grade_130.mk) on the same RTL, constraints, floorplan and
# pins, with one change: the clock tree below the trunk is built from
# inverters, as in releases 1.0 and 1.1. Left to pick, the tree builder gave
# the grade's leaves 319 sg13g2_buf_16 and 350 sg13g2_buf_8, whose internal
# power is 6.8 mW over release 1.1's tree at the grade's clock
# (runs/power_breakdown.rst).
include flow/grade_130.mk

# Constraints: the grade's
GRADE_SDC := 130

# Clock tree
CTS_BUF_LIST := sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
