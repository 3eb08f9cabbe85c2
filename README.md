# Clatskanie-NPU cluster

The Clatskanie-NPU cluster is a four-tile sparse int8 3x3 convolution engine
for ASAP7 at 1.06 GHz. Activations and weights come in from the west on a
credit-based 256-bit link, weights are held in a shared store of four
256x128 SRAMs and broadcast to four identical tiles, and each tile returns
int8 results in its own 64-bit slot of a 256-bit bus at the east edge. A
tile (`npu_tile`) is hardened once and placed four times; the top
(`npu_cluster`) adds the weight store, the long buses, an AXI4-Lite slave,
the clock and the resets. Each tile has 12 multiplier lanes that skip pairs
with a zero operand and steal work from idle neighbours.

![Routed cluster: weight store in the west bay, four tiles, bus strip along the north edge](runs/cluster_final.png)

The design is not signed off. Both levels were built again from synthesis
to GDS, and `signoff run` has run whole on each. The tile's netlist now
passes the testbench, equivalence and RTL checks on every database from
the clock tree on; what fails at each level is listed in `signoff/pending`
with its figure. The top was built on the tile's views from the tile's
clock-tree stage, and the routed tile clocks its registers about 40 ps
earlier than that view, which is where most of the top's and the flat
hold misses come from. The RTL is frozen.

## Targets and measured results

Figures come from the second full pass of both levels, built with the flow
of the commit that adds them (the tile's tree and ECO stages ran with
earlier texts of `cts.tcl` and `eco.tcl` whose commands for the tile are
the same); the tile at 8 threads and the top at 6 threads, each in the run
that the table names. The top's stages up to and including its ECO ran on
the tile's tree-stage views. RTL figures come from the frozen
RTL (commit `6dc4c17`). Timing is extracted and at the corner that binds,
with 5% derates and 28 ps setup and 8 ps hold uncertainty; memory paths,
power and IR drop rest on the kit's typical-only SRAM views and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pair rate per tile, 3x3, 64 channels, 55% zero activations | 1,687.5 pairs per lane per 1000 cycles | 1,941 (23,293 per tile at 12 lanes) | `signoff run --only bench`, `test=workload` |
| West beat to bank write, every tile | at most 5, equal | 4, 4, 4, 4 (RTL and routed netlists) | `scripts/latency/run.sh` |
| Tile result register to east edge, every tile | at most 4, equal | 2, 2, 2, 2 (RTL and routed netlists) | same |
| Tile setup, SS, extracted | 0 ps | -28.1 ps (17 `act_data` input registers) | `signoff run signoff/npu_tile.toml` |
| Tile hold, all corners, extracted | 0 ps | +4.1 ps | same |
| Top setup, SS, extracted | 0 ps | +17.0 ps | `signoff run signoff/npu_cluster.toml` (slack with the func exception of the lockup latches, `--only slack,sdc,exceptions,constrained`) |
| Top hold, SS / FF, extracted | 0 ps | -39.8 / -26.6 ps (tile outputs into the mouth stations) | same |
| Flat timing across both levels, extracted | 0 ps | setup +15.5 ps; hold -66.1 ps (SS) and -30.7 ps (FF) | `runs/flat_timing.rst` |
| Routing, DRC, LVS | clean | no router violations; DRC (sampled windows) and LVS pass at both levels | `signoff run` of each level |
| Power, tile / top with its tiles' views | none | 63.3 mW / 30.1 mW | same |
| Static IR drop, tile / top | 0.6% / 2.4%, 3% in all | tile 0.79% (over its share), top 2.04%, sum 2.84% | same, and `scripts/ir_split/ir_split.py` |
| Tile utilization | 48% | 49.7% (cells and memories over the core) | `make check-final` |
| Outline | near 3:1 | 590.4 x 204.4 um (2.89:1) | `make check-final` |
| Channels between tiles | at most 12 um | 10.08 um | `make check-final` |
| SLVT share | at most 25% | 3.3% tile (of 43,933 cells), 0.1% top | `make check-final` |
| Scan shift through every chain | all | tile 4 chains, 4,972 flops; top 16 chains, 23,820 flops | `scripts/scan_shift/run.sh` |
| Control outputs known after reset | all | 42 signals, RTL and routed netlists | `scripts/reset_x/run.sh` |
| Mutants caught | 85% of 30, 70% of 20 | pass at both levels | `signoff run --only mutants` |
| Coverage, lines and branches | 90% | pass at both levels | `signoff run --only coverage` |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design-review table
  (`doc/design_review.rst`) and integration notes.
