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
