# pd_analyzer_130sq_metal: release 1.6 changed in metal alone, REVISION 0x0107
include = "signoff/pd_analyzer_130sq.limits.toml"
design = "grade/design_130sq_metal.json"

# The layout may be read from a copy (-D layout=DIR) while the flow goes on.
[vars]
layout = "build/pd_analyzer_130sq_metal/final"
netlist = "build/pd_analyzer_130sq_metal/metal_synth"

# A change in metal is not synthesized again: the reference netlist is
# release 1.6's synthesis with the same pin moves.
[files]
synth = "$netlist/pd_analyzer.v"
def = "$layout/pd_analyzer.def"
gds = "$layout/pd_analyzer.gds"

# Change in metal
# Release 1.6's routed layout is the start. Every cell, filler and tap keeps
# its master, name and place, the clock tree is untouched, and every wiring
# layer but Metal2 and Via1 must stay exactly as it was.
[frozen]
start = "build/pd_analyzer_130sq/final/pd_analyzer.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal1", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.7 is a stepping of release 1.6 in new Via1 and Metal2 masks alone: REVISION bit 0 moves from its tie-low to its tie-high"

# Targets of the change, from its plan: no cell added, removed, resized or
# moved. The rerouted nets are bit 0's two tie nets,
# u_control.u_revision.g_bit[0].low, whose wire leaves the tie-low for the
# tie-high, and u_control.u_revision.g_bit[0].high, which takes the open
# tie-low output in its place.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

# The REVISION register has a bench file of its own, beside the locked bench.
[[extra_bench]]
top = "pd_revision_tb"
files = ["tb/pd_revision_tb.sv"]
plusargs = ["+revision=0107"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pd_analyzer_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pd_analyzer_130.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Converter FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray", "u_capture.overflow_gray"]
stages = 3
reason = "Gray write pointer and Gray overflow count, clk_adc to clk_core, one bit changes per write or drop; the third stage holds a converter reset's jump of the write pointer back until adc_in_reset blocks the read side, and the overflow count is cleared only with the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_armed"]
reason = "level that keeps the capture region's clock on until the last write's pointer has arrived"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.read_gray"]
reason = "Gray read pointer, clk_core to clk_adc, one bit changes per pop"

[[crossing]]
scheme = "qualified"
from = ["u_capture.storage"]
reason = "FIFO words are read only after the synchronized write pointer has passed them, so they are stable while the core takes them"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.armed"]
reason = "acquisition level into clk_adc, slow against both clocks"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle"]
stages = 3
reason = "request toggle, ring_clk to clk_core; the third stage holds a ring reset's clear back until ring_in_reset blocks the core side"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
reason = "request held from acceptance until the answer, taken by the core when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack_toggle"]
stages = 3
reason = "answer toggle, clk_core to ring_clk; the third stage holds a core reset's clear back until core_in_reset blocks the ring side"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.clear_done"]
reason = "core ready level into ring_clk, changes only at reset and at the end of the clear"

[[crossing]]
scheme = "qualified"
from = ["u_control.ack_rdata"]
reason = "read data held with the answer toggle, taken by the ring node when the synchronized toggle matches its request"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_adc_n", "rst_ring_n", "rst_core_n"]
to = ["u_adc_in_reset_sync.sync_stage1", "u_ring_in_reset_sync.sync_stage1", "u_core_in_reset_sync.sync_stage1"]
modes = ["func"]
reason = "reset pins sampled as levels by the domains that keep running, two stages that the receiving domain's own reset clears to in reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own domain's two-stage reset synchronizer; rst_core_n also resets the clk_adc side, and alone the overflow count there"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_mode takes the reset pins past their synchronizers to the flops, and the tester holds them while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into eight chains after the first global placement"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["drv_angle[0]", "drv_angle[1]", "drv_angle[2]", "drv_angle[3]", "drv_angle[4]", "drv_angle[5]", "drv_angle[6]", "drv_angle[7]", "drv_angle[8]"]
reason = "the phase bin is drv_angle[15:9], so the drive timer's lower angle bits have no use here"

