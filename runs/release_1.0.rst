Release 1.0
===========

Release 1.0 is commit ``623e528``. It was built by ``make signoff``
(``scripts/signoff.sh``, 8 threads) from a fresh clone of that commit with
an empty ``build/``, on 2026-12-23 from 02:46 to 06:50 UTC, and then
judged by ``signoff run --release`` at each level.

``make signoff``
----------------

``build/signoff_steps/`` of the release clone; each step's closing lines::

    PASS build                 both levels, synthesis to GDS, 3 h 00 min
    PASS tile_signoff          SIGNOFF PASS npu_tile: 28 passed; not applicable: frozen, antenna,
                               rebuilt, levels, faults, record
    PASS cluster_signoff       SIGNOFF PASS npu_cluster: 29 passed; not applicable: frozen, antenna,
                               rebuilt, faults, record
    PASS floorplan_final       make check-final, both levels
    PASS ir_split              npu_cluster 1.758% of supply, share 2.4%; sum 2.235%, limit 3.0%
    PASS scan_shift_tile       4,972 flops through 4 chains
    PASS scan_shift_cluster    23,820 flops through 16 chains, through both levels
    PASS reset_x_rtl           42 signals
    PASS reset_x_netlist       42 signals, routed netlists of both levels
    PASS flat_timing           setup +20.4 ps, hold +10.5 ps (SS) and +3.1 ps (FF), func and shift
    PASS bus_plan              BUS PLAN PASS
    PASS handoff               make handoff
    PASS latency_rtl           west 4 edges, east 2 edges, equal for all four tiles
    PASS latency_netlist       the same, in the routed netlists of both levels
    14 passed, 0 failed        4 h 04 min

Both ``signoff run`` steps ran with ``--record``; ``runs/signoff.csv`` came
out byte for byte the same as committed.

The build reproduced the databases of ``runs/cluster_launch_lag.rst``
(tile) and ``runs/cluster_port_lag.rst`` (top): the tile's ``cts.odb``,
``eco.odb`` and ``final.odb`` have the same md5 as before, and so do the
top's ``cts.odb`` and ``final.v`` (the netlist), so every figure in those
records and in the README holds for the release. The flow scripts folded
in ``623e528`` were run first, each alone, on the last build's inputs: the
tile's tree and ECO stages and the top's patch stage gave byte-identical
databases.

Main figures (whole runs, ``build/signoff/*/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``npu_tile``
     - ``npu_cluster``
   * - Setup slack, SS
     - +20.4 ps
     - +41.8 ps
   * - Hold slack, FF / SS
     - +9.2 / +22.8 ps
     - +3.3 / +10.5 ps
   * - Clock pin slew
     - 50.7 ps
     - 46.5 ps
   * - Static IR drop
     - 0.478%
     - 1.758%
   * - Power
     - 63.2 mW
     - 283.6 mW (tiles counted)
   * - Utilization
     - 48.0%
     - 72.9%

``signoff run --release``
-------------------------

Run in the release clone after ``make signoff``, ``-j 4`` at the tile and
``-j 8`` at the top::

    SIGNOFF PASS npu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's first ``--release`` run was started beside the tile's, and the
tile's run empties ``build/signoff/npu_tile/`` when it starts. The top's
run then found no tile run that had judged the tile's GDS, and it counted
the top's power without the tiles::

    fail npu_tile: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 30.596, recorded as 283.56 (within 5.67)
    SIGNOFF FAIL npu_cluster (not signed off): 28 passed; failed: levels, record; ...

It was run again alone, once the tile's run had ended, and passed as shown
above. A level's ``--release`` run must follow the runs of the levels
below it, not run beside them.

What stays open
---------------

Nothing is open in ``signoff/pending``. Targets of the specification that
the design does not meet, and weaknesses found, are listed in the README:
the top's hold buffers (7,521 against 2,500; ``runs/cluster_hold_census.rst``
names the paths), the routed tile-launch taps, the tree's port register
procedure, and the surviving mutants.
