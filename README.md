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

![Placed cluster: weight store in the west bay, four tiles, bus strip along the north edge](runs/cluster_placed.png)

The design is not signed off. Both levels are placed with scan flops; the
clock tree, routing, GDS and the whole sign-off run are still to come.

## Targets and measured results

The figures below were measured on commit `a9d44cf` (the RTL, constraints and
flow of that commit), each in the run that the table names. "Placed" timing is at the slow corner with ideal clocks, 5% derates
and 28 ps of setup uncertainty; it is an estimate until the routed,
extracted run exists.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pair rate per tile, 3x3, 64 channels, 55% zero activations | 1,687.5 pairs per lane per 1000 cycles | 1,941 (23,293 per tile at 12 lanes) | `signoff ... --only bench`, run `test=workload` |
| Reference model, same layer, worst seed | 27 of 32 at 16 lanes, in proportion | 30.6 of 32 (16 lanes), 23.3 of 24 (12 lanes) | `doc/model.rst` |
| West beat to bank write, every tile | at most 5, equal | 4, 4, 4, 4 | `scripts/latency/run.sh` |
| Tile result register to east edge, every tile | at most 4, equal | 2, 2, 2, 2 | `scripts/latency/run.sh` |
| Tile setup slack, placed, with scan flops | about -47 ps or better now, 0 at sign-off | +14.2 ps | `runs/scan_placement.rst` |
| Top setup slack, placed, with scan flops | about -47 ps or better now, 0 at sign-off | -12.4 ps | `runs/scan_placement.rst` |
| Tile utilization | 48% | 46.9% placed, before clock tree and hold repair | `runs/scan_placement.rst` |
| Outline | near 3:1 | 590.38 x 204.39 um (2.9:1) | `doc/floorplan.rst` |
| Channels between tiles | at most 12 um | 10.08 um | `doc/floorplan.rst` |
| SLVT share | at most 25% | 0.03% (13 of 38,696 tile cells) | `runs/scan_placement.rst` |
| Tile cells | planned 25,000 | 37,355 at synthesis (12 lanes) | `runs/tile_first_synthesis.rst` |
| Mutants caught, all modules and control logic | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 at both levels | `signoff ... --only mutants` |
| Coverage, lines and branches | 90% | 99.9% and 99.3% (cluster) | `signoff ... --only coverage` |
| Hold, FF corner; IR drop; DRC; LVS; extracted timing | see `doc/plan.rst` | not run yet | |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design-review table
  (`doc/design_review.rst`) and integration notes.
- Reference model with the throughput study and the generated test vectors
  (`model/`, `tests/cases/`).
- Full-size RTL of both levels (`rtl/`), with SRAMs, clock gates and reset
  synchronizers behind wrappers, and the cluster testbench (`tb/`), whose
  twelve runs pass at both levels, with coverage and mutants
  above their bars (`doc/testbench.rst`).
- Constraints by mode (`constraints/`), sign-off configurations
  (`signoff/`), and the flow through detailed placement at both levels, with
  scan swap and chain stitching (`flow/`, `Makefile`).
- Latency measurement per tile in RTL simulation.

Open (each miss is listed in `signoff/pending`):
- Clock tree, hold repair, routing, GDS, extracted timing at SS and FF,
  power and IR drop, DRC and LVS, and the whole `signoff run` at both
  levels.
- Lockup latches where the top chains enter and leave the tiles, and the
  scan shift simulation.
- Flat timing across the hierarchy, the bus plan table with its stage
  slacks, and latencies on the routed netlists.
- Gate-level simulation and equivalence, which need the routed netlists.

## Tools

The project needs the installed `signoff` command (the sign-off of every
level: only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Building and testing

    make            # both levels: synthesis, floorplan, power grid, placement, tile views
    make ci         # the test command: scripts/ci.sh

`make ci` runs the model's self-test, checks that the committed vectors are
the generator's output, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, takes the tile through global placement with the CI and
floorplan checks, runs `signoff run --early` at both levels (the tile on its
placed database, the top on its netlist), and measures the latencies. It ends
with a line `N passed, N failed`. `.ci/run` installs what these use and calls
it. `make check-floorplan` holds both placed levels to the floorplan and
scan targets.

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
| `flow/` | Synthesis script and OpenROAD stages of each level |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `scripts/` | Latency measurement, floorplan check, CI |
| `doc/` | Specification and notes (reStructuredText) |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |
