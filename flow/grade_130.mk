# Settings of the 130 MHz grade, included by the Makefile under GRADE=130
# after flow/config.mk, whose other settings stand.

# Core clock period in ns, as set in constraints/pd_analyzer_130.sdc
CORE_PERIOD_NS := 7.692

# Clock tree
# The SRAM clock pins are padded to at least 2.35 ns nominal, which reads
# 2.35 x 0.95 = 2.233 ns early with OCV, 33 ps over the window's 2.2 ns
# (release 1.1 pads them to 2.33 ns).
CTS_SRAM_MIN_NS := 2.35
