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

Both levels were built a third time from synthesis to GDS, and `signoff
run` ran whole on each. The tile (`npu_tile`) is signed off: SIGNOFF PASS.
The top (`npu_cluster`) is not: its run ends in SIGNOFF OPEN, and every
failing item is listed in `signoff/pending` with its figure (IR drop with
the tiles' own power counted, output hold of five AXI ports at FF, port
register skew and clock pin slew at two taps). Flat timing across both
levels meets setup and hold everywhere, but fails its own check of the
tiles' input launch. The design is therefore not signed off. The RTL is
frozen.

## Targets and measured results

Figures come from the third full pass of both levels, at 8 threads, in
the runs that the table names; the sign-off figures are from whole runs
(`runs/signoff.csv`). The flow is that of this commit, except where the
pass records say that a stage ran with an earlier text of a script whose
commands for that level are the same (`runs/tile_third_pass.rst`,
`runs/cluster_third_pass.rst`). RTL figures come from the frozen RTL
(commit `6dc4c17`). Timing is extracted, with 5% derates and 28 ps setup and
8 ps hold uncertainty; memory paths, power and IR drop rest on the kit's
typical-only SRAM views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pair rate per tile, 3x3, 64 channels, 55% zero activations | 1,687.5 pairs per lane per 1000 cycles | 1,941 (23,293 per tile at 12 lanes) | `signoff run`, bench `test=workload` |
| West beat to bank write, every tile | at most 5, equal | 4, 4, 4, 4 (RTL and routed netlists) | `scripts/latency/run.sh` |
| Tile result register to east edge, every tile | at most 4, equal | 2, 2, 2, 2 (RTL and routed netlists) | same |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (whole run) | `signoff run signoff/npu_tile.toml` |
| Tile setup / hold, extracted | 0 ps | +11.6 ps (SS) / +8.1 ps (FF) | same |
| Tile clock insertion at SS, latest register | at most 260 ps | 215.8 ps (mean 179.6 ps) | same, and the tile's slow view |
| Tile clock pin slew at TT | at most 60 ps | 59.6 ps | same |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN (ir, slack, clocks; whole run) | `signoff run signoff/npu_cluster.toml` |
| Top setup / hold, extracted | 0 ps | +47.5 ps (SS) / +7.7 ps on registers, -1.5 ps on five AXI outputs (FF) | same |
| Top registers and tiles' registers at SS | meet within 20 ps, at most 550 ps | tiles' registers and the top's taps within -32.0 to +21.0 ps (SS and FF summed), at 539.8 ps; 567.6 ps mean in sign-off, with the port's driver | tree stage (`build/npu_cluster/logs/cts.log`) |
| Top hold buffers | at most 2,500 | 6,151 (5,073 at the tree stage) | tree and ECO stages |
| Flat timing across both levels, extracted | 0 ps | setup +11.6 ps, hold +10.7 ps (SS) and +0.9 ps (FF); input launch check fails (-11.1 ps against 20 ps) | `scripts/flat_timing/run.sh` |
| Routing, DRC, LVS | clean | no router violations; DRC and LVS pass at both levels | `signoff run` of each level |
| Power, tile / top with its four tiles | none | 63.3 mW / 282.7 mW (tiles counted) | same |
| Static IR drop, tile / top | 0.6% / 2.4%, 3% in all | tile 0.48% / 0.44% (VDD / VSS), top 4.59% / 6.68% (over its share) | same, and `scripts/ir_split/ir_split.py` |
| Tile utilization | 48%, within one point | 46.8% (cells, taps and memories over the core) | `scripts/check_floorplan.tcl` |
| Outline, tile / cluster | at most 20,100 / 124,300 um2, near 3:1 | 123.98 x 162.00 um / 607.66 x 204.39 um (2.97:1) | `signoff run` (goals), `make check-final` |
| Channels between tiles | at most 12 um | 10.08 um | `make check-final` |
| SLVT share | at most 25% | 1.5% tile (of 41,864 cells), 0.2% (of 27,457 cells) top | `make check-final` |
| Scan shift through every chain | all | tile 4 chains, 4,972 flops; top 16 chains, 23,820 flops | `scripts/scan_shift/run.sh` |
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
- The tile, signed off in a whole run: its own clock tree with the clock
  gates split to 24 registers (latest register 215.8 ps at SS), a 20 ps
  earliest input change derived from the mouth station flop, M5 straps over
  every memory (IR 0.48%), setup +11.6 ps and hold +8.1 ps.
- The flow from synthesis to GDS at both levels (`flow/`, `Makefile`),
  including the top's own clock trunk (`flow/npu_cluster/trunk.tcl`), which
  reads the tile's insertion from the tile's routed views, the long-bus
  rules at global route, the ECO stage, the GDS with the tile merged into
  its cell, and `make handoff`.
- The project's own checks (`scripts/`), run on the routed netlists and
  databases of this pass: scan shift, the four-state reset simulation,
  latencies and the bus plan (table in `doc/plan.rst`) pass. Each check was
  seen to fail on a bad input.

Open (each miss is listed in `signoff/pending` with its figure):
- Top IR drop, 4.59% / 6.68% against 2.4%: sign-off now adds each tile's
  own 63.3 mW, which enters the top's grid at one node at the tile's
  centre, and the top's grid over the tiles was sized for its own 30 mW
  (`runs/cluster_third_pass.rst`). The IR split fails with it.
- Top output hold at FF on five AXI outputs (-1.5 ps), port register skew
  (68.5 ps against 47.2 ps) and clock pin slew (92.8 ps against 60 ps at
  mouth station 3): the trunk balances each tap on its SS and FF errors
  summed. The same cause makes the mouth stations launch into the tiles
  earlier than the tiles' 20 ps input budget at FF (-11.1 ps at tile 1),
  which flat timing's own check fails, although every flat path meets hold.
- The top's registers sit at 567.6 ps at SS in sign-off against the 550 ps
  asked for, and the top carries 6,151 hold buffers against 2,500; the
  classes of hold paths that set that floor are in
  `runs/cluster_clock_tree.rst`.
- Tile utilization is 46.8% against 47 to 49%: our tree and the derived
  input budget saved more cells than the floorplan allowed for. A core of
  117.94 um gives 48.0%; it changes the tile's outline and so the top, and
  was not built in this pass.
- Six mutants survive at the two levels (tile 5, 13 and 22; top 16, 19 and
  20). Each changes no port of the design, for the reasons given in
  `doc/testbench.rst`, so no test can catch it.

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
