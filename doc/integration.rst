Integration notes
=================

The cluster is delivered as one hard block of about 545 x 186 um for the
NPU column of the chip, and the chip places four copies. The input link
enters on the west edge and the result bus leaves on the east edge.
AXI4-Lite, clock, resets and scan come in on the north edge. The ports,
beat formats and registers are specified in the interface specification
(``doc/interface.rst``), and the port budgets are listed under Budgets in
the plan (``doc/plan.rst``).

Clock and AXI phase
-------------------

The cluster has one clock, ``clk``, at 1.06 GHz in functional mode and
100 MHz for scan shift. The AXI4-Lite master runs at 530 MHz on a clock
divided by two from the same source and aligned with it, so every AXI clock
rising edge falls on a ``clk`` rising edge.

``axi_clk_en`` tells the cluster which ``clk`` edges are AXI edges. It must
be high in exactly the ``clk`` cycles that end on an AXI clock rising edge,
so it is high in every second cycle. We expect it to come from a register
on ``clk`` in the chip's clock generator, next to the divider that makes the
AXI clock, so that it reaches the pin within its single-cycle budget
(380 ps, hold from 0). The ``s_axi_`` ports are timed over two core cycles
and must not be given the same budget.

Reset
-----

Both resets may assert at any time, asynchronously, and are synchronized
inside. Every register of a domain enters and leaves reset on ``clk`` edges,
so ``clk`` must run while a reset is low and for a few cycles after it
rises. The AXI master must be reset together with ``axi_rst_n``, because a
transfer in flight is lost in the cluster's AXI reset.

A cold start goes as follows:

1. Start ``clk`` and ``axi_clk_en``, with ``rst_n`` and ``axi_rst_n`` low.
2. Release both resets, in either order.
3. Wait for ``lnk_up`` (also ``LINK_UP`` in ``STATUS``) before the sender
   puts a beat on the link. The sender starts from zero credits and counts
   the eight that follow.
4. Write the layer registers, send the rows and the weight store halves,
   and write ``START`` once ``CORE_RESET`` reads 0. A ``START`` during the
   core reset is ignored.

An AXI reset alone can be applied during a layer without harm. The layer
goes on with the values it latched at ``START``. A core reset alone aborts
the layer and clears the row counts and the store's full flags, while the
AXI registers keep their values. The sender then starts over with the rows
of round 0 and sends the store halves again before the next ``START``.

Link sender and writeback
-------------------------

The DMA that feeds the link must keep the rules of the interface
specification's sections Credits, Weight store and Tile row storage. They
cover the credit count around ``lnk_up``, the order of rows for each tile,
halo rows named once for two tiles in ``lnk_dest``, the wait for
``ROWS_RELEASED_k`` before sending a tile the rows of two rounds ahead, and
filling a store half only while its flag is clear.

The result bus has no backpressure. The writeback must take a beat in every
slot in every cycle, in the format of the interface specification's section
Result bus. The latencies in its section Latencies (4 edges from a west beat
to its bank write, 2 from a tile's result register to the east pins) are the
same for all four tiles, and the DMA's credits and the writeback's slot
merge may rely on them.

Test
----

The cluster has sixteen scan chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted at 100 MHz with ``scan_en`` and ``test_mode``
high. In test mode both reset ports reach the logic directly, bypassing the
synchronizers, so the tester must drive them synchronously to ``clk``. The
RTL drives ``scan_out`` low, and the chains exist only in the stitched
netlist. In functional mode ``scan_en`` and ``test_mode`` must be held low.

Power
-----

The cluster is fed at the bumps above it, on its M8 and M9 mesh. It spends
the whole 3% static IR-drop limit between the bump pads and the cell rails,
0.6% inside each tile and 2.4% in the top, so any drop in the package and
the bumps themselves must come out of the chip's own budget. The analysis
takes every bump as its pad's footprint on the M9 straps. The bump
positions used for it are not fixed yet and will come with the power grid
script.

Hand-off views
--------------

The Makefile target that collects the hand-off set is not written yet, and
no view has been produced. The set will be:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - flat layout of the cluster with its four tiles and 36 macros
     - not produced
   * - LEF
     - abstract of the cluster with pins and blockages
     - not produced
   * - Liberty
     - timing view of the cluster at the slow, typical and fast corners
     - not produced
   * - Netlist
     - the routed, scan-stitched Verilog netlist
     - not produced
   * - SPEF
     - extracted parasitics for every corner
     - not produced
   * - SDC
     - the cluster's constraints for each mode (``constraints/npu_cluster.sdc``)
     - source written

The sign-off configurations already name where the flow leaves its results:
the top's database, GDS and synthesized netlist in ``build/npu_cluster/``,
and the tile's abstract (LEF, GDS and Liberty at three corners) in
``build/npu_tile/``.

The outline of about 545 x 186 um is a first estimate and becomes final at
RTL freeze.
