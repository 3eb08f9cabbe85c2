Fourth routed top
=================

The top was built again from synthesis on the fourth tile's routed
views (``runs/tile_fourth_pass.rst``), with three changes aimed at the
third pass's open items (``runs/cluster_third_pass.rst``). All stages ran
at 8 threads. The die is 595.57 x 204.39 um (121,729 um2), since the tile
is now 120.96 um wide.

- The grid above M6 is denser: M7 straps at a 5.4 um pitch in place of
  10.8 um, and M8 and M9 at 1.6 um with a 7.2 um pitch in place of 21.6 um,
  and each bump pad now feeds both M9 straps of its net beneath it
  (``doc/floorplan.rst``, Power).
- The trunk, its taps and their local trees are SLVT, like the tiles' own
  trees, so that both scale alike from SS to FF
  (``runs/cluster_clock_tree.rst``, fifth look).
- The ECO stage balances the clock again on extracted parasitics before
  its repairs, in its first two rounds (``level_clock_trim``), and a third
  round repairs on the rerouted clock, since the third pass's routed taps
  came out 0.9 to 125.3 ps late at SS against -10.5 to +29.7 ps
  estimated.

The third pass's record said that each tile's current enters the top's
grid at one node. That was wrong: the solver's segment currents
(``ir/VDD.current.csv`` of that run) show 92 mA of tile 0's current
passing 444 via arrays from M7 onto the tile's M6 pins, spread over the
tile. The one node is only where the report names the instance. The drop
came from the current spreading away from each bump along single M9 and M8
straps, up to 6 mA on a 1.6 um M9 strap.

Every stage of this pass ran from an empty ``build/`` at commit
``737293c``, tile and top, on a machine that had lost the build folder of
an earlier attempt. That attempt's ECO stage stopped at its end
(``Ambiguous command name``), because ``flow/common/eco.tcl`` was edited
while the stage ran; its figures for the first two rounds are the same as
this pass's, since the rounds' commands did not change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - tree, after repair
     - +64.3
     - +14.9 (margin 15)
     - tiles' registers at 500.1 ps (SS) and 344.4 ps (FF); taps -18.3 to
       +16.8 ps early, SS and FF summed; 5,183 hold buffers
   * - global route, after repair
     - +20.6
     - -45.3
     - no overflow; 184 buffers on 140 nets by the stage's repair and
       1,029 on 742 bus nets
   * - detailed route
     -
     -
     - 7,339, 702, 271, 1, 0 violations; 52 minutes
   * - ECO, extracted
     - +12.2
     - -37.9
     - before the rounds
   * - first round
     - +24.8
     - -14.2
     - clock trim, then 1,411 hold buffers; 2,713 nets rerouted
   * - second round
     - -13.2
     - -8.0
     - clock trim, then 402 hold buffers and 3 at one pin; 823 nets
       rerouted
   * - third round
     - +9.7
     - +6.9
     - setup repair (2 cells resized), 18 hold buffers; 147 nets
       rerouted

The trim reads every tap that drives registers or a memory on the
extracted parasitics, against the tiles' registers (the tile's clock pin
plus the insertion in its views). Before the first round the taps ran from
143.7 ps late (``clk_tap_31``) to 29.4 ps early, SS and FF summed, against
-18.3 to +16.8 ps at the tree stage on placement estimates::

    Clock trim: target 527.6 ps at slow, 368.9 ps at fast, 61 taps -143.7 (clk_tap_31) to +29.4 ps early
    Clock trim: median tap -62.6 ps early (summed), tile tree +2 of 6 delay stages
    Clock trim: 39 delay stages added, 11 removed, 15 taps late with none to shed
    Clock trim: target 574.4 ps at slow, 399.6 ps at fast, 61 taps -67.0 (clk_tap_31) to +77.5 ps early
    Clock trim: median tap +9.6 ps early (summed), tile tree +0 of 8 delay stages
    Clock trim: 24 delay stages added, 1 removed, 10 taps late with none to shed

Most taps came out late, so the first trim put two delay stages ahead of
the tile tree and moved the tiles' registers from 527.6 to 574.4 ps at SS,
23.4 ps a stage against the 20 ps that it assumed. The taps that were late
with no stage to shed (15, then 10) set how far the tiles had to follow,
and with them the top's insertion, which now ends above the 550 ps asked
for.

The second trim left ``u_broadcast/read_address[4]`` 13.2 ps short of
setup, which the third round's repair closed by resizing two cells. The
final stage read the same +9.7 ps and +6.9 ps. The stage may now take a
fourth round, a repair only, when the third leaves a miss; this pass did
not need it. The stage took 2 hours 8 minutes at 8 threads, most of
it in detailed route (18 minutes for the first iteration after each round's
edits).

Clock at the end
----------------

``scripts/clock_taps.tcl`` on the ECO stage's database and its extraction
(``eco.odb``, ``eco.spef``) reads the tiles' registers at 574.3 ps at SS
and 399.6 ps at FF, and every tap of the top's registers within the
following offsets from them (positive is late)::

    block u_tile0 clock pin 377.8 ps, registers 560.8 ps
    block u_tile1 clock pin 372.4 ps, registers 555.4 ps
    block u_tile2 clock pin 413.5 ps, registers 596.5 ps
    block u_tile3 clock pin 401.5 ps, registers 584.5 ps
    tiles' registers 574.3 ps at slow

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Tiles' registers, mean of the four
     - 574.3 ps
     - 399.6 ps
   * - Tile clock pins
     - 372.4 to 413.5 ps
     - 256.9 to 293.6 ps
   * - Top taps against the tiles' mean
     - -33.6 to +35.9 ps
     - -24.2 to +31.2 ps

Three targets stay missed here. The top's registers and the tiles' do not
meet within 20 ps, the insertion is 574 ps against 550 ps, and the four
tile clock pins are 41.1 ps apart at SS, where they were within 10 ps on
the tree stage's estimate. The east tiles (``u_tile2``, ``u_tile3``) come
out late: the trim moves the tile tree as a whole, by the mean of the four,
and nothing balances the branches to the tile pins on extracted
parasitics. The tile tree is placed symmetrically about its root at
x = 332.5 um, but its routed east half is slower. Arrivals at SS on
``eco.spef``:

.. list-table::
   :header-rows: 1

   * - Hop
     - West half (ps)
     - East half (ps)
   * - ``clk_trunk_tile/Y`` to the half's buffer input, 131 um
     - 38.4
     - 60.7
   * - half buffer (``BUFx16f``)
     - 34.9
     - 40.0
   * - half buffer output to the leaf buffers' inputs
     - 21.8 and 17.7
     - 28.2 and 18.5
   * - tile clock pins
     - 377.8 and 372.4
     - 413.5 and 401.5

The eight delay stages ahead of the tile tree (``clk_trunk_tile_delay_*``)
take 188 ps of the tile pins' arrival. Routing the tile tree's nets on
fixed upper layers with a wider rule, and a trim of each tile pin's
branch like the taps', are the next steps; neither was tried in this
pass. The top ends with 7,071 hold buffers in its netlist, against 2,500.
The stages' repair messages add up to 7,017 (5,183 at the tree stage and
1,834 in the ECO rounds), and the difference of 54 was not traced.

Sign-off
--------

``signoff run signoff/npu_cluster.toml -j 12 --record`` ran whole and ends
in SIGNOFF FAIL::

    FAIL  electrical   11 of 13 items passed, 512 s
            fail slew/func/SS: 1 pins over; worst place10279/Y 0.329 ns (at most 0.32)
    FAIL  slack        45 of 46 items passed, 515 s
            fail pending/output_hold/*: nothing fails under the pending row npu_cluster:slack:output_hold/*: remove the row
    OPEN  clocks       7 of 10 items passed, 688 s
    FAIL  ir           2 of 3 items passed, 1181 s
            fail pending/drop/*: nothing fails under the pending row npu_cluster:ir:drop/*: remove the row
    SIGNOFF FAIL npu_cluster (not signed off): 25 passed; failed: ir, slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Output hold and IR drop now pass, and their rows are removed from
``signoff/pending``. The new miss is the slew on ``place10279/Y``, a
``BUFx2`` that drives ``u_tile3``'s scan input over its wire from the
strip. The ECO stage repairs slew on the long-bus nets only, so this net
was not repaired after routing; it is listed in ``signoff/pending`` for
the next run. DRC (0 violations) and LVS pass. The tile's own whole run of
this pass (``-j 6``) gave SIGNOFF PASS with the figures of
``runs/tile_fourth_pass.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - Die
     - 607.66 x 204.39 um
     - 595.57 x 204.39 um
   * - Setup WNS, SS (ps)
     - +47.5
     - +9.7
   * - Hold WNS, SS / FF (ps)
     - +10.7 / -1.5 (five AXI outputs)
     - +9.4 / +6.9
   * - Mean clock arrival in sign-off, SS (ps)
     - 567.6
     - 539.7
   * - Port register skew, SS (ps)
     - 68.5 (1 register)
     - 53.4 (3 registers)
   * - Clock pin slew, TT (ps)
     - 92.8 (9 pins)
     - 94.5 (2 pins)
   * - Data slew, SS (ps)
     - within 320
     - 329 (1 pin)
   * - Hold buffers (final netlist)
     - 6,151
     - 7,071
   * - Power (mW, tiles counted)
     - 282.7
     - 282.8
   * - IR drop VDD / VSS
     - 4.59% / 6.68%
     - 1.76% / 1.63%
   * - DRC, LVS, router
     - pass, 0 markers
     - pass, 0 markers

Sign-off's mean clock arrival (539.7 ps at SS, with the SDC's driver on
``clk``) is 34.6 ps below the tap report's 574.3 ps for the tiles'
registers, around which the top's taps sit (573.1 ps weighted by register
count). Which registers sign-off's mean covers was not traced.

With the tile's 0.478%, the IR split is 2.235% of 3%
(``scripts/ir_split/ir_split.py``: IR SPLIT PASS).

Own checks
----------

On the routed databases and netlists of this pass: ``check_floorplan.tcl``
at the final stage passed every item at both levels (top utilization
72.8%, SLVT 3.1% of 28,516 cells, widest channel 10.08 um, 16 chains of
3,932 flops). Scan shift passed through all 20 chains (23,820 flops), the
four-state reset simulation passed on the RTL and on the netlists (42
signals), and the latencies are 4 cycles west and 2 east for every tile,
in RTL and on the netlists.

Flat timing (``scripts/flat_timing/run.sh``, both routed netlists with the
parasitics of the two sign-off runs) fails::

    func,slow,setup,spef,propagated,9.7,0.0,0
    func,slow,hold,spef,propagated,9.4,0.0,0
    func,fast,hold,spef,propagated,-1.3,-7.8,20
    shift,fast,hold,spef,propagated,2.0,0.0,0
    PROBLEM: earliest input change of u_tile3 at -9.2 ps after its registers' mean, under the 20 ps of its SDC (u_tile3/wgt_data[192])

Setup meets everywhere, and hold meets at SS and in shift. At FF, 20
endpoints inside tiles 0, 2 and 3 miss hold by up to 1.3 ps on paths from
their mouth stations, where the top's ECO, timing the tile by its views,
read +6.9 ps. The cause is the same as the launch check's: the mouth
stations' registers launch as early as 9.2 ps before the tiles' registers'
mean at FF, against the 20 ps after it that the tile's SDC assumes, because
the trim left the top's taps up to 33.6 ps early and the tile pins 41 ps
apart. The bus plan table was written again from this run
(``doc/plan.rst``; BUS PLAN PASS).

``make handoff`` was started with ``THREADS=4`` beside the sign-off run.
The thread count is part of every stage's inputs, so it began to rebuild
the tile from its floorplan, and it was stopped at the tile's global
route. The tile's floorplan to tree databases in ``build/`` are therefore
those of 4 threads; its routed, final and view files, and everything the
checks above read, are the 8-thread ones. The hand-off was not built from
this pass.
