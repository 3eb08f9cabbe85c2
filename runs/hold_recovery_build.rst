First build of the 1.1 flow
===========================

This build takes both levels through the 1.1 flow once, on this machine
(15 cores, 48 GB), to judge the changes against release 1.0 before the
release build. It is not release 1.1: the flow changed during it (see
below), and no ``make signoff`` has run on it.

- Tile: ``make tile THREADS=8`` at ``b55b85d``, from an empty folder.
  Its ECO stage legalized new cells with a site of padding, which
  ``7029a38`` took out again (``runs/eco_access_points.rst``).
- Top: ``make cluster THREADS=8`` at ``7029a38`` on that tile's views.

The classes of change have records of their own:
``runs/delay_cells.rst``, ``runs/input_hold.rst``,
``runs/tile_scan_order.rst``, ``runs/hold_margin.rst`` and
``runs/eco_access_points.rst``. The top's port registers now include the
scan chains' last flops (``port_registers`` in
``flow/npu_cluster/trunk_procs.tcl``), and the top's chain order keeps
each segment's last flop last, so the tree clocks it with the port
registers.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - tree
     - 232 scan steps to a later clock before the new order, 2 after;
       133 hold cells; setup +10.0 ps after repair
   * - global route
     - no overflow; setup -49.9 ps before repair, +5.8 ps after
   * - detailed route
     - 12,177 violations after the first iteration, 0 after the fifth
   * - ECO
     - before: setup +19.3 ps, hold -47.2 ps; round 1: 345 hold cells,
       one stop on DRT-1231, routed at the second attempt, hold -34.4 ps
       at three unchanged scan paths; round 2: those mended with 15
       ``BUFx2``, 2 hold cells; after: setup +19.3 ps, hold +8.0 ps

Whole sign-off run of this tile (``signoff run signoff/npu_tile.toml -j 2``,
without ``--record``)::

    FAIL  slack        30 of 36 items passed
        fail hold/func/SS: -0.007645 ns (at least 0), wgt_data[29] to wgt_data_q[29]$_DFF_P_/D; 53 of 10773 endpoints miss
    FAIL  record       17 of 19 items passed
        fail cell_area_um2: 5143, recorded as 5310.7 (within 106)
        fail wire_length_um: 2.6925e+05, recorded as 2.6156e+05 (within 5.23e+03)
    SIGNOFF FAIL npu_tile (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed, DRC and LVS with the delay cells among them.
The record fails because the cell area fell 3.2% and the wire length
rose 2.9% against release 1.0's recorded figures; a release run records
the new ones. The hold misses are input paths that the ECO stage timed
against another reference register than sign-off's
(``runs/input_hold.rst``). With that fixed (``02c9205``), the ECO and
final stages were run again by hand at 7 threads on the same routed
tile (``build/tile_fix``), and ``signoff run --only
slack,clocks,electrical -D stage=final_fix`` passed slack (36 of 36) and
electrical (13 of 13).

Power at TT on the workload (sign-off's power group): 63.223 mW with
1.090 mW of leakage, against 63.240 mW in release 1.0.
