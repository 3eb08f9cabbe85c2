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
