Third routed tile
=================

The tile was built again from synthesis with four changes, each aimed at a
miss of the second pass (``runs/tile_second_pass.rst``). All stages ran at 8
threads.

- The clock tree is our own, with the clock gates split into copies of at
  most 24 registers (``runs/tile_clock_tree.rst``, fifth run).
- The data inputs change no earlier than 20 ps after the registers' mean
  arrival. The second pass took 0 ps, although every input pin is driven by
  a mouth station flop of the top, whose clock to output at FF is at least
  32.7 ps with the early derate (derivation in the interface
  specification, section Tile boundary timing). Flat timing of the second
  pass measured the earliest change at 25.4 to 42.9 ps after the mean, so
  hold repair had padded the input registers by 20 ps and more than the
  launch needs, which cost their setup.
- Each memory has M5 straps of its own every 1.44 um (``runs/tile_ir.rst``).
- The core is 121.82 um wide in place of 117.50 um, for 48% utilization with
  the second pass's cell growth of 19%.

Tree and route
--------------

The tree stage inserted 2,771 hold buffers, against 4,450 in the second
pass, and read +10.3 ps of setup after repair. Global route found no
overflow and read +9.6 ps of setup and -9.2 ps of hold. Detailed route
converged in seven iterations in 14 minutes (43 in the second pass)::

    [INFO DRT-0199]   Number of violations = 12024.
    ...
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: ECO stage, on the flow's own extraction
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Repair
   * - detailed route
     - +11.4
     - -13.5
     -
   * - first round
     - +11.6
     - -2.6
     - 31 hold buffers, 70 nets rerouted
   * - second round
     - +11.6
     - +8.1
     - 5 hold buffers, 10 nets rerouted

Sign-off
--------

``signoff run signoff/npu_tile.toml`` passed every check, with the two
pending rows of the second pass left in place, which the run then failed
because nothing under them failed any more::

    FAIL  slack        36 of 37 items passed, 684 s
            fail pending/setup/*: nothing fails under the pending row npu_tile:slack:setup/*: remove the row
    FAIL  ir           2 of 3 items passed, 1147 s
            fail pending/drop/*: nothing fails under the pending row npu_tile:ir:drop/*: remove the row

The rows were removed and the whole run repeated (see the run table).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Setup WNS, SS (ps)
     - -28.1
     - +11.6
   * - Hold WNS, FF (ps)
     - +4.1
     - +8.1
   * - Registers' mean clock arrival, SS (ps)
     - not measured
     - 179.6
   * - Latest register, SS, timing view (ps)
     - 299.1
     - 215.8
   * - Clock pin slew, TT (ps)
     - within 60
     - 59.6
   * - Port register skew, SS (ps)
     - within 47.2
     - 38.7
   * - IR drop VDD / VSS
     - 0.79% / 0.76%
     - 0.48% / 0.44%
   * - Power, TT (mW)
     - 63.3
     - 63.3
   * - Cells (placed, fillers aside)
     - 43,933
     - 41,864
   * - Utilization (cells, taps and memories over the core)
     - 49.7%
     - 46.8%
   * - SLVT share
     - 3.3%
     - 1.5%

The tree now puts the latest register at 215.8 ps at SS in the routed
slow view (``max_clock_tree_path``), within the 260 ps asked of it. The
clock pin slew at TT is 59.6 ps against 60 ps, at ``u_fetch/issue_tag_q``,
so the leaves have no margin left there.

Utilization misses its target of 47 to 49% by 0.2 points
(``scripts/check_floorplan.tcl``, final stage). The floorplan allowed for
the second pass's 19% of growth from synthesis to routing, and our tree
with its fewer hold buffers added 14% (4,702 to 5,360 um2 with taps). A
core of 117.94 um (2,184 columns) gives 48.0% with this pass's cells. The
top was already being built on this tile's views, so the tile was not built
a fourth time in this pass, and the miss stays in ``signoff/pending``.

The tree stage ran with a ``flow/common/cts.tcl`` and
``flow/common/clock.tcl`` whose tile commands are the ones committed; the
builder's branch for the top and its balancing procs were removed from them
after this tile's tree stage, when the top got a tree stage of its own.
