# Settings of pd_analyzer_130sq_metal, release 1.7: release 1.6 changed in
# metal alone, included by the Makefile under GRADE=130sq_metal. The RTL is
# release 1.6's with REVISION at 0x0107 (eco/revision_0107.patch), and the
# layout is release 1.6's routed database with the pin moves of
# eco/metal_0107.csv drawn on it (flow/metal.mk).
include flow/grade_130sq.mk

# RTL
GRADE_PATCHES += eco/revision_0107.patch
REVISION_EXPECTED := 0107

# Start
METAL_RELEASE := 1.7
METAL_BASE_RELEASE := 1.6
METAL_BASE_GRADE := 130sq
METAL_BASE := build/$(DESIGN)_$(METAL_BASE_GRADE)
METAL_CHANGES := eco/metal_0107.csv

# Joints
# A joint is drawn in Metal2 alone where one exists with every other wire
# held, or with one neighbour moved on Metal2. At bit 0's pair none does,
# so the joint may jump to the net's own Metal3 by one Via2.
METAL_JUMP_LAYERS := Metal3
METAL_JUMP_VIA := Via2_YX

# Close-up of bit 0's pair and reader, in um
METAL_PICTURE_WINDOW := 645 789.5 656 802.5
METAL_PICTURE_BOXES := --box 649.92 793.8 651.84 797.58 tie-low --box 651.84 793.8 653.76 797.58 tie-high \
  --box 647.04 797.58 648.96 801.36 reader
