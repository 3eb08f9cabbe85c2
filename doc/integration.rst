Integration notes
=================

The cluster ``npu_cluster`` is delivered as one hard block of
590.382 x 204.390 um (present pass), and the chip places four copies. The input link
enters on the west edge and the result bus leaves on the east edge.
AXI4-Lite, clock, resets and scan come in on the north edge. Supplies are
taken from bumps directly above the block. The ports, beat formats and
registers are specified in the interface specification
(``doc/interface.rst``).

Figures marked *present pass* were taken from the routed databases
(``build/npu_tile/final.odb`` and ``build/npu_cluster/final.odb``) when the
hand-off was first built, at commit ``33c3fbd``, and change when the levels
are built again. Every other figure is a rule
from the constraints or the sign-off configuration and names its file.

Hand-off set
------------

``make handoff`` builds the set into ``build/handoff/`` from the routed
databases of both levels. The scripts are in ``flow/handoff/`` and the
rules in ``flow/handoff.mk``. ``MANIFEST`` lists every file with its size,
its SHA-256 and the commit that built it. Sizes below are from the present
pass.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
     - Size
   * - ``npu_cluster.gds``
     - Layout of the cluster with the four tiles and the cells of all 36
       memories
     - ``gds.py``
     - 182.0 MB
   * - ``npu_cluster.lef``
     - Abstract of the cluster, pins and obstructions
     - ``views.tcl``, ``abstract_obs.py``
     - 124 kB
   * - ``npu_cluster_{slow,typical,fast}.lib``
     - Timing view of the cluster at SS, TT and FF
     - ``views.tcl``
     - 520 to 522 kB each
   * - ``npu_cluster.odb``
     - Routed database of the top, tiles as macros
     - copy of ``build/npu_cluster/final.odb``
     - 240.1 MB
   * - ``npu_cluster.v``
     - Routed, scan-stitched netlist of the top
     - copy of ``build/npu_cluster/final.v``
     - 35.5 MB
   * - ``npu_cluster.spef``
     - Parasitics of the top
     - copy of ``build/npu_cluster/final.spef``
     - 59.2 MB
   * - ``npu_cluster.{func,shift}.sdc``
     - Constraints of the top in each mode
     - ``sdc.tcl``
     - 297 kB, 288 kB
   * - ``npu_tile.lef``
     - Abstract of the tile, as the top was routed against
     - ``views.tcl``, ``flow/common/abstract_edges.py``
     - 104 kB
   * - ``npu_tile_{slow,typical,fast}.lib``
     - Timing view of the tile at SS, TT and FF
     - ``views.tcl``
     - 402 to 404 kB each
   * - ``npu_tile.v``, ``npu_tile.spef``
     - Routed netlist and parasitics of the tile
     - copies of ``build/npu_tile/final.v`` and ``final.spef``
     - 21.6 MB, 74.4 MB
   * - ``npu_tile.{func,shift}.sdc``
     - Port budgets of the tile in each mode
     - ``sdc.tcl``
     - 321 kB, 333 kB
   * - ``npu_{tile,cluster}.clock.rpt``
     - Clock arrival at the registers, for the balance below
     - ``sdc.tcl``
     - 1.4 kB, 1.6 kB

Each Liberty file is written by ``write_timing_model`` in an OpenROAD
session that loads its corner alone, because with several corners loaded
the fast view gets the slow clock-to-output. The constraints of those
sessions carry no ``set_driving_cell``, which ``write_timing_model`` would
count into every arc. The tile's SDC drops its drivers in the ``view`` use.
The cluster's SDC has no such use, so ``views.tcl`` reads its ``flow`` use
with ``set_driving_cell`` made a no-op. The cluster's views time the tiles
by the tile's hand-off views, not by the copies in ``build/npu_tile/``.
``write_timing_model`` lists ``VDD`` and ``VSS`` in the Liberty views as
inputs without arcs, and no view has ``pg_pin`` groups.

The SDC files are the project's constraints as read in sign-off
(``SIGNOFF_MODE`` set to ``func`` or ``shift``) on the routed database,
written back by ``write_sdc``. The port budgets count from the mean clock
arrival at the level's registers, so each written budget names the
register nearest that mean as its ``-reference_pin``. ``sdc.tcl`` reads the
written file in a second session and fails unless the worst and total
negative slack at SS and FF, setup and hold, equal the project's. Sign-off
loads one corner a session and picks the register nearest the mean at that
corner, while the written SDC names one register for SS and FF together,
so port paths can differ from sign-off's by a few ps. The tile's worst
setup slack reads -29.9 ps at SS with the written SDC and -28.1 ps in
sign-off (present pass, ``build/handoff/logs/npu_tile_sdc_func.log``).

