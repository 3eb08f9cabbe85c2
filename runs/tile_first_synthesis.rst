Tile, first synthesis
=====================

The first synthesis of the tile's RTL, with ``LANES`` = 16, came out at
48,520 cells, against about 25,000 in the plan. Standard-cell area was
5,854 um2 against the planned 3,800 um2 after scan and repair.

Settings: ORFS synthesis with our own script, every module kept, LVT only,
slow corner, ``DFFHQx4`` barred, the stock speed script of ABC and no adder
map. Counts are from Yosys's ``stat`` and include ABC's buffers (about 3,700),
which the placement flow removes again.

.. list-table::
   :header-rows: 1

   * - Module
     - Copies
     - Cells
     - Area (um2)
   * - ``npu_lane_group``
     - 4
     - 10,094
     - 1,181
   * - ``npu_window``
     - 1
     - 9,275
     - 1,097
   * - ``npu_lane_fifo``
     - 16
     - 9,193
     - 1,078
   * - ``npu_multiplier``
     - 16
     - 8,672
     - 1,054
   * - ``npu_requant``
     - 1
     - 5,591
     - 651
   * - ``npu_pool``
     - 1
     - 2,062
     - 277
   * - ``npu_tile`` (its own registers)
     - 1
     - 1,181
     - 196
   * - ``npu_fetch``
     - 1
     - 1,146
     - 154
   * - ``npu_packer``
     - 1
     - 577
     - 75
   * - ``npu_staging``
     - 1
     - 371
     - 36
   * - ``npu_tile_ctrl``
     - 1
     - 311
     - 44
   * - ``npu_clock_gate``
     - 43
     - 43
     - 11
   * - Total
     -
     - 48,520
     - 5,854

A third of the cells are flops and their output inverters: 5,751
``DFFHQNx1`` and 5,415 ``INVx1``. Yosys found 10 more enables of 16 bits or
more and gave each an ICG (two in ``npu_fetch`` and two in each lane group).

With a copy of the package at ``LANES`` = 12 (built in ``build/`` only, the
package was not changed) the tile came to 40,093 cells and 4,849 um2. The
window, lane groups, FIFOs and multipliers shrink by a quarter and the rest
stays. Twelve lanes is the setting nearest the plan's 25,000, but even that
is 60% over it, so the plan's area figures and the 50,000-cell bar of the
tile's limits both need a look.

Later RTL drops at ``LANES`` = 16 gave 45,222 and then 45,046 cells. The
package has since been set to ``LANES`` = 12, and the tile now synthesizes to
37,355 cells (4,702 um2, 4,972 flops, 43 clock gates of which 8 inferred).

What followed: the tile's core is sized from the synthesized cell area in
the floorplan script and no longer from the plan's estimate
(``tile_first_placement.rst``).
