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

Release 1.0 is commit `623e528`. `make signoff` built it from a fresh
clone with an empty `build/` at 8 threads in 4 h 04 min, and all 14 steps
passed: SIGNOFF PASS from the whole `signoff run` of `npu_tile` and of
`npu_cluster`, and the project's own checks of what sign-off does not
measure (final floorplan checks, IR split, scan shift at both levels, the
four-state reset simulation on RTL and netlists, flat timing across both
levels, the bus plan, the hand-off build, and the latencies on RTL and
netlists). `signoff run --release`
then gave SIGNOFF PASS at `npu_tile` (29 groups) and at `npu_cluster`
(30 groups). The release run is recorded in `runs/release_1.0.rst`. The RTL is frozen.

The flow at HEAD is the one planned for release 1.1, and it is not
released. At both levels it repairs hold with the kit's delay cells
(`HB1xp67` to `HB4xp67`) and never at the cost of setup, orders the scan
chains by clock arrival once the tree is built, leaves the input ports'
hold to the ECO stage, and repairs the tree stage's hold to 12 ps in
place of 15 ps. The top's tree counts the scan chains' last flops as port
registers, global route routes every net again where the incremental
route ends congested, and an ECO route that stops on a pin without an
access point routes only the stopped cells' nets again. ECO routes take
the clock tree's non-default rule off first, the top's ECO rounds run in
sessions one after another, and a clock leaf over its slew limit is split
at the widest gap between its pins. The top's patch stage repairs input
hold against the mean clock arrival of every register, the tiles'
included, as flat timing counts it (`runs/flat_input_hold.rst`).

A release candidate of that flow (`runs/release_1.1_candidate.rst`) was
built from an empty folder at 8 threads, from commit `396e541` with the
top's patch stage redone at `c48475f`, and gave SIGNOFF PASS in the whole
`signoff run` of both levels, with 669 hold cells in the tile against
release 1.0's 3,041 and 1,764 at the top against at least 7,775. The
release itself (`make signoff` from a clean checkout of one commit, then
`signoff run --release`) has not run. Every figure in the table below is
release 1.0's; the table after it sets release 1.0 against the candidate.

The signed-off design does not meet every target of the specification.
Release 1.0's top carries at least 7,775 hold buffers against 2,500, its
tile 3,041 against the 1,520 asked of release 1.1, and the tiles'
registers and the top's do not meet within 20 ps as a whole.
`signoff/pending` lists all three.

## Targets and measured results

