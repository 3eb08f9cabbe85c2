Fourth routed tile
==================

The third tile was signed off at 46.8% utilization, under its target of
47 to 49% (``runs/tile_third_pass.rst``). The floorplan had allowed for the
second pass's 19% of cell growth from synthesis to routing, and the third
pass grew 14%. The floorplan now plans for 14%, which gives a core of
2,200 sites (118.80 um) in place of 2,256 (121.82 um), and a die of
120.96 x 162.00 um. Nothing else of the tile changed but the ECO stage (see
below). All stages ran at 8 threads, and sign-off at 6.

Tree and route
--------------

The tree stage inserted 3,031 hold buffers (2,771 in the third pass) and
read +11.3 ps of setup after repair. Global route found no overflow.
Detailed route converged in 16 minutes::

    [INFO DRT-0199]   Number of violations = 11862.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage's first round left the one hold miss where it was. The
failing path runs from ``scan_in[3]`` through its port buffer into the first
flop of chain 3 (``u_fetch/issue_stage_address_q[2][3]``), whose clock is
15.6 ps behind the registers' mean, so the port's 0 ps minimum delay gives
-21.6 ps at SS. The repair reported the path fixed, but its two buffers went
onto the paths of ``scan_in[0]`` and ``scan_in[2]``. The ECO stage now puts
buffers right at the pin of any miss that a round left exactly as it was
(``mend_hold_misses`` in ``flow/common/eco.tcl``), which it did in the
second round.

.. list-table:: ECO stage, on the flow's own extraction
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Repair
   * - detailed route
     - +20.4
     - -21.6
     -
   * - first round
     - +20.4
     - -21.6
     - 2 hold buffers, on other ports' paths, 8 nets rerouted
   * - second round
     - +20.4
     - +9.2
     - 4 buffers at the ``SI`` pin, 2 hold buffers, 9 nets rerouted

Sign-off
--------

``signoff run signoff/npu_tile.toml -j 6 --record`` passed every check::

    SIGNOFF PASS npu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - Die
     - 123.98 x 162.00 um
     - 120.96 x 162.00 um
   * - Setup, worst (SS)
     - +11.6 ps
     - +20.4 ps
   * - Hold, worst (FF)
     - +8.1 ps
     - +9.2 ps
   * - Mean register arrival, SS (sign-off)
     - 179.6 ps
     - 194.1 ps
   * - Latest register, SS (slow view's ``max_clock_tree_path``)
     - 215.8 ps
     - 213.0 ps
   * - Clock pin slew at TT, worst
     - 59.6 ps
     - 50.7 ps
   * - Port register skew, SS
     - 38.7 ps
     - 25.1 ps
   * - IR drop, VDD / VSS
     - 0.478% / 0.445%
     - 0.478% / 0.445%
   * - Power (TT, workload)
     - 63.3 mW
     - 63.2 mW
   * - Cells
     - 41,864
     - 41,963
   * - Utilization (cells, taps and memories over the core)
     - 46.8%
     - 48.0%
   * - SLVT share
     - 1.5%
     - 1.2%

Utilization and SLVT share are from ``scripts/check_floorplan.tcl`` on the
final database, which passed every item. The views that the top reads give
a mean register arrival of 183.0 ps at SS and 126.0 ps at FF
(``npu_tile_slow.clock``, ``npu_tile_fast.clock``; 168.5 and 114.4 ps in the
third pass). Sign-off reads the mean 11 ps later at SS than the view
session, because it times the clock pin through the driving cell that the
view constraints leave out.