- Reference model with the throughput study and the generated test vectors
  (`model/`, `tests/cases/`).
- Full-size RTL of both levels (`rtl/`), frozen at commit `6dc4c17`. After
  the freeze an RTL change needs a reason from a report, a review or a
  failing test.
- The cluster testbench (`tb/`), whose twelve runs pass on the RTL and on
  the synthesized and routed netlists of both levels, with coverage and
  mutants in CI.
- Constraints by mode (`constraints/`), sign-off configurations
  (`signoff/`), and the flow from synthesis to GDS at both levels
  (`flow/`, `Makefile`): scan swap and stitching (the tile's chains walk
  one clock gate at a time), lockup latches where the top chains enter the
  tiles, the clock tree with the memories clocked ahead of the registers
  and the tree's gated branches and leaves moved to the mean arrival (at
  the top, the tile pins hung on the tree so that the four tiles'
  registers meet), routing, an ECO stage whose repair rounds now reroute
  cleanly, fill, GDS, and the tile's views at three corners with an
  abstract that blocks M1 to M6 up to the tile's edges.
- The project's own checks (`scripts/`), run on the routed netlists and
  databases of this pass: scan shift, the four-state reset simulation,
  latencies, the bus plan (table in `doc/plan.rst`) and the floorplan
  targets pass; flat timing and the IR split fail with the figures above.
  Each check was seen to fail on a bad input.

Open (each sign-off miss is listed in `signoff/pending` with its figure):
- The top's stages ran on the tile's tree-stage views. The routed tile's
  registers come about 40 ps earlier (`max_clock_tree_path` 299 to 335 ps
  against 338 to 374 ps), so the hops from the tiles into the mouth
  stations miss hold at the top and in flat timing. The next top build
  takes the routed tile's views and its insertion in
  `flow/npu_cluster/settings.tcl` (`runs/cluster_second_pass.rst`).
- Surviving mutants that have no better test yet: at the tile 5, 13 and
  22, at the top 16, 19, 20, 98 and 99 (each named with its line in the
  `mutants` report of `signoff run`).
- Tile setup on the `act_data` input registers (-28.1 ps), whose hold
  padding overshoots, and the tile's IR drop at its west staging register
  file (0.79% against 0.6%).
- The top's port-register skew (91.1 ps against 47.2 ps at the egress),
  clock slew at five store register pins and data slew at the far mouth
  station.
- The top carries 8,586 hold buffers from its tree stage, a third of its
  cells, because of about 880 ps of insertion; a trunk of our own that
  reaches the tile pins well before 500 ps is the way to fewer.

## Tools

The project needs the installed `signoff` command (the sign-off of every
level: only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog 13, KLayout, OpenSTA (`sta`), GNU make and Python 3 with
NumPy.

## Building and testing

    make            # both levels to GDS, with the tile's views
    make ci         # the test command: scripts/ci.sh
    make signoff    # both levels, signoff run on each, and the own checks (hours)

`make ci` runs the model's self-test, checks that the committed vectors are
the generator's output, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, takes the tile through global placement with the CI and
floorplan checks, runs `signoff run --early` at both levels (the tile on its
placed database, the top on its netlist), and measures the latencies. It ends
with a line `N passed, N failed`. `.ci/run` installs what these use and calls
it. `make signoff` (`scripts/signoff.sh`) builds both levels, runs
`signoff run` on each with `--record`, and then the own checks; a step
passes only on SIGNOFF PASS or its own PASS line.

Build results go to `build/`, which is never committed. Each stage reruns
when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `macros/` | Simulation models of the three SRAM macros and the clock-gate cell |
| `tb/` | Self-checking cluster testbench |
| `model/` | Reference model, throughput study and vector generator |
| `tests/cases/` | Generated vectors (from `python3 model/npu_model.py cases`) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Synthesis script, OpenROAD stages of each level, GDS step, bump sources |
| `signoff/` | Sign-off configurations, locked limits, the generated bump sources and open items |
| `scripts/` | Own checks (scan shift, reset X, flat timing, latency, bus plan, IR split, floorplan), CI and sign-off drivers |
| `doc/` | Specification and notes (reStructuredText) |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |
