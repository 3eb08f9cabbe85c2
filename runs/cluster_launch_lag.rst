Empty-folder build with the tile-launch registers run late
===========================================================

Both levels were built at 8 threads from an empty ``build/`` at commit
``b43e957``, which makes the top's tree run the mouth stations' registers
that launch into the tiles 60 ps late at SS (``tile_launch_lag`` in
``flow/npu_cluster/settings.tcl``; derivation in ``doc/interface.rst``,
"Tile boundary timing").

Tile
----

``make tile THREADS=8``: 35 minutes from synthesis to views and GDS. The
routed ``final.odb`` is byte for byte the database that the fourth pass's
whole run judged (sha256 ``4c28ef29e16d...``): setup +20.4 ps, hold +9.2 ps
(ECO: +20.4/-21.6 before, one miss mended at its pin in round 2). The
views give the same insertion (183.0 ps SS, 126.0 ps FF, 145.3 ps TT).

Whole run, ``signoff run signoff/npu_tile.toml -j 6 --record``::

    SIGNOFF PASS npu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 17 figures it wrote to ``runs/signoff.csv`` equal the rows there.

Top: tree stage
---------------

``build/npu_cluster/logs/cts.log``::

    Clock trunk: 2240 registers launch into the tiles' data pins, 60 ps late at SS
    Clock trunk: tiles' registers at 477.4 ps at slow, 329.8 ps at fast, 26 shared delay buffers,
      156 delay buffers in all, 78 taps -17.1 (clk_tap_32) to +17.5 ps early
    [INFO RSZ-0032] Inserted 4580 hold buffers.

(5,183 hold buffers at the fourth pass's tree stage.) Flat timing of the
tree-stage netlist with placement-estimated parasitics (func, FF, probe
outside the flow) read the earliest tile input change at 33.7, 31.1, 30.6
and 34.1 ps after the tiles' registers' mean (tiles 0 to 3), against
-7.4 to 6.0 ps in the patch trial.

Top: ECO stage, two stops
-------------------------

Global route and detailed route ran under make (detailed route 28 min).
The ECO stage then read setup +26.7 ps and hold -62.8 ps on extraction. In
its first round the clock trim found 31 taps late with no stage to shed,
most of them the late-run taps (up to 135.7 ps summed over SS and FF
beyond their target), and added 1,728 hold buffers.

1. First stop: the round's detailed route ended with
   ``[ERROR DRT-1231] Pin u_mouth1/tile_wgt_data\[19\]$_DFF_P_/D does not
   have access point``. Commit ``da28240`` adds
   ``flow/common/reroute.tcl``: after DRT-1231 the wires of the nets on
   that pin's cell are destroyed and the route runs again (at the third
   stop, every signal wire). The ECO stage was then run by hand with make's
   command and environment, since under make the changed ``eco.tcl`` would
   also have rerun the tile's ECO. The tile's ECO was rerun with the new
   code in a separate folder instead: its ``eco.odb`` came out byte for
   byte the same (``840fa8ef9089...``), so the tile's stage hash was
   written anew without rebuilding it.
2. With the reroute, round 1 routed at its second attempt (5 nets of that
   cell): setup +27.3 ps, hold -1.4 ps. Round 2 (a second trim and
   429 hold buffers, 861 nets) then crashed the router with a segmentation
   fault in pin access (``FlexPA::genInstRowPattern``,
   ``FlexGCWorker::Impl::initPA0``), as the fifth pass's second round did.
   The stage had saved round 1's database and extraction.

The crash was not traced. Both crashes came in the second detailed route
of one OpenROAD session; a likely fix is to route each ECO round in a
session of its own. Until then ``build/npu_cluster/eco.hash`` is left as
make wrote it, so make reruns the top's ECO stage.

Top: patch, final and sign-off on round 1's database
----------------------------------------------------

The patch stage ran by hand on round 1's ``eco.odb`` and ``eco.spef``
(``build/npu_cluster/logs/patch.log``)::

    Patch, before: setup 27.3 ps, hold -0.7 ps
    Patch: clock leaves split 2
    Patch: 0 early leaves delayed by a stage
    Patch: 7 nets over 288 ps of slew
    [INFO RSZ-0032] Inserted 68 hold buffers.
    Patch: 149 nets touched
    Patch, after: setup 27.6 ps, hold 6.2 ps

Final, GDS and picture ran by hand with make's commands. Whole run,
``signoff run signoff/npu_cluster.toml -j 12 --record`` (16 minutes)::

    FAIL  clocks       7 of 10 items passed
      fail port_skew/func/SS/clk: 0.072233 ns (at most 0.04717), u_ingress/act_addr[0]$_DFF_P_/CLK at 0.4696,
        mean 0.5418; 260 of 613 port registers over
      fail port_skew/func/TT/clk: 0.05116 ns ..., 3 of 613 port registers over
      fail port_skew/func/FF/clk: 0.048299 ns ..., u_axi/s_axi_rdata[14]$_SDFFE_PN0P_/CLK at 0.3287, mean 0.377;
        14 of 613 port registers over
    figures: ... setup_slack_ns=0.027576 hold_slack_ns=0.006248 ...
    SIGNOFF FAIL npu_cluster (not signed off): 28 passed; failed: clocks

Every other group passed: DRC, LVS, routing, slack (+27.6 ps SS, +6.2 ps
FF), electrical, IR (1.76%), power (283.0 mW), mutants, levels among them.
Clock pin slew 48.0 ps. The port-skew mean counts every register, and the
2,240 late-run registers moved it later while the port registers stayed
balanced to the tiles' registers. The patch stage's early-leaf rule took
its mean without them and so delayed no leaf.

Own checks on this database: ``check_floorplan`` final of both levels all
passed (top 72.8%, SLVT 3.0% of 27,801 cells; tile 48.0%), scan shift
through all 16 chains of the top and the tile's 4 (SCAN SHIFT PASS), reset X
on the routed netlists (RESET X PASS), latencies (LATENCY PASS: west 4 and
east 2 edges, equal for all four tiles). The final netlist holds 6,380
hold buffers (7,071 in the fourth pass).

Flat timing (``scripts/flat_timing/run.sh``, on the two whole runs'
netlists and parasitics)::

    worst setup +20.4 ps (func SS), hold +9.0 ps (func SS) and +6.2 ps (func and shift FF); no failing endpoint
    FLAT TIMING FAIL: func_fast: earliest input change of u_tile1 at 18.9 ps after its registers' mean,
      under the 20 ps of its SDC (u_tile1/wgt_kind[1])

Earliest input change after each tile's registers' mean (at least 20 ps)::

                 tile 0   tile 1   tile 2   tile 3
    func, FF      35.4     18.9     39.6     33.5
    func, SS      67.9     71.3     91.7     69.0
    shift, FF     42.1     42.8     57.4     37.1
    shift, SS     75.1     83.0    111.7     76.2

Flat hold is clean in all four sessions for the first time (the fourth
pass: -1.3 ps on 20 endpoints at FF), and the launch check, which failed
at three tiles by up to 29 ps, misses by 1.1 ps at one pin of tile 1 at FF.

Second patch (not judged)
-------------------------

Commit ``4aec6f7`` changes the patch stage's early-leaf rule to take the
mean over every register of the top, as sign-off does, and to give a leaf
as many BUFx4 stages as bring its earliest register within 36 ps of that
mean; and adds a rule that delays a leaf of tile-launch registers whose
earliest launch, timed at the register's output at FF against its tile's
clock pin plus the view's insertion, comes under 24 ps. The patch stage
ran again by hand on round 1's database::

    Patch: 118 early leaves delayed
    Patch: 73 launch leaves delayed
    [INFO RSZ-0032] Inserted 498 hold buffers.
    Patch: 1264 nets touched
    Patch, after: setup 27.1 ps, hold -8.7 ps

0 router violations. Hold misses by 8.7 ps on the flow's extraction, so no
final stage or sign-off run took this database; the judged top above is
the first patch's (``build/npu_cluster/final.odb``). Both rules were
read as too wide: the flow measures the leaves with the late derate (mean
575.6 ps where sign-off's mean without derate is 541.8 ps), and the launch
rule's measure reads tile 1's worst pin about 19 ps earlier than flat
timing does (0.2 ps against 18.9 ps), so it delayed 73 leaves where flat
timing saw one pin short. The hold repair that followed was timed on the
ECO's extraction, in which the new delay stages' nets have no parasitics.
The next step is to calibrate both measures against sign-off and flat
timing, delay only the leaves of port registers and of the one short
launch pin, and repair hold on a fresh extraction before routing.
