# npu_cluster sign-off, the top with four npu_tile copies
include = ["signoff/npu_cluster.limits.toml", "signoff/npu_cluster.power.toml"]
design = "design.json"

[files]
synth = "build/npu_cluster/synth.v"
odb = "build/npu_cluster/final.odb"
gds = "build/npu_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npu_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npu_cluster.sdc"]

# weight store
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# hardened tile, with its memories
[[macro]]
name = "npu_tile"
lef = "build/npu_tile/npu_tile.lef"
gds = "build/npu_tile/npu_tile.gds"
lib = { slow = "build/npu_tile/npu_tile_slow.lib", typical = "build/npu_tile/npu_tile_typical.lib", fast = "build/npu_tile/npu_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains stitched on the database after floorplan, so the netlists differ from the RTL only with scan_en and test_mode high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in the test modes the tester drives both resets synchronously to clk"

# axi_clk_en has its own single-cycle budget in the interface specification
[[timing.port]]
name = ["axi_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.380]

# scan chains in func, at the same share of the period as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top scan segment enters its tile through a lockup latch, because the two ends are clocked from different trees"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "every AXI transfer completes with OKAY, and no register is wider than 16 bits, so the upper read data bits are zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are whole 32-bit words, so address bits 1:0 are not decoded, and no register holds more than 9 written bits, so the upper data bits and their strobes are not read"