The kit's extraction rules hold one model, so one SPEF serves every corner.
Each level's SPEF equals the parasitics that sign-off extracts for SS, TT
and FF alike, but for the escaping of the hierarchy divider (present pass,
compared with ``build/signoff/*/parasitics/SS.spef``).

The kit has no layout for its memories (``fakeram_256x128`` in the top,
``fakeram_256x64`` and ``fakeregfile_64x64`` in the tiles), so their cells
are empty in the GDS. The chip's merge must fill them, by cell name. The
GDS is ``build/npu_cluster/final.gds`` byte for byte, the file that the
top's DRC and LVS judge. ``gds.py`` checks that it holds four ``npu_tile``
instances whose hierarchy equals the tile's own ``build/npu_tile/final.gds``,
36 memory instances (4, 16 and 16), and no empty cell but the memories'.
The hierarchy is kept, as sign-off requires. Every standard cell and via
cell that the tile uses carries its shapes twice (12,362 repeated shapes,
present pass), because the top's stream reads both the kit's cell GDS and
the tile's GDS, which holds the same cells. The repeats lie exactly on the
originals. The top's sign-off run of the present pass judged this very
file (SHA-256 ``8487bd4a...`` in ``build/signoff/npu_cluster/report.json``),
and its DRC and LVS passed.

Pin map
-------

Signal pins are on M4 on the west and east edges and on M5 on the north
edge, each 0.384 um deep from the edge. The abstract obstructs M1 to M9
over the whole die, less 0.2 um around each pin, so the chip routes
nothing over the cluster. ``VDD`` and ``VSS`` are pins on the M9 straps.
The table (present pass) is generated from ``build/handoff/npu_cluster.lef`` by
``make handoff-pin-map`` (``scripts/handoff/pin_map.py``), and
``flow/handoff/check_abstract.py`` fails the hand-off if a pin is off the
edge that the interface specification names or off its layers, if a layer
is left open, or if a Liberty view has other signal pins or directions.

.. Pin map, generated by scripts/handoff/pin_map.py from the cluster abstract. Do not edit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Port
     - Pins
     - From (um)
     - To (um)
   * - west
     - M4
     - ``lnk_valid``
     - 1
     - 3.132
     - 3.132
   * - west
     - M4
     - ``lnk_kind[1:0]``
     - 2
     - 3.852
     - 4.572
   * - west
     - M4
     - ``lnk_dest[3:0]``
     - 4
     - 5.292
     - 7.452
   * - west
     - M4
     - ``lnk_addr[8:0]``
     - 9
     - 8.172
     - 13.932
   * - west
     - M4
     - ``lnk_data[255:0]``
     - 256
     - 14.652
     - 198.252
   * - west
     - M4
     - ``lnk_credit``
     - 1
     - 198.972
     - 198.972
   * - west
     - M4
     - ``lnk_up``
     - 1
     - 199.692
     - 199.692
   * - north
     - M5
     - ``scan_in[15:0]``
     - 16
     - 291.324
     - 294.204
   * - north
     - M5
     - ``scan_en``
     - 1
     - 294.396
     - 294.396
   * - north
     - M5
     - ``test_mode``
     - 1
     - 294.588
     - 294.588
   * - north
     - M5
     - ``rst_n``
     - 1
     - 294.780
     - 294.780
   * - north
     - M5
     - ``axi_rst_n``
     - 1
     - 294.972
     - 294.972
   * - north
     - M5
     - ``clk``
     - 1
     - 295.164
     - 295.164
   * - north
     - M5
     - ``s_axi_awvalid``
     - 1
     - 295.356
     - 295.356
   * - north
     - M5
     - ``s_axi_awready``
     - 1
     - 295.548
     - 295.548
   * - north
     - M5
     - ``s_axi_awaddr[11:0]``
     - 12
     - 295.740
     - 297.852
   * - north
     - M5
     - ``s_axi_wvalid``
     - 1
     - 298.044
     - 298.044
   * - north
     - M5
     - ``s_axi_wready``
     - 1
     - 298.236
     - 298.236
   * - north
     - M5
     - ``s_axi_wdata[31:0]``
     - 32
     - 298.428
     - 304.380
   * - north
     - M5
     - ``s_axi_wstrb[3:0]``
     - 4
     - 304.572
     - 305.148
   * - north
     - M5
     - ``s_axi_bvalid``
     - 1
     - 305.340
     - 305.340
   * - north
     - M5
     - ``s_axi_bready``
     - 1
     - 305.532
     - 305.532
   * - north
     - M5
     - ``s_axi_bresp[1:0]``
     - 2
     - 305.724
     - 305.916
   * - north
     - M5
     - ``s_axi_arvalid``
     - 1
     - 306.108
     - 306.108
   * - north
     - M5
     - ``s_axi_arready``
     - 1
     - 306.300
     - 306.300
   * - north
     - M5
     - ``s_axi_araddr[11:0]``
     - 12
     - 306.492
     - 308.604
   * - north
     - M5
     - ``s_axi_rvalid``
     - 1
     - 308.796
     - 308.796
   * - north
     - M5
     - ``s_axi_rready``
     - 1
     - 308.988
     - 308.988
   * - north
     - M5
     - ``s_axi_rdata[31:0]``
     - 32
     - 309.180
     - 315.132
   * - north
     - M5
     - ``s_axi_rresp[1:0]``
     - 2
     - 315.324
     - 315.516
   * - north
     - M5
     - ``axi_clk_en``
     - 1
     - 315.708
     - 315.708
   * - north
     - M5
     - ``scan_out[15:0]``
     - 16
     - 315.900
     - 318.780
   * - east
     - M4
     - ``res_valid[3:0]``
     - 4
     - 164.124
     - 164.556
   * - east
     - M4
     - ``res_data[255:0]``
     - 256
     - 164.700
     - 201.420
   * - straps over the die
     - M9
     - ``VDD``
     - 27
     - 8.280
     - 569.880
   * - straps over the die
     - M9
     - ``VSS``
     - 28
     - 5.080
     - 588.280

The abstract is 590.382 x 204.390 um. Positions are pin centres along the edge, from the
south-west corner (y on the west and east edges, x on the north edge, x of the strap centre for the
supplies).

.. End of pin map.

Interface timing
----------------

Budgets are the delay that the chip may use outside the cluster, counted
from the clock edge at the mean arrival of the cluster's own registers. An
input budget is the latest time after that edge at which the data must be
settled at the pin. An output budget is the time that the chip's path from
the pin to its capture register may take before the next edge. The minimum
is 0 on every port. An input must not change before that edge, and an
output may change right after it, so a chip register that captures an
output must find its hold margin in its own path. The figures are from
``constraints/npu_cluster.sdc``, in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - ``func`` max
     - ``shift`` max
   * - ``lnk_valid``, ``lnk_kind``, ``lnk_dest``, ``lnk_addr``, ``lnk_data``
     - in
     - 380
     - 3000
   * - ``lnk_credit``, ``lnk_up``
     - out
     - 380
     - 3000
   * - ``res_valid``, ``res_data``
     - out
     - 425
     - 3000
   * - ``s_axi_*`` inputs
     - in
     - 940, over two cycles
     - 3000
   * - ``s_axi_*`` outputs
     - out
     - 940, over two cycles
     - 3000
   * - ``axi_clk_en``
     - in
     - 380
     - 3000
   * - ``scan_in[15:0]``
     - in
     - 283.0
     - 3000
   * - ``scan_out[15:0]``
     - out
     - 283.0
     - 3000
   * - ``scan_en``, ``test_mode``
     - in
     - held low
     - 3000
   * - ``rst_n``, ``axi_rst_n``
     - in
     - 943.4 to the synchronizers, asynchronous
     - 3000

The clock period is 943.4 ps in ``func`` and 10 ns in ``shift``, where
every budget is 30% of the period. The budgets hold with a
``BUFx2_ASAP7_75t_L`` driving every input and 5 fF on every output, so the
chip must drive no weaker and load no more. Uncertainty is 28 ps for setup
and 8 ps for hold, and the derates are 5% each way (10% on the memories).

The ``s_axi_`` ports are sampled and changed only on edges that end a cycle
with ``axi_clk_en`` high, so their setup has two core cycles and their hold
stays on the launch edge. ``axi_clk_en`` changes every cycle and keeps its
single-cycle budget. In ``func`` the resets are asynchronous and reach only
their two-stage synchronizers, so the path from each reset pin is bounded
to one period, clock latency ignored, with no hold check. In ``shift`` the
synchronizers are bypassed and the tester drives both resets synchronously.

Clock
-----

The cluster has one clock, ``clk``, at 1.06 GHz in functional mode and
100 MHz for scan shift. The AXI4-Lite master runs at 530 MHz on a clock
divided by two from the same source and aligned with it, so every AXI clock
rising edge falls on a ``clk`` rising edge.

``axi_clk_en`` tells the cluster which ``clk`` edges are AXI edges. It must
be high in exactly the ``clk`` cycles that end on an AXI clock rising edge,
so it is high in every second cycle. We expect it to come from a register
on ``clk`` in the chip's clock generator, next to the divider that makes the
AXI clock, so that it reaches the pin within its single-cycle budget.

The cluster's tree is long, since it drives the tiles' trees behind the
top's own. The Liberty views give the insertion at the ``clk`` pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` (present pass, from
``build/handoff/npu_cluster_{slow,typical,fast}.lib``, rise and fall):

.. list-table::
   :header-rows: 1

   * - Corner
     - Min, rise / fall
     - Max, rise / fall
   * - SS
     - 367.2 / 399.0 ps
     - 913.3 / 1044.0 ps
   * - TT
     - 293.9 / 314.1 ps
     - 691.3 / 752.5 ps
   * - FF
     - 244.5 / 255.1 ps
     - 566.6 / 594.7 ps

The budgets count from the mean arrival at the top's own registers, which
is 789.8 ps at SS and 478.6 ps at FF behind the ``clk`` pin, with the
``BUFx2`` driver of the SDC (present pass,
``build/handoff/npu_cluster.clock.rpt``). The tiles' clock pins are reached
413.8 to 440.7 ps at SS behind it, and the tile's registers follow their
pin by a mean of 304.1 ps (``build/handoff/npu_tile.clock.rpt``), so they
sit 718 to 745 ps behind the cluster's pin.

The four clusters are balanced when their ``clk`` pins see the same arrival
from the chip's clock root, within the chip's own skew budget. The budgets
assume that a chip register exchanging data with a cluster is clocked at
that cluster's mean arrival, so the chip's tree taps each ``clk`` pin
earlier than its own interface registers by about 790 ps at SS (479 ps at
FF). That is most of a cycle, so the tap belongs near the root of the
chip's tree, and the chip's interface registers sit at the end of a branch
of matching length. A clock tree tool that balances the cluster by the
clock tree path of its Liberty balances it to the span above, not to the
mean that the budgets count from, so the chip's interface paths must be
checked against the written SDC and the ``-reference_pin`` it names.

Reset
-----

Both resets may assert at any time, asynchronously, and are synchronized
inside. Every register of a domain enters and leaves reset on ``clk`` edges,
so ``clk`` must run while a reset is low, for at least four cycles, and for
a few cycles after it rises. The AXI master must be reset together with
``axi_rst_n``, because a transfer in flight is lost in the cluster's AXI
reset.

A cold start goes as follows:

1. Start ``clk`` and ``axi_clk_en``, with ``rst_n`` and ``axi_rst_n`` low.
2. Release both resets, in either order.
3. Wait for ``lnk_up`` (also ``LINK_UP`` in ``STATUS``) before the sender
   puts a beat on the link. ``lnk_up`` rises on the sixth edge that samples
   ``rst_n`` high. The sender starts from zero credits and counts the eight
   that follow.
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
high. Chain ``k`` runs from ``scan_in[k]`` into chain ``k mod 4`` of tile
``k/4``, then through the lockup latch ``scan_lockup_k`` (open while ``clk``
is low) into a segment of the top's flops, cut from a west-to-east walk so
that it lies near its tile, and leaves on ``scan_out[k]``. The stitching is
``flow/common/scan.tcl``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Inversion
   * - 0, 4, 8, 12
     - 245 top + 1,243 tile = 1,488
     - not inverted
   * - the other twelve
     - 246 + 1,243 = 1,489
     - inverted

The lengths are from ``runs/scan_shift.rst``, where
``scripts/scan_shift/run.sh`` shifted a random pattern through every chain
on placed stand-in netlists, and the stitching logs of the present pass
(``build/npu_tile/logs/global.log``, ``build/npu_cluster/logs/global.log``)
give the same counts. The scan flops (``SDFH``) have only ``QN``, so
every stage inverts and a chain of odd length returns its input inverted.
The lockup latches add no cycle. The four reset-synchronizer flops are off
the chains. A load takes 1,489 shift cycles, 14.9 us at 100 MHz.

The tester must settle ``scan_in``, ``scan_en``, ``test_mode`` and both
resets within 3000 ps (30% of the 10 ns period) after the mean clock edge,
and it gets ``scan_out`` at least 3000 ps before the next edge. In test mode
both reset ports reach the logic directly, bypassing the synchronizers, so
the tester must drive them synchronously to ``clk``. In functional mode
``scan_en`` and ``test_mode`` must be held low, and the chains then carry
no path into any register.

Power
-----

The cluster is fed at bumps above it, on its M9 straps, which carry
``VDD`` and ``VSS`` as pins of the abstract (27 ``VDD`` and 28 ``VSS``
straps, 1.6 um wide, 21.6 um apart on each net). The bump footprints are
generated by ``flow/npu_cluster/bumps.tcl`` into
``signoff/npu_cluster.power.toml``. There are 35 ``VDD`` and 35 ``VSS``
sites, 14 columns by 5 rows on a 43.2 um grid, in a checkerboard with
``VDD`` at the south-west site. The grid is centred on the die, with the
first site at (14.391, 15.795) um, and each site is a 16 um pad that feeds
the nearest M9 strap of its net at five points. The chip's bumps must sit
on these sites, or the IR drop below must be analysed again.

The static IR-drop limit is 3% per rail from the bump to the cell rails,
in all. The tile has 0.6% of it and the top 2.4%, so the split leaves
nothing for the chip. Any drop in the package and the bumps must come out
of the chip's own budget, outside these 3%. The sign-off runs of the
present pass read the following (``build/signoff/npu_tile/report.json`` and
``build/signoff/npu_cluster/report.json``, check ``ir``):

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile (share 0.6%)
     - Top (share 2.4%)
     - Sum (limit 3%)
   * - ``VDD``
     - 0.794%
     - 1.073%
     - 1.867%
   * - ``VSS``
     - 0.759%
     - 2.044%
     - 2.803%

The sums leave 1.133% on ``VDD`` and 0.197% on ``VSS`` below the limit in
the present pass, but the split leaves none, and the tile is over its share
on both rails, which is an open item below.

Open items
----------

The hand-off is not signed off. These rows of ``signoff/pending`` fail in
the present pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Status
   * - ``npu_tile:slack:setup/*``
     - -28.1 ps at SS on 17 ``act_data`` input registers, whose hold padding
       overshoots
   * - ``npu_tile:ir:drop/*``
     - ``VDD`` 0.79% and ``VSS`` 0.76% against the tile's 0.6% share, at the
       west staging register file
   * - ``npu_cluster:equiv:macros``, ``npu_cluster:rtl:macros``
     - the tiles' ``scan_in`` pins are fed through the lockup latches, which
       the synthesized netlist and the RTL do not have
   * - ``npu_cluster:slack:hold/*``
     - -39.8 ps at SS and -26.6 ps at FF from the tiles' outputs into the
       mouth stations. The top was balanced to the tile's tree-stage view,
       and the routed tile's registers come about 40 ps earlier
   * - ``npu_cluster:clocks:port_skew/*``
     - port registers up to 91.1 ps from the mean against 47.2 ps
   * - ``npu_cluster:clocks:slew/*``
     - clock pin slew 114 ps at TT against 60 ps on 5 store registers
   * - ``npu_cluster:electrical:slew/*``
     - 16 data pins over 320 ps at SS in the far mouth station
   * - ``npu_cluster:levels``
     - the tile's own run is not SIGNOFF PASS
   * - ``flat_timing``
     - hold -66.1 ps at SS and -30.7 ps at FF in ``func`` on the routed
       netlists (``runs/flat_timing.rst``)
   * - ``ir_split``
     - tile 0.794% over its 0.6% share, top 2.044% within 2.4%, sum 2.838%
       within 3%

The hand-off views of the present pass bear these out. The cluster's SDC
read on its routed database gives the same hold miss at SS and FF
(``build/handoff/logs/npu_cluster_sdc_func.log``), and the tile's views in
``build/npu_tile/`` predate the tile's last final stage. Those copies,
which the top was routed and timed against, differ from the hand-off's
only on the tile's ``scan_in`` and ``scan_out`` arcs, which now see their
port buffers' parasitics.

The cluster's outline was first estimated at about 545 x 186 um and is
590.382 x 204.390 um in the present pass. It becomes final at RTL freeze.
