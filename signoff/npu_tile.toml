# npu_tile sign-off, hardened once and placed four times in the cluster
include = "signoff/npu_tile.limits.toml"
design = "designs/npu_tile.json"

# the database judged; -D stage=NAME takes an earlier one of the flow
[vars]
stage = "final"

[files]
synth = "build/npu_tile/synth.v"
odb = "build/npu_tile/${stage}.odb"
gds = "build/npu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npu_tile.sdc"]

# feature banks and weight staging
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The tile is tested inside the cluster, so the testbench also needs the top's weight store.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains stitched on the database after floorplan, so the netlists differ from the RTL only with scan_en and test_mode high"

# The valid pins also enable their input registers' clock gates, which are clocked ahead of the registers, so the
# top gets 400 ps of them; it drives them from the mouth station register directly above the pins.
[[timing.port]]
name = ["act_valid", "wgt_valid", "cfg_start"]
modes = ["func"]
input_ns = [0.020, 0.400]

# Port budgets of the tile. Data pins are registered beside the pin, and the tile keeps about 250 ps of the
# cycle inside, so the top has 943.4 - 250 = 693.4 ps, taken as 690 ps. The earliest launch is a mouth station
# flop's clock to output at FF, 20 ps after the mean in either mode (derived in the interface specification).
[[timing.port]]
name = ["act_*", "wgt_*", "cfg_*"]
modes = ["func"]
input_ns = [0.020, 0.690]

[[timing.port]]
name = ["act_*", "wgt_*", "cfg_*"]
modes = ["shift"]
input_pct = [0.2, 30.0]

[[timing.port]]
name = ["sts_*", "res_*"]
modes = ["func"]
output_ns = [0.0, 0.690]

# rst_n comes from a register beside the tile and fans out to every register inside
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]

# test pins come through the top's buffer tree from its own ports
[[timing.port]]
name = ["scan_en", "test_mode"]
input_pct = [0.0, 50.0]

# scan_in comes from the top's port, and scan_out goes into a lockup latch of the top
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
