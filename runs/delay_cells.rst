Hold repair with the kit's delay cells
======================================

Release 1.0 repaired hold with ``BUFx2_ASAP7_75t_L`` only. The platform's
don't-use list bars every ``xp`` cell, and with them the kit's delay cells
``HB1xp67`` to ``HB4xp67``. A ``BUFx2`` adds 11.5 ps at FF, so a 40 ps
miss took four of them. The Liberty figures of both kinds are in
``runs/tile_hold_census.rst``: ``HB4xp67`` adds 32.9 ps at FF and 59.1 ps
at SS on 1.4 times the area of a ``BUFx2``, and leaks a quarter as much.

Fix
---

``repair_hold`` (``flow/common/setup.tcl``) frees the four delay cells of
the primary flavour (LVT) for the length of one ``repair_timing -hold``
and bars them again, so that no other repair buffers a wire with them.
Every hold repair of the flow calls it: the tree stage at both levels, the
ECO rounds and the top's patch stage. The repair chose ``HB4xp67`` for
every cell it inserted. The ECO stage's own mend of misses that a round
left unchanged still uses ``BUFx2`` at the pin (``mend_hold_misses``).

The repair no longer runs with ``-allow_setup_violations``. With the delay
cells and that option, the tile's tree stage left setup at -3.6 ps, since
one delay cell adds 59 ps at SS; without it the same number of cells left
+1.1 ps (trials in ``runs/tile_hold_census.rst``).

Results
-------

At the tile's tree stage alone, with the chains ordered by clock and the
old 15 ps margin, the delay cells took the repair from 2,011 ``BUFx2`` to
763 ``HB4xp67`` (``runs/tile_hold_census.rst``).

The tile was built by ``make tile THREADS=8`` at ``b55b85d`` from its
placed database, with the other 1.1 changes (scan order by clock, input
hold at the ECO stage, 12 ps tree margin). The figures below are that
build's, against release 1.0's tile rebuilt on this machine at
``482b005``, whose ``final.odb`` is byte for byte release 1.0's.

.. list-table:: Tile
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.1 flow (``b55b85d``)
     - ECO and final again (``02c9205``)
   * - Hold cells inserted at the tree stage (``RSZ-0032``)
     - 3,031 ``BUFx2``
     - 133
     - 133
   * - Hold cells inserted by the ECO rounds
     - 10
     - 347, and 15 ``BUFx2`` at three pins
     - 513, and 21 ``BUFx2`` at three pins
   * - Hold cells in ``final.odb``
     - 3,041
     - 495
     - 669
   * - Standard cells with taps
     - 41,963
     - 39,448
     - 39,622
   * - Their area
     - 5,372.1 um2
     - 5,204.4 um2
     - 5,222.0 um2
   * - Hold cells' area
     - 221.7 um2
     - 50.1 um2
     - 67.7 um2
   * - Setup / hold after the ECO stage
     - +20.4 / +9.2 ps
     - +19.3 / +8.0 ps
     - +2.5 / +8.4 ps

The middle build's ECO stage read the constraints before the extracted
parasitics and took the inputs' reference register 15.6 ps late, so it
padded too few inputs, and sign-off failed on 53 of them
(``runs/input_hold.rst``). The last column is the same routed tile with
that fixed, its ECO and final stages run by hand at 7 threads.

Cell counts and areas are from ``scripts/cell_breakdown/cell_breakdown.tcl``.
Sign-off of the 1.1 tile is recorded in ``runs/hold_recovery_build.rst``.