Figures come from the release build of commit `623e528`
(`runs/release_1.0.rst`), made at 8 threads on one 15-core machine. On
that machine it reproduced the tile's databases of
`runs/cluster_launch_lag.rst` and the top's netlist of
`runs/cluster_port_lag.rst`, whose records give the stage figures. A
second machine of the same kind, also at 8 threads, rebuilt the tile's
`final.odb` byte for byte (`runs/tile_hold_census.rst`); on a third the
tile's detailed route and the top's tree stage came out different, and
the top's ECO stage did not end (`runs/eco_access_points.rst`), so the
release is not shown to rebuild exactly everywhere. Sign-off figures are
from whole runs (`runs/signoff.csv`). RTL figures come from the frozen RTL
(commit `6dc4c17`). Timing is extracted, with 5% derates and 28 ps setup
and 8 ps hold uncertainty; memory paths, power and IR drop rest on the
kit's typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pair rate per tile, 3x3, 64 channels, 55% zero activations | 1,687.5 pairs per lane per 1000 cycles | 1,941 (23,293 per tile at 12 lanes) | `signoff run`, bench `test=workload` |
| West beat to bank write, every tile | at most 5, equal | 4, 4, 4, 4 (RTL and routed netlists) | `scripts/latency/run.sh` |
| Tile result register to east edge, every tile | at most 4, equal | 2, 2, 2, 2 (RTL and routed netlists) | same |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (whole run) | `signoff run signoff/npu_tile.toml` |
| Tile setup / hold, extracted | 0 ps | +20.4 ps (SS) / +9.2 ps (FF) | same |
| Tile clock insertion at SS, latest register | at most 260 ps | 213.0 ps (mean 194.1 ps in sign-off, 183.0 ps in the slow view) | same, and the tile's slow view |
| Tile clock pin slew at TT | at most 60 ps | 50.7 ps | same |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (whole run) | `signoff run signoff/npu_cluster.toml` |
| Top setup / hold, extracted | 0 ps | +41.8 ps (SS) / +3.3 ps (FF), outputs included | same |
| Top registers and tiles' registers at SS | meet within 20 ps, at most 550 ps | tiles' registers at 477.4 ps at the tree stage, taps -17.4 to +17.3 ps about them; by design the 2,240 tile-launch registers run 60 ps late and the 600 other port registers 40.3 ps late; after routing the tile-launch taps came out later still (mean +97.8 ps at SS against the tiles' registers, with the late derate); sign-off's mean clock arrival 531.5 ps; port register skew 30.8 ps against 47.2 ps | tree and ECO stages, `signoff run`, `scripts/clock_taps.tcl` |
| Top hold buffers | at most 2,500 | at least 7,775 (5,739 at the tree stage); of the 7,521 named `hold<N>`, 4,556 on scan shift steps, 2,592 on input ports, 363 on functional and tile paths | tree, ECO and patch stages; `scripts/hold_census/run.sh` |
| Tile hold buffers | at most 1,520 in release 1.1 (half of 1.0's) | 3,041: 1,832 on input ports, 947 on scan shift steps, 219 into the memories, 43 functional | `scripts/hold_census/run.sh npu_tile` (`runs/tile_hold_census.rst`) |
| Flat timing across both levels, extracted | 0 ps | FLAT TIMING PASS: setup +20.4 ps, hold +10.5 ps (SS) and +3.1 ps (FF), no failing endpoint; earliest tile input change 35.0 ps against 20 ps (tile 3, FF) | `scripts/flat_timing/run.sh` |
| Routing, DRC, LVS | clean | no router violations; DRC and LVS pass at both levels | `signoff run` of each level |
| Power, tile / top with its four tiles | none | 63.2 mW / 283.6 mW (tiles counted) | same |
| Static IR drop, tile / top | 0.6% / 2.4%, 3% in all | tile 0.478% / 0.445% (VDD / VSS), top 1.76% (worst net); 2.24% in all | same, and `scripts/ir_split/ir_split.py` (IR SPLIT PASS) |
| Tile utilization | 48%, within one point | 48.0% (cells, taps and memories over the core) | `scripts/check_floorplan.tcl` |
| Outline, tile / cluster | at most 20,100 / 124,300 um2, near 3:1 | 120.96 x 162.00 um (19,596 um2) / 595.57 x 204.39 um (121,729 um2, 2.91:1) | `signoff run` (goals), `make check-final` |
| Channels between tiles | at most 12 um | 10.08 um | `make check-final` |
| SLVT share | at most 25% | 1.2% tile (of 41,963 cells), 2.9% top (of 29,522 cells) | `make check-final` |
| Scan shift through every chain | all | tile 4 chains, 4,972 flops; top 16 chains, 23,820 flops through both levels | `scripts/scan_shift/run.sh` |
| Control outputs known after reset | all | 42 signals, RTL and routed netlists | `scripts/reset_x/run.sh` |
| Mutants caught | 26 of 30 and 14 of 20 | tile 26 and 18, top 26 and 20 | `signoff run --only mutants` |
| Coverage, lines and branches | 90% | pass at both levels | `signoff run --only coverage` |

## Release 1.0 against the 1.1 candidate

The 1.1 figures come from the release candidate
(`runs/release_1.1_candidate.rst`: built from an empty folder at 8 threads
on one machine, the top's patch stage at `c48475f`) and from the whole
`signoff run` of each level; release 1.0's from `runs/release_1.0.rst`,
`runs/signoff.csv` at `623e528` and `runs/hold_recovery_build.rst`. Power
is at TT on the workload.

| Figure | Tile, 1.0 | Tile, 1.1 candidate | Top, 1.0 | Top, 1.1 candidate |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Cells with taps | 41,963 | 39,622 | 29,522 | 23,230 |
| Cell area (sign-off) | 5,310.7 um2 | 5,160.5 um2 | 3,289.5 um2 | 2,888.2 um2 |
| Hold cells | 3,041 | 669 | at least 7,775 | 1,764 |
| Power, leakage part | 63.240 mW, 1.093 mW | 63.224 mW, 1.090 mW | 283.6 mW (tiles counted), not recorded | 283.1 mW (tiles counted), 0.592 mW |
| Setup WNS, SS / FF | +20.4 ps / not recorded | +2.3 ps / +107.0 ps | +41.8 ps / not recorded | +19.2 ps / +245.2 ps |
| Hold WNS, SS / FF | not recorded / +9.2 ps | +9.2 ps / +7.9 ps | +10.5 ps / +3.3 ps | +9.1 ps / +4.0 ps |

The candidate's tile is byte for byte the tile of the second 1.1 build
(`runs/hold_recovery_rebuild.rst`). The own checks passed on the
candidate: floorplan checks, scan shift at both levels, reset X on RTL and
netlists, latencies on RTL and netlists, flat timing across both levels
(setup +19.3 ps, hold +9.1 ps at SS and +4.0 ps at FF in func and shift,
against +10.5 and +3.1 ps on release 1.0), the bus plan, the IR split and
the hand-off build.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design-review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Reference model with the throughput study and the generated test vectors
  (`model/`, `tests/cases/`).
- Full-size RTL of both levels (`rtl/`), frozen at commit `6dc4c17`.
- The cluster testbench (`tb/`), whose twelve runs pass on the RTL and on
  the synthesized and routed netlists of both levels, with coverage and
  mutants in CI. It checks the edge on which `lnk_up` rises after every
  core reset.
- The tile, signed off in the release run (`runs/release_1.0.rst`; the
  same database as `runs/cluster_launch_lag.rst` and
  `runs/tile_fourth_pass.rst`): its own clock tree with the clock gates
  split to 24 registers (latest register 213.0 ps at SS), a 20 ps earliest
  input change, M5 straps over every memory (IR 0.48%), setup +20.4 ps and
  hold +9.2 ps, utilization 48.0%.
- The flow from synthesis to GDS at both levels (`flow/`, `Makefile`),
  including the top's own clock trunk (`flow/npu_cluster/trunk.tcl`), which
  reads the tile's insertion from the tile's routed views and runs the
  registers that launch into the tiles 60 ps late at SS and the other port
  registers 40.3 ps late, the clock trim on
  extracted parasitics in the ECO stage, the long-bus rules at global
  route, the patch stage, and the GDS with the tile merged into its cell.
- The top, signed off in the release run (the same netlist as
  `runs/cluster_port_lag.rst`):
  setup +41.8 ps (SS) and hold +3.3 ps (FF), port register skew 30.8 ps
  against 47.2 ps, clock pin slew 46.5 ps, IR drop 1.76% against 2.4%,
  DRC, LVS, mutants, levels. Its ECO rounds after the first route in a
  session of their own, so make builds it through.
- Flat timing across both levels: no failing endpoint in func or shift at
  SS or FF, and every tile input changes at least 35.0 ps after its tile's
  registers' mean at FF.
- The project's own checks on the routed netlists and databases of the
  release build: final floorplan checks of both levels, scan shift through all 16
  chains of the top and the tile's 4, the four-state reset simulation, the
  latencies (4 and 2 cycles, equal for all four tiles) and the IR split.
  Each check was seen to fail on a bad input.
- The hand-off set, built by `make handoff` in the release run, and the
  integration notes from it (`doc/integration.rst`).
- Release 1.0 (`runs/release_1.0.rst`): `make signoff` from a fresh clone
  of `623e528`, 14 of 14 steps passed, then `signoff run --release` with
  SIGNOFF PASS at both levels.

Open:
- Release 1.1, whose flow is at HEAD. Its candidate
  (`runs/release_1.1_candidate.rst`) passed sign-off at both levels and
  the own checks, but its patch stage was redone at a later commit than
  the rest, so `make signoff` from a clean checkout of one commit and
  `signoff run --release` at both levels are still to run.
  - The tile's setup slack is +2.3 ps, on an input path whose delay cells
    take the tile's side of the port budget.
  - A second thread count (6) gave the same databases as 8 threads, so no
    different detailed route has been shown to pass.
- ECO detailed route can stop on a pin without an access point
  (DRT-1231), at a pin of a cell that the round did not touch
  (`runs/eco_access_points.rst`). The stage routes the stopped cells' nets
  again, up to seven stops. The second 1.1 build stopped once, in the
  top's first round, whose second attempt then left 336 router
  violations after 64 iterations, most of them on the clock tree's
  non-default rule, which ECO routes now take off
  (`runs/eco_clock_rules.rst`); the candidate's ECO routes did not stop.
  Why the router loses the access point is not known.
- The tiles' registers against the top's: the routed taps came out later
  than the tree stage estimated, most of all the tile-launch taps, and the
  ECO's trim left 36 taps late with no stage to shed. Sign-off passes, but
  the 20 ps target between the groups is not met as a whole.
- In release 1.0 the top's tree leaves out the scan chains' last flops
  from its port registers, which sign-off counts (`scan_out` is timed in
  func too), and only the patch stage handles them. HEAD's tree counts
  them, which is not yet signed off.
- Mutants survive in the whole runs: at the tile 5, 13, 22 and 29 of the
  general draw and 92 and 110 of the control draw, at the top 16, 19, 20
  and 26 (both levels above their bars). `doc/testbench.rst` gives, for
  each kind, why it changes no port of the design, so no test can catch
  it.

## Tools

The project needs the installed `signoff` command (the sign-off of every
level: only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog 13, KLayout, OpenSTA (`sta`), GNU make and Python 3 with
NumPy.

## Building and testing

    make            # both levels to GDS, with the tile's views
    make ci         # the test command: scripts/ci.sh
    make signoff    # both levels, signoff run on each, the own checks and the hand-off (hours)
    make handoff    # hand-off views of both levels from the routed databases (build/handoff/)

`make ci` runs the model's self-test, checks that the committed vectors are
the generator's output, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, takes the tile through global placement with the CI and
floorplan checks, runs `signoff run --early` at both levels (the tile on its
placed database, the top on its netlist), and measures the latencies. The
tile's source and bench runs, the cluster's, and the flow steps run side by
side; at 4 threads with an empty `HOME`, from a fresh clone of `623e528`
and beside the 8-thread release build, the whole took 9 min 17 s; from a
fresh clone of `6a2bce2`, beside an 8-thread ECO stage and two sign-off
runs, it passed in 19 min 30 s. It ends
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
| `scripts/` | Own checks (scan shift, reset X, flat timing, latency, bus plan, IR split, floorplan), the hold census, CI and sign-off drivers |
| `doc/` | Specification and notes (reStructuredText) |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |
