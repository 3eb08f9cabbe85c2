Third routed top
================

The top was built again from synthesis on the third tile's routed views,
with three changes: its own clock trunk (``runs/cluster_clock_tree.rst``,
fourth run), the long buses held off M2 in the strip and repaired to 55% of
the slew limit at global route (``runs/cluster_bus_layers.rst``), and the
scan chains restitched so that each runs from its ``scan_in`` port into the
tile chain and leaves it through the lockup latch into the top segment.
All stages ran at 8 threads. The die is 607.66 x 204.39 um (124,200 um2),
since the tile grew to 123.98 um.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - tree, after repair
     - +41.9
     - +14.9 (margin 15)
     - tiles' registers at 539.8 ps (SS) and 350.1 ps (FF); 5,073 hold buffers
   * - global route, after repair
     - +7.2
     - -75.0
     - no overflow; 242 buffers on 178 nets by the stage's repair and 1,119 on 861 bus nets by ``repair_bus_slew 45``
   * - detailed route
     -
     -
     - 6,676, 661, 257, 2, 1, 1, 0 violations; 36 minutes
   * - ECO, extracted
     - +41.5
     - -58.8
     - before the rounds
   * - first round
     - +47.5
     - -3.9
     - 4 hold buffers, no bus net over 288 ps, 2,034 nets rerouted
   * - second round
     - +47.5
     - +6.8
     - 46 hold buffers, 94 nets rerouted

The first attempt of the ECO stage stopped in its second round::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold10985/Y' and net 'net10983' ...

``repair_design``, called for the bus nets, read the global routes of a
hold buffer that the first round had added, which that round's incremental
route had left partial. The bus repair now runs in the ECO stage's first
round only (``flow/npu_cluster/route_rules.tcl``), and the stage was run
again from the routed database. The global-route stage was not run again:
its commands are the same in the new text of that file.

The first GDS of this pass lost the four tiles. ``merge_block_gds.py`` had
changed instances through references that reading the tile's GDS had made
stale, and then deleted the empty cell with its instances; sign-off's LVS
caught it (``u_tile0 (npu_tile) is not at its place in the GDS``). The
script now keeps the placements as values, inserts them again and checks
that every instance is placed and that one top cell is left.

Sign-off
--------

``signoff run signoff/npu_cluster.toml`` (whole, 10 cores) ends in
SIGNOFF OPEN: 26 checks pass, and every failing item is a row of
``signoff/pending``::

    OPEN  slack        43 of 45 items passed
    OPEN  clocks       5 of 10 items passed
    OPEN  ir           0 of 2 items passed
    SIGNOFF OPEN npu_cluster (not signed off): 26 passed; open: ir, slack, clocks

Equivalence and the RTL check now pass with the tiles' scan inputs on the
ports, and so does ``levels``, since the tile passed its own whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Setup WNS, SS (ps)
     - +17.0 (partial run); -211.9 (whole run)
     - +47.5
   * - Hold WNS, SS / FF (ps)
     - -39.8 / -26.6
     - +10.7 / -1.5 (five AXI outputs; +7.7 on registers)
   * - Top registers' mean clock arrival, SS (ps)
     - about 880
     - 567.6
   * - Port register skew, SS (ps)
     - 91.1 (196 registers)
     - 68.5 (1 register; 33 at TT, 61 at FF)
   * - Clock pin slew, TT (ps)
     - 114 (5 pins)
     - 92.8 (9 pins)
   * - Data slew, SS (ps)
     - 406.7 (16 pins)
     - within 320
   * - Hold buffers (final netlist)
     - 8,586 at the tree stage
     - 6,151
   * - Power (mW)
     - 30.1 (tiles not counted)
     - 282.7 (each tile's own 63.3 mW counted)
   * - IR drop VDD / VSS
     - 2.04% (tiles not counted)
     - 4.59% / 6.68%
   * - DRC, LVS, router
     - pass
     - pass, 0 markers

The mean arrival at the top's registers in sign-off includes the SDC's
BUFx2 driver on ``clk``; the trunk's own figure for the tiles' registers is
539.8 ps.

Open
----

- IR drop. Sign-off now adds each tile's own 63.3 mW, as it does for a
  hardened block that has passed its own run, and the tile's current enters
  the top's grid at one node at the tile's centre (``u_tile0 (138.072,
  81.504)``). The top's grid above the tiles is M7 to M9 straps; it was
  sized for the top's own 30 mW. Neither a grid with more straps and vias
  over the tiles nor a check that spreads the tile's current over its 38 M6
  straps has been tried.
- Output hold at FF, -1.5 ps on five AXI outputs, and port register skew
  and clock pin slew at mouth station 3 and the AXI registers: the trunk
  balances each tap on its errors at SS and FF summed, and the tap of the
  AXI registers ends ahead of the mean at FF. A clock ECO that balances
  these taps at FF alone is the next step.
- Hold buffers stay above 2,500 (6,151). The classes that set the floor are
  in ``runs/cluster_clock_tree.rst``.