# Power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Feed points: the chip feeds us where its TopMetal2 straps (assumed 200 um
# apart per net) cross our TopMetal1 straps, re-derived for the new die.
# Generated by scripts/power_sources.py from the final DEF.
sources.VDD = [["TopMetal1", 60.48, 50.00], ["TopMetal1", 60.48, 250.00], ["TopMetal1", 60.48, 450.00], ["TopMetal1", 60.48, 650.00], ["TopMetal1", 60.48, 850.00], ["TopMetal1", 60.48, 1050.00], ["TopMetal1", 60.48, 1250.00], ["TopMetal1", 60.48, 1450.00], ["TopMetal1", 60.48, 1650.00], ["TopMetal1", 132.48, 50.00], ["TopMetal1", 132.48, 250.00], ["TopMetal1", 132.48, 450.00], ["TopMetal1", 132.48, 650.00], ["TopMetal1", 132.48, 850.00], ["TopMetal1", 132.48, 1050.00], ["TopMetal1", 132.48, 1250.00], ["TopMetal1", 132.48, 1450.00], ["TopMetal1", 132.48, 1650.00], ["TopMetal1", 204.48, 50.00], ["TopMetal1", 204.48, 250.00], ["TopMetal1", 204.48, 450.00], ["TopMetal1", 204.48, 650.00], ["TopMetal1", 204.48, 850.00], ["TopMetal1", 204.48, 1050.00], ["TopMetal1", 204.48, 1250.00], ["TopMetal1", 204.48, 1450.00], ["TopMetal1", 204.48, 1650.00], ["TopMetal1", 276.48, 50.00], ["TopMetal1", 276.48, 250.00], ["TopMetal1", 276.48, 450.00], ["TopMetal1", 276.48, 650.00], ["TopMetal1", 276.48, 850.00], ["TopMetal1", 276.48, 1050.00], ["TopMetal1", 276.48, 1250.00], ["TopMetal1", 276.48, 1450.00], ["TopMetal1", 276.48, 1650.00], ["TopMetal1", 348.48, 50.00], ["TopMetal1", 348.48, 250.00], ["TopMetal1", 348.48, 450.00], ["TopMetal1", 348.48, 650.00], ["TopMetal1", 348.48, 850.00], ["TopMetal1", 348.48, 1050.00], ["TopMetal1", 348.48, 1250.00], ["TopMetal1", 348.48, 1450.00], ["TopMetal1", 348.48, 1650.00], ["TopMetal1", 420.48, 50.00], ["TopMetal1", 420.48, 250.00], ["TopMetal1", 420.48, 450.00], ["TopMetal1", 420.48, 650.00], ["TopMetal1", 420.48, 850.00], ["TopMetal1", 420.48, 1050.00], ["TopMetal1", 420.48, 1250.00], ["TopMetal1", 420.48, 1450.00], ["TopMetal1", 420.48, 1650.00], ["TopMetal1", 492.48, 50.00], ["TopMetal1", 492.48, 250.00], ["TopMetal1", 492.48, 450.00], ["TopMetal1", 492.48, 650.00], ["TopMetal1", 492.48, 850.00], ["TopMetal1", 492.48, 1050.00], ["TopMetal1", 492.48, 1250.00], ["TopMetal1", 492.48, 1450.00], ["TopMetal1", 492.48, 1650.00], ["TopMetal1", 564.48, 50.00], ["TopMetal1", 564.48, 250.00], ["TopMetal1", 564.48, 450.00], ["TopMetal1", 564.48, 650.00], ["TopMetal1", 564.48, 850.00], ["TopMetal1", 564.48, 1050.00], ["TopMetal1", 564.48, 1250.00], ["TopMetal1", 564.48, 1450.00], ["TopMetal1", 564.48, 1650.00], ["TopMetal1", 636.48, 50.00], ["TopMetal1", 636.48, 250.00], ["TopMetal1", 636.48, 450.00], ["TopMetal1", 636.48, 650.00], ["TopMetal1", 636.48, 850.00], ["TopMetal1", 636.48, 1050.00], ["TopMetal1", 636.48, 1250.00], ["TopMetal1", 636.48, 1450.00], ["TopMetal1", 636.48, 1650.00], ["TopMetal1", 708.48, 50.00], ["TopMetal1", 708.48, 250.00], ["TopMetal1", 708.48, 450.00], ["TopMetal1", 708.48, 650.00], ["TopMetal1", 708.48, 850.00], ["TopMetal1", 708.48, 1050.00], ["TopMetal1", 708.48, 1250.00], ["TopMetal1", 708.48, 1450.00], ["TopMetal1", 708.48, 1650.00], ["TopMetal1", 780.48, 50.00], ["TopMetal1", 780.48, 250.00], ["TopMetal1", 780.48, 450.00], ["TopMetal1", 780.48, 650.00], ["TopMetal1", 780.48, 850.00], ["TopMetal1", 780.48, 1050.00], ["TopMetal1", 780.48, 1250.00], ["TopMetal1", 780.48, 1450.00], ["TopMetal1", 780.48, 1650.00], ["TopMetal1", 852.48, 50.00], ["TopMetal1", 852.48, 250.00], ["TopMetal1", 852.48, 450.00], ["TopMetal1", 852.48, 650.00], ["TopMetal1", 852.48, 850.00], ["TopMetal1", 852.48, 1050.00], ["TopMetal1", 852.48, 1250.00], ["TopMetal1", 852.48, 1450.00], ["TopMetal1", 852.48, 1650.00], ["TopMetal1", 924.48, 50.00], ["TopMetal1", 924.48, 250.00], ["TopMetal1", 924.48, 450.00], ["TopMetal1", 924.48, 650.00], ["TopMetal1", 924.48, 850.00], ["TopMetal1", 924.48, 1050.00], ["TopMetal1", 924.48, 1250.00], ["TopMetal1", 924.48, 1450.00], ["TopMetal1", 924.48, 1650.00], ["TopMetal1", 996.48, 50.00], ["TopMetal1", 996.48, 250.00], ["TopMetal1", 996.48, 450.00], ["TopMetal1", 996.48, 650.00], ["TopMetal1", 996.48, 850.00], ["TopMetal1", 996.48, 1050.00], ["TopMetal1", 996.48, 1250.00], ["TopMetal1", 996.48, 1450.00], ["TopMetal1", 996.48, 1650.00], ["TopMetal1", 1068.48, 50.00], ["TopMetal1", 1068.48, 250.00], ["TopMetal1", 1068.48, 450.00], ["TopMetal1", 1068.48, 650.00], ["TopMetal1", 1068.48, 850.00], ["TopMetal1", 1068.48, 1050.00], ["TopMetal1", 1068.48, 1250.00], ["TopMetal1", 1068.48, 1450.00], ["TopMetal1", 1068.48, 1650.00], ["TopMetal1", 1140.48, 50.00], ["TopMetal1", 1140.48, 250.00], ["TopMetal1", 1140.48, 450.00], ["TopMetal1", 1140.48, 650.00], ["TopMetal1", 1140.48, 850.00], ["TopMetal1", 1140.48, 1050.00], ["TopMetal1", 1140.48, 1250.00], ["TopMetal1", 1140.48, 1450.00], ["TopMetal1", 1140.48, 1650.00], ["TopMetal1", 1212.48, 50.00], ["TopMetal1", 1212.48, 250.00], ["TopMetal1", 1212.48, 450.00], ["TopMetal1", 1212.48, 650.00], ["TopMetal1", 1212.48, 850.00], ["TopMetal1", 1212.48, 1050.00], ["TopMetal1", 1212.48, 1250.00], ["TopMetal1", 1212.48, 1450.00], ["TopMetal1", 1212.48, 1650.00], ["TopMetal1", 1284.48, 50.00], ["TopMetal1", 1284.48, 250.00], ["TopMetal1", 1284.48, 450.00], ["TopMetal1", 1284.48, 650.00], ["TopMetal1", 1284.48, 850.00], ["TopMetal1", 1284.48, 1050.00], ["TopMetal1", 1284.48, 1250.00], ["TopMetal1", 1284.48, 1450.00], ["TopMetal1", 1284.48, 1650.00], ["TopMetal1", 1356.48, 50.00], ["TopMetal1", 1356.48, 250.00], ["TopMetal1", 1356.48, 450.00], ["TopMetal1", 1356.48, 650.00], ["TopMetal1", 1356.48, 850.00], ["TopMetal1", 1356.48, 1050.00], ["TopMetal1", 1356.48, 1250.00], ["TopMetal1", 1356.48, 1450.00], ["TopMetal1", 1356.48, 1650.00], ["TopMetal1", 1428.48, 50.00], ["TopMetal1", 1428.48, 250.00], ["TopMetal1", 1428.48, 450.00], ["TopMetal1", 1428.48, 650.00], ["TopMetal1", 1428.48, 850.00], ["TopMetal1", 1428.48, 1050.00], ["TopMetal1", 1428.48, 1250.00], ["TopMetal1", 1428.48, 1450.00], ["TopMetal1", 1428.48, 1650.00], ["TopMetal1", 1500.48, 50.00], ["TopMetal1", 1500.48, 250.00], ["TopMetal1", 1500.48, 450.00], ["TopMetal1", 1500.48, 650.00], ["TopMetal1", 1500.48, 850.00], ["TopMetal1", 1500.48, 1050.00], ["TopMetal1", 1500.48, 1250.00], ["TopMetal1", 1500.48, 1450.00], ["TopMetal1", 1500.48, 1650.00], ["TopMetal1", 1572.48, 50.00], ["TopMetal1", 1572.48, 250.00], ["TopMetal1", 1572.48, 450.00], ["TopMetal1", 1572.48, 650.00], ["TopMetal1", 1572.48, 850.00], ["TopMetal1", 1572.48, 1050.00], ["TopMetal1", 1572.48, 1250.00], ["TopMetal1", 1572.48, 1450.00], ["TopMetal1", 1572.48, 1650.00], ["TopMetal1", 1644.48, 50.00], ["TopMetal1", 1644.48, 250.00], ["TopMetal1", 1644.48, 450.00], ["TopMetal1", 1644.48, 650.00], ["TopMetal1", 1644.48, 850.00], ["TopMetal1", 1644.48, 1050.00], ["TopMetal1", 1644.48, 1250.00], ["TopMetal1", 1644.48, 1450.00], ["TopMetal1", 1644.48, 1650.00]]
sources.VSS = [["TopMetal1", 96.48, 150.00], ["TopMetal1", 96.48, 350.00], ["TopMetal1", 96.48, 550.00], ["TopMetal1", 96.48, 750.00], ["TopMetal1", 96.48, 950.00], ["TopMetal1", 96.48, 1150.00], ["TopMetal1", 96.48, 1350.00], ["TopMetal1", 96.48, 1550.00], ["TopMetal1", 168.48, 150.00], ["TopMetal1", 168.48, 350.00], ["TopMetal1", 168.48, 550.00], ["TopMetal1", 168.48, 750.00], ["TopMetal1", 168.48, 950.00], ["TopMetal1", 168.48, 1150.00], ["TopMetal1", 168.48, 1350.00], ["TopMetal1", 168.48, 1550.00], ["TopMetal1", 240.48, 150.00], ["TopMetal1", 240.48, 350.00], ["TopMetal1", 240.48, 550.00], ["TopMetal1", 240.48, 750.00], ["TopMetal1", 240.48, 950.00], ["TopMetal1", 240.48, 1150.00], ["TopMetal1", 240.48, 1350.00], ["TopMetal1", 240.48, 1550.00], ["TopMetal1", 312.48, 150.00], ["TopMetal1", 312.48, 350.00], ["TopMetal1", 312.48, 550.00], ["TopMetal1", 312.48, 750.00], ["TopMetal1", 312.48, 950.00], ["TopMetal1", 312.48, 1150.00], ["TopMetal1", 312.48, 1350.00], ["TopMetal1", 312.48, 1550.00], ["TopMetal1", 384.48, 150.00], ["TopMetal1", 384.48, 350.00], ["TopMetal1", 384.48, 550.00], ["TopMetal1", 384.48, 750.00], ["TopMetal1", 384.48, 950.00], ["TopMetal1", 384.48, 1150.00], ["TopMetal1", 384.48, 1350.00], ["TopMetal1", 384.48, 1550.00], ["TopMetal1", 456.48, 150.00], ["TopMetal1", 456.48, 350.00], ["TopMetal1", 456.48, 550.00], ["TopMetal1", 456.48, 750.00], ["TopMetal1", 456.48, 950.00], ["TopMetal1", 456.48, 1150.00], ["TopMetal1", 456.48, 1350.00], ["TopMetal1", 456.48, 1550.00], ["TopMetal1", 528.48, 150.00], ["TopMetal1", 528.48, 350.00], ["TopMetal1", 528.48, 550.00], ["TopMetal1", 528.48, 750.00], ["TopMetal1", 528.48, 950.00], ["TopMetal1", 528.48, 1150.00], ["TopMetal1", 528.48, 1350.00], ["TopMetal1", 528.48, 1550.00], ["TopMetal1", 600.48, 150.00], ["TopMetal1", 600.48, 350.00], ["TopMetal1", 600.48, 550.00], ["TopMetal1", 600.48, 750.00], ["TopMetal1", 600.48, 950.00], ["TopMetal1", 600.48, 1150.00], ["TopMetal1", 600.48, 1350.00], ["TopMetal1", 600.48, 1550.00], ["TopMetal1", 672.48, 150.00], ["TopMetal1", 672.48, 350.00], ["TopMetal1", 672.48, 550.00], ["TopMetal1", 672.48, 750.00], ["TopMetal1", 672.48, 950.00], ["TopMetal1", 672.48, 1150.00], ["TopMetal1", 672.48, 1350.00], ["TopMetal1", 672.48, 1550.00], ["TopMetal1", 744.48, 150.00], ["TopMetal1", 744.48, 350.00], ["TopMetal1", 744.48, 550.00], ["TopMetal1", 744.48, 750.00], ["TopMetal1", 744.48, 950.00], ["TopMetal1", 744.48, 1150.00], ["TopMetal1", 744.48, 1350.00], ["TopMetal1", 744.48, 1550.00], ["TopMetal1", 816.48, 150.00], ["TopMetal1", 816.48, 350.00], ["TopMetal1", 816.48, 550.00], ["TopMetal1", 816.48, 750.00], ["TopMetal1", 816.48, 950.00], ["TopMetal1", 816.48, 1150.00], ["TopMetal1", 816.48, 1350.00], ["TopMetal1", 816.48, 1550.00], ["TopMetal1", 888.48, 150.00], ["TopMetal1", 888.48, 350.00], ["TopMetal1", 888.48, 550.00], ["TopMetal1", 888.48, 750.00], ["TopMetal1", 888.48, 950.00], ["TopMetal1", 888.48, 1150.00], ["TopMetal1", 888.48, 1350.00], ["TopMetal1", 888.48, 1550.00], ["TopMetal1", 960.48, 150.00], ["TopMetal1", 960.48, 350.00], ["TopMetal1", 960.48, 550.00], ["TopMetal1", 960.48, 750.00], ["TopMetal1", 960.48, 950.00], ["TopMetal1", 960.48, 1150.00], ["TopMetal1", 960.48, 1350.00], ["TopMetal1", 960.48, 1550.00], ["TopMetal1", 1032.48, 150.00], ["TopMetal1", 1032.48, 350.00], ["TopMetal1", 1032.48, 550.00], ["TopMetal1", 1032.48, 750.00], ["TopMetal1", 1032.48, 950.00], ["TopMetal1", 1032.48, 1150.00], ["TopMetal1", 1032.48, 1350.00], ["TopMetal1", 1032.48, 1550.00], ["TopMetal1", 1104.48, 150.00], ["TopMetal1", 1104.48, 350.00], ["TopMetal1", 1104.48, 550.00], ["TopMetal1", 1104.48, 750.00], ["TopMetal1", 1104.48, 950.00], ["TopMetal1", 1104.48, 1150.00], ["TopMetal1", 1104.48, 1350.00], ["TopMetal1", 1104.48, 1550.00], ["TopMetal1", 1176.48, 150.00], ["TopMetal1", 1176.48, 350.00], ["TopMetal1", 1176.48, 550.00], ["TopMetal1", 1176.48, 750.00], ["TopMetal1", 1176.48, 950.00], ["TopMetal1", 1176.48, 1150.00], ["TopMetal1", 1176.48, 1350.00], ["TopMetal1", 1176.48, 1550.00], ["TopMetal1", 1248.48, 150.00], ["TopMetal1", 1248.48, 350.00], ["TopMetal1", 1248.48, 550.00], ["TopMetal1", 1248.48, 750.00], ["TopMetal1", 1248.48, 950.00], ["TopMetal1", 1248.48, 1150.00], ["TopMetal1", 1248.48, 1350.00], ["TopMetal1", 1248.48, 1550.00], ["TopMetal1", 1320.48, 150.00], ["TopMetal1", 1320.48, 350.00], ["TopMetal1", 1320.48, 550.00], ["TopMetal1", 1320.48, 750.00], ["TopMetal1", 1320.48, 950.00], ["TopMetal1", 1320.48, 1150.00], ["TopMetal1", 1320.48, 1350.00], ["TopMetal1", 1320.48, 1550.00], ["TopMetal1", 1392.48, 150.00], ["TopMetal1", 1392.48, 350.00], ["TopMetal1", 1392.48, 550.00], ["TopMetal1", 1392.48, 750.00], ["TopMetal1", 1392.48, 950.00], ["TopMetal1", 1392.48, 1150.00], ["TopMetal1", 1392.48, 1350.00], ["TopMetal1", 1392.48, 1550.00], ["TopMetal1", 1464.48, 150.00], ["TopMetal1", 1464.48, 350.00], ["TopMetal1", 1464.48, 550.00], ["TopMetal1", 1464.48, 750.00], ["TopMetal1", 1464.48, 950.00], ["TopMetal1", 1464.48, 1150.00], ["TopMetal1", 1464.48, 1350.00], ["TopMetal1", 1464.48, 1550.00], ["TopMetal1", 1536.48, 150.00], ["TopMetal1", 1536.48, 350.00], ["TopMetal1", 1536.48, 550.00], ["TopMetal1", 1536.48, 750.00], ["TopMetal1", 1536.48, 950.00], ["TopMetal1", 1536.48, 1150.00], ["TopMetal1", 1536.48, 1350.00], ["TopMetal1", 1536.48, 1550.00], ["TopMetal1", 1608.48, 150.00], ["TopMetal1", 1608.48, 350.00], ["TopMetal1", 1608.48, 550.00], ["TopMetal1", 1608.48, 750.00], ["TopMetal1", 1608.48, 950.00], ["TopMetal1", 1608.48, 1150.00], ["TopMetal1", 1608.48, 1350.00], ["TopMetal1", 1608.48, 1550.00], ["TopMetal1", 1680.48, 150.00], ["TopMetal1", 1680.48, 350.00], ["TopMetal1", 1680.48, 550.00], ["TopMetal1", 1680.48, 750.00], ["TopMetal1", 1680.48, 950.00], ["TopMetal1", 1680.48, 1150.00], ["TopMetal1", 1680.48, 1350.00], ["TopMetal1", 1680.48, 1550.00]]

# Decks
[decks]
# The kit's extra rules run on one core and add over an hour at this size;
# a release run leaves them out above 10,000 cells as well.
extra_rules = false
