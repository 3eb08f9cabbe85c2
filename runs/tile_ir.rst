Tile static IR drop
===================

The tile's share of the 3% static drop is 0.6% a rail, and the top keeps
2.4%. In the second pass the tile read 0.79% on ``VDD`` and 0.76% on
``VSS`` in ``signoff run``, both at the west staging register file::

    drop/VDD  0.79 %, 5.56 mV at g_stage[0].u_stage_rf/u_regfile (5.26, 60.864)

Cause
-----

Every memory's supply pins are horizontal M4 bars (18 of them a rail on a
register file, 8.17 um long and 0.096 um wide), and the grid reached them
only from the core's M5 straps, one pair every 2.88 um, which keep off the
memories' edges. A register file is 8.36 um wide, so two or three straps
crossed it. Its 1.5 mW enter the grid at its centre in the solver, and the
way from there to a strap runs along a thin bar. The four register files
were the four worst points of the tile on both rails, at 4.3 to 5.6 mV,
against about 2 mV for the worst standard cell.

Fix
---

Each memory now has M5 straps of its own, a ``VDD`` and ``VSS`` pair every
1.44 um over the whole macro, tied down to its M4 bars and up to the core's
M6 straps (``flow/npu_tile/pdn.tcl``). We tried the pitch first by
rebuilding the grid of the second pass's routed tile in a scratch session
and running sign-off's own drop script on it (``ir/VDD.tcl`` with its
database path changed):

.. list-table::
   :header-rows: 1

   * - Memory straps
     - VDD
     - VSS
   * - none (second pass)
     - 5.56 mV, 0.794%
     - 5.31 mV, 0.759%
   * - every 1.44 um
     - 3.34 mV, 0.477%
     - 3.11 mV, 0.445%
   * - every 0.96 um
     - 2.38 mV, 0.340%
     - 2.26 mV, 0.322%

The 1.44 um pitch leaves a fifth of the share in hand and takes fewer M5
tracks over the memories. The third pass's whole sign-off run reads
0.478% on ``VDD`` and 0.445% on ``VSS``, still at the same register file,
so the split of 0.6% and 2.4% stands.

Drop maps of ``VDD``, from sign-off's ``ir/VDD.voltage.csv`` by
``scripts/ir_map/ir_map.py`` (each bin of 1 um shows its worst node,
memories are drawn as 5 x 5 bins, red is 5.6 mV): the second pass in
``runs/tile_ir_vdd_second_pass.png`` and the third in
``runs/tile_ir_vdd_third_pass.png``.
