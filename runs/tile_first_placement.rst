Tile, first placements
======================

The first placed tile used the plan's shape scaled up by hand, a core of
124.20 x 170.10 um (21,126 um2), and the RTL of 48,520 cells. It reached
detailed placement and met setup with ideal clocks, but its utilization of
45.9% before scan, the clock tree and hold repair would have ended near
49%. The core is now sized from the synthesized cell area with 12% of growth,
at a fixed height of 592 rows, which also brings the cluster near 3:1
(``doc/floorplan.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Cells at synthesis
     - Placed cell area (um2)
     - Utilization
     - WNS before, after setup repair (ps)
     - SLVT
   * - first
     - 124.20 x 170.10
     - 48,520
     - 5,957
     - 45.9%
     - -99.2, +12.1
     - 1.0%
   * - sized
     - 130.03 x 159.84
     - 45,222
     - 5,491
     - 44.4%
     - -8.4, +16.6
     - 0.0%
   * - sized, later RTL
     - 131.33 x 159.84
     - 45,046
     - 5,579
     - 44.4%
     - +17.4, +20.1
     - 0.0%
   * - ``LANES`` = 12
     - 117.50 x 159.84
     - 37,355
     - 4,683
     - 44.9%
     - -25.7, +13.8
     - 6 cells

Before setup repair the first run's worst paths were in the requantizer (25
cells from ``sum_q`` and ``scale_q`` to ``partial_q``, -99 ps) and from the
lane groups' ``pending`` flags to the window and fetch controls (27 cells,
-73 ps)::

    -99.2     25  u_requant/sum_q[1]$_DFF_P_/QN        u_requant/partial_q[3][34]$_DFF_P_/D
    -73.2     27  g_group[0].u_group/pending[1]$_SDFFE_PN0P_/QN  u_window/last_q[0]$_SDFFE_PP0P_/D

The later RTL split those paths. In the first sized run the worst path
before repair went from the window's kernel column to a FIFO count (18 cells,
-8.4 ps). With the RTL after that the tile meets setup before any repair, and
its worst paths run from the window's select to the FIFO counts::

    20.1     19  u_window/select_q[3]$_SDFFE_PP0P_/QN  g_group[0].u_group/g_fifo[0].u_fifo/count[2]$_SDFF_PN0_/D
    20.5     19  u_window/select_q[3]$_SDFFE_PP0P_/QN  g_group[0].u_group/g_fifo[3].u_fifo/count[2]$_SDFF_PN0_/D

A trial global route of that tile found no overflow, and with global-route
parasitics its worst slack read -19.2 ps (TNS -204.6 ps).

At ``LANES`` = 12 the same window-to-FIFO paths lead, -25.7 ps before repair
and +13.8 ps after it. A trial global route found no overflow (M2 27% and M3
39% used, M6 almost empty), and with its parasitics the tile read -4.6 ps
(TNS -14.8 ps)::

    -25.7     21  u_window/select_q[4]$_SDFFE_PP0P_/QN  g_group[2].u_group/g_fifo[2].u_fifo/count[2]$_SDFF_PN0_/D
     13.8     21  u_window/select_q[5]$_SDFFE_PP0P_/QN  g_group[2].u_group/g_fifo[2].u_fifo/count[2]$_SDFF_PN0_/D   (after repair)

Problems met on the way
-----------------------

The detailed placer failed on the first attempt with 1,034 endcaps "not in
rows" (``DPL-0004``). The half-density strips beside the memories' pin edges
are placement blockages, and the detailed placer takes any blockage as full.
The strips now serve global placement only and are removed before
legalization.

The CI check then found 6,700 supply pins without a net on the cells that
port buffering and timing-driven placement had added after the power grid.
``check_power_grid`` passed regardless, since it only follows the cells that
are on the net. Both placement stages now run ``global_connect`` before they
save.

pdngen dropped vias where an M5 strap fell on a memory's pin edge or on a
row end beside a memory (``PDN-0110``, ``PDN-0195``, up to 162 warnings).
The power script now picks the strap offset that keeps the straps 0.2 um off
the memories' edges and row ends. A clearance of 0.25 um left no free offset
at ``LANES`` = 12, and 0.2 um is free at all three tile widths so far, so the
grid is built without warnings.

Not run: scan insertion, the clock tree, hold repair, routing and the
sign-off timing. ``signoff run --early`` on the sized ``placed.odb`` passed
(lock, placement taps, exceptions, constrained, sdc).
