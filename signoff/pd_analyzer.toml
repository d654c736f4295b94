include = "signoff/pd_analyzer.limits.toml"
design = "design.json"

[files]
synth = "build/pd_analyzer/synth/pd_analyzer.v"
def = "build/pd_analyzer/final/pd_analyzer.def"
gds = "build/pd_analyzer/final/pd_analyzer.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pd_analyzer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pd_analyzer.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Converter FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray", "u_capture.overflow_gray"]
reason = "Gray write pointer and Gray overflow count, clk_adc to clk_core, one bit changes per write"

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
reason = "request toggle, ring_clk to clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
reason = "request held from acceptance until the answer, taken by the core when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack_toggle"]
reason = "answer toggle, clk_core to ring_clk"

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
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-stage reset synchronizers in every domain that they reach"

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
# No power.sources yet. The chip feeds us where its TopMetal2 straps cross our
# TopMetal1 straps, and until those crossings are listed here the drop is taken
# over the whole straps, which reads lower than the chip will see.
