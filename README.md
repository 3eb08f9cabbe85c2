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

Both levels were last built from an empty `build/` at 8 threads, from
commit `b43e957` with the ECO reroute of `da28240`, and `signoff run` ran
whole on each (`runs/cluster_launch_lag.rst`). The tile (`npu_tile`) is
signed off: SIGNOFF PASS, on a database byte for byte the fourth pass's.
The top (`npu_cluster`) is not: its whole run ends in SIGNOFF FAIL on one
group, port register skew (72.2 ps at SS against 47.2 ps). Setup, hold,
DRC, LVS, IR drop, slew and every other group pass there. The design is
therefore not signed off. The RTL is frozen.

That build's top was not made by make alone. Its ECO stage stopped twice:
once on a pin without an access point, which the flow now routes round
(`flow/common/reroute.tcl`), and then with a crash of the detailed router
in its second round, as in the fifth pass. The patch, final and GDS stages
then ran by hand on the ECO's first round. Until the crash is fixed, make
reruns the top's ECO stage and is expected to stop there.

Flat timing across both levels is clean in setup and hold in every mode
and corner. Its launch check misses by 1.1 ps at one pin of tile 1 at FF
(18.9 ps against 20 ps), where it missed by up to 29 ps at three tiles
before the top's tree ran the tile-launch registers late.

## Targets and measured results

Figures come from the empty-folder build of `runs/cluster_launch_lag.rst`
(commits `b43e957` and `da28240`, 8 threads), in the runs that the table
names; the tile's database is byte for byte the fourth pass's. Sign-off
figures are from whole runs (`runs/signoff.csv`). RTL figures come from the
frozen RTL (commit `6dc4c17`). Timing is extracted, with 5% derates and
28 ps setup and 8 ps hold uncertainty; memory paths, power and IR drop rest
on the kit's typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pair rate per tile, 3x3, 64 channels, 55% zero activations | 1,687.5 pairs per lane per 1000 cycles | 1,941 (23,293 per tile at 12 lanes) | `signoff run`, bench `test=workload` |
| West beat to bank write, every tile | at most 5, equal | 4, 4, 4, 4 (RTL and routed netlists) | `scripts/latency/run.sh` |
| Tile result register to east edge, every tile | at most 4, equal | 2, 2, 2, 2 (RTL and routed netlists) | same |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (whole run) | `signoff run signoff/npu_tile.toml` |
| Tile setup / hold, extracted | 0 ps | +20.4 ps (SS) / +9.2 ps (FF) | same |
| Tile clock insertion at SS, latest register | at most 260 ps | 213.0 ps (mean 194.1 ps in sign-off, 183.0 ps in the slow view) | same, and the tile's slow view |
| Tile clock pin slew at TT | at most 60 ps | 50.7 ps | same |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (clocks: port register skew; whole run) | `signoff run signoff/npu_cluster.toml` |
| Top setup / hold, extracted | 0 ps | +27.6 ps (SS) / +6.2 ps (FF), outputs included | same |
| Top registers and tiles' registers at SS | meet within 20 ps, at most 550 ps | tiles' registers at 477.4 ps at the tree stage, taps -17.1 to +17.5 ps about them; the 2,240 tile-launch registers 60 ps late by design; after routing the ECO's trim left 31 taps late; sign-off's mean clock arrival 541.8 ps; port register skew 72.2 ps against 47.2 ps (260 of 613) | tree and ECO stages, `signoff run` |
| Top hold buffers | at most 2,500 | 6,380 (4,580 at the tree stage) | tree, ECO and patch stages |
| Flat timing across both levels, extracted | 0 ps | setup +20.4 ps, hold +9.0 ps (SS) and +6.2 ps (FF), no failing endpoint; input launch check 18.9 ps against 20 ps at one pin of tile 1 (FF) | `scripts/flat_timing/run.sh` |
| Routing, DRC, LVS | clean | no router violations; DRC and LVS pass at both levels | `signoff run` of each level |
| Power, tile / top with its four tiles | none | 63.2 mW / 283.0 mW (tiles counted) | same |
| Static IR drop, tile / top | 0.6% / 2.4%, 3% in all | tile 0.478% / 0.445% (VDD / VSS), top 1.76% (worst net); 2.24% in all | same, and `scripts/ir_split/ir_split.py` (IR SPLIT PASS) |
| Tile utilization | 48%, within one point | 48.0% (cells, taps and memories over the core) | `scripts/check_floorplan.tcl` |
| Outline, tile / cluster | at most 20,100 / 124,300 um2, near 3:1 | 120.96 x 162.00 um (19,596 um2) / 595.57 x 204.39 um (121,729 um2, 2.91:1) | `signoff run` (goals), `make check-final` |
| Channels between tiles | at most 12 um | 10.08 um | `make check-final` |
| SLVT share | at most 25% | 1.2% tile (of 41,963 cells), 3.0% top (of 27,801 cells) | `make check-final` |
| Scan shift through every chain | all | tile 4 chains, 4,972 flops; top 16 chains, 23,820 flops through both levels | `scripts/scan_shift/run.sh` |
| Control outputs known after reset | all | 42 signals, RTL and routed netlists | `scripts/reset_x/run.sh` |
| Mutants caught | 26 of 30 and 14 of 20 | tile 26 and 18, top 26 and 20 | `signoff run --only mutants` |
| Coverage, lines and branches | 90% | pass at both levels | `signoff run --only coverage` |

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
- The tile, signed off in a whole run of the empty-folder build
  (`runs/cluster_launch_lag.rst`; the same database as
  `runs/tile_fourth_pass.rst`): its own clock tree with the clock gates
  split to 24 registers (latest register 213.0 ps at SS), a 20 ps earliest
  input change, M5 straps over every memory (IR 0.48%), setup +20.4 ps and
  hold +9.2 ps, utilization 48.0%.
