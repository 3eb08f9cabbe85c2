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

The design is not signed off. Both levels have been taken through the
whole flow to GDS once and `signoff run` has run whole on each. Both runs
ended in SIGNOFF FAIL: the list of open items that they read still held
rows for checks that now pass, and the top's gate-level runs and its AXI
structure items failed before the fixes in `6dc4c17` and `c95f7a4`, which
later runs of those checks confirmed. `signoff/pending` now lists exactly
the items that fail, with their figures. The routed
tile of that pass is not a valid tile: its netlist fails the gate-level
testbench runs because of a fault that a flow step (since taken out) put
into it, so the top built on it is not valid either. The RTL is frozen.

## Targets and measured results

Figures from the routed databases come from the flow of commit `f295905`
(the tile's global route from `f5cb708`), each in the run that the table
names. The flow was changed afterwards (see below), so `make` does not
rebuild these databases as they are. RTL figures come from the
RTL of commit `771d07c`; the frozen RTL (commit `6dc4c17`) differs from it
only in simulation checks. Timing is extracted and at
the corner that binds, with 5% derates and 28 ps setup and 8 ps hold
uncertainty; memory paths rest on the kit's typical-only SRAM views and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pair rate per tile, 3x3, 64 channels, 55% zero activations | 1,687.5 pairs per lane per 1000 cycles | 1,941 (23,293 per tile at 12 lanes) | `signoff run --only bench`, `test=workload` |
| West beat to bank write, every tile | at most 5, equal | 4, 4, 4, 4 (RTL and placed netlist) | `scripts/latency/run.sh`, `runs/latency_netlist.rst` |
| Tile result register to east edge, every tile | at most 4, equal | 2, 2, 2, 2 (RTL and placed netlist) | same |
| Tile setup, SS, extracted | 0 ps | -4.1 ps (6 endpoints, input ports) | `signoff run signoff/npu_tile.toml` |
| Tile hold, SS / FF, extracted | 0 ps | -13.1 / -12.7 ps (input ports) | same |
| Top setup, SS, extracted | 0 ps | -19.7 ps (13 endpoints) | `signoff run signoff/npu_cluster.toml` |
| Top hold, SS / FF, extracted | 0 ps | -68.2 / -41.4 ps (tile outputs into the mouth stations) | same |
| Flat timing across both levels, extracted | 0 ps | setup -33.3 ps, hold -121.6 ps (SS) and -61.7 ps (FF) | `runs/flat_timing.rst` |
| Routing, DRC, LVS | clean | no router violations; DRC (sampled windows) and LVS pass at both levels | `signoff run` of each level |
| Power, top with the tiles' RTL activity | none | 29.9 mW | `signoff run signoff/npu_cluster.toml` |
| Tile utilization | 48% | 49% (cells, taps and memories over the core) | `runs/tile_routed.rst` |
| Outline | near 3:1 | 590.38 x 204.39 um (2.89:1) | `make check-floorplan` |
| Channels between tiles | at most 12 um | 10.08 um | `make check-floorplan` |
| SLVT share | at most 25% | 0.7% tile (305 of 43,324 cells), 0.01% top | `runs/runs.csv` |
| Static IR drop, tile / top | 0.6% / 2.4%, 3% in all | tile not measured (its workload fails on the final netlist); top VSS 3.02% at the store | `signoff run signoff/npu_cluster.toml` |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 at both levels | `signoff run --only mutants` |
| Coverage, lines and branches | 90% | 99.9% and 99.3% (cluster) | `signoff run --only coverage` |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design-review table
  (`doc/design_review.rst`) and integration notes.
- Reference model with the throughput study and the generated test vectors
  (`model/`, `tests/cases/`).
- Full-size RTL of both levels (`rtl/`), frozen at commit `6dc4c17`. The
  last design change registers the weight store's link writes, because the
  first top placement showed the port-to-flag paths at -34.5 ps
  (`runs/cluster_first_placement.rst`); the last change of all makes the
  tile's simulation checks wait for the first reset, because the top's
  gate-level runs fired them on random start states. After the freeze an
  RTL change needs a reason from a report, a review or a failing test.
- The cluster testbench (`tb/`), whose twelve runs pass on the RTL at both
  levels and on the top's synthesized and routed netlists (with the tiles as
  RTL), with coverage and mutants in CI.
- Constraints by mode (`constraints/`), sign-off configurations
  (`signoff/`), and the flow from synthesis to GDS at both levels, with
  scan swap and stitching, lockup latches where the top chains enter the
  tiles, the clock tree with the memories clocked ahead of the registers,
  routing, an ECO stage, fill, GDS and the tile's views at three corners
  (`flow/`, `Makefile`).
- The project's own checks (`scripts/`): scan shift through every chain,
  the four-state reset simulation, flat timing across the hierarchy,
  latencies on RTL and netlists, the bus plan, the IR split and the
  floorplan targets. Each was seen to fail on a bad input.

Open (each sign-off miss is listed in `signoff/pending` with its figure):
- The routed tile's netlist fails all twelve gate-level testbench runs and
  the equivalence check (`u_requant.sum_q[21]`). The fault came in with
  restitching the scan chains after the clock tree; that step is out of the
  flow, and the next build starts from a flow without it
  (`runs/tile_routed.rst`). Power, IR drop and the equivalence of both
  levels wait on it.
- Timing: input-port hold and setup at the tile and the top, from the
  hold padding that every input port needs with 5% derates on deep clock
  trees (`runs/tile_clock_tree.rst`, `runs/cluster_clock_tree.rst`), and the
  top's 7,246 hold buffers. A shallower tile tree and a trunk of our own at
  the top come next.
- The ECO stage's repair rounds are off: the incremental reroute after the
  first round reported 894,336 violations (`runs/tile_routed.rst`).
- Scan ports without buffers at both levels, port-register skew (54.5 ps
  at the tile and 73.5 ps at the top, against 47.2 ps), clock slew at nine
  mouth station pins and data slew at the far mouth station.
- The top's VSS drop (3.02% against 2.4%) at the weight store with bumps
  on a 43.2 um grid.
- The bus plan table in `doc/plan.rst` rests on the routed top but on
  flat timing from this invalid tile.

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
