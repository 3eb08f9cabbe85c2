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
slack,clocks,electrical -D stage=final_fix`` passed all three groups::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed

Its worst setup, +2.3 ps at SS, is now an input path
(``act_data[208]``): a delay cell on an input adds 59 ps at SS, which the
tile's side of the port budget (about 250 ps) has to take. Hold is
+9.2 ps at SS and +7.9 ps at FF.

.. list-table:: Tile, release 1.0 against the 1.1 flow
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.1 flow (``build/tile_fix``)
   * - Standard cells with taps
     - 41,963
     - 39,622
   * - Cell area, with taps (``cell_breakdown.tcl``)
     - 5,372.1 um2
     - 5,222.0 um2
   * - Hold cells
     - 3,041
     - 669
   * - Setup WNS, SS / FF (sign-off)
     - +20.4 ps / not recorded
     - +2.3 ps / +106.9 ps
   * - Hold WNS, SS / FF (sign-off)
     - not recorded / +9.2 ps
     - +9.2 ps / +7.9 ps
   * - Power at TT on the workload, leakage part
     - 63.240 mW, 1.093 mW
     - 63.224 mW, 1.090 mW

Power at TT on the workload (sign-off's power group): 63.223 mW with
1.090 mW of leakage. Release 1.0's tile, whose database this machine
rebuilt, gave 63.240 mW with 1.093 mW of leakage in ``signoff run --only
power -D stage=rel10`` (a copy of its ``final.odb``).

Top
---

``make cluster THREADS=8`` at ``7029a38``, on the first tile's views (its
ECO stage, reached after ``02c9205``, read the constraints after the
parasitics). It was stopped in its ECO stage's first round when the
session's time ran out, so the top has no routed result, no sign-off run
and no hold count after its ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - tree
     - 606 port registers (the scan chains' last flops among them), 40.4 ps
       late at SS; scan steps to a later clock 398 before the new order,
       12 after; 329 hold cells, against 5,739 in release 1.0; setup
       +86.2 ps after repair
   * - global route
     - no overflow; setup -30.5 ps before repair, +13.0 ps after
   * - detailed route
     - 6,664 violations after the first iteration, 2 after the fifth,
       cleared after seven
   * - ECO, round 1
     - before: setup +47.3 ps, hold -66.3 ps; 757 hold cells; stopped on
       DRT-1231 at ``u_mouth3/tile_wgt_data[70]`` ``SI``
       (``runs/eco_access_points.rst``); the second attempt was stopped
       unfinished

Before its ECO stage the top has 21,801 cells with taps, 333 of them hold
cells (``cell_breakdown.tcl`` on ``droute.odb``). With the first round's
757 the top holds at least 1,090 against release 1.0's 7,775 and the
target of 2,500; the second round and the patch stage add more, which
this build does not show.

A trial of the same top flow on release 1.0's tile views
(``b55b85d``, by hand at 7 threads) inserted 383 hold cells at the tree
stage and 923 in its ECO stage's first round; its ECO stage read the
constraints before the parasitics, and it was stopped in that round to
free the machine once that order was found wrong.