- The flow from synthesis to GDS at both levels (`flow/`, `Makefile`),
  including the top's own clock trunk (`flow/npu_cluster/trunk.tcl`), which
  reads the tile's insertion from the tile's routed views and runs the
  registers that launch into the tiles 60 ps late at SS, the clock trim on
  extracted parasitics in the ECO stage, the long-bus rules at global
  route, the patch stage, and the GDS with the tile merged into its cell.
- In the top's last whole run every group but clocks passes: setup
  +27.6 ps (SS) and hold +6.2 ps (FF), DRC, LVS, routing, electrical,
  clock pin slew (48.0 ps), IR drop (1.76% against 2.4%), mutants, levels.
- Flat timing in setup and hold: no failing endpoint in func or shift at SS
  or FF (worst hold +6.2 ps).
- The project's own checks on the routed netlists and databases of this
  build: final floorplan checks of both levels, scan shift through all 16
  chains of the top and the tile's 4, the four-state reset simulation, the
  latencies (4 and 2 cycles, equal for all four tiles) and the IR split.
  Each check was seen to fail on a bad input.
- The hand-off set and `make handoff` (last built from the fourth pass's
  databases; not rebuilt from this build).

Open (each miss is listed in `signoff/pending` with its figure):
- Port register skew at the top, 72.2 ps at SS against 47.2 ps (260 of
  613 registers; 51.2 ps at TT and 48.3 ps at FF on a few). The mean that
  sign-off holds them to counts every register, and the late-run
  tile-launch registers moved it later. The patch stage's early-leaf rule
  now takes that mean, with a rule for short launch leaves, but a second
  patch with both delayed 191 leaves and left hold at -8.7 ps on the
  flow's extraction, so it was not judged (`runs/cluster_launch_lag.rst`);
  both measures still need calibrating against sign-off.
- The launch check of flat timing: 18.9 ps against 20 ps at
  `u_tile1/wgt_kind[1]` at FF.
- The top's ECO stage: its detailed router crashes in the second round
  (pin access), so make does not yet build the top through.
- The top carries 6,380 hold buffers against 2,500; the classes of hold
  paths that set that floor are in `runs/cluster_clock_tree.rst`.
- The tiles' registers against the top's: the routed taps came out later
  than the tree stage estimated, and the ECO's trim left 31 taps late with
  no stage to shed.
- Mutants survive in the whole runs: at the tile 5, 13, 22 and 29 of the
  general draw and 92 and 110 of the control draw, at the top 16, 19, 20
  and 26 (both levels above their bars). `doc/testbench.rst` gives, for
  each kind, why it changes no port of the design, so no test can catch
  it.
- Release 1.0 has not been made: no `make signoff` from a clean checkout
  has run, since it takes longer than one working session.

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
side; at 4 threads, beside an 8-thread ECO run, the whole took 16.3
minutes. It ends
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
