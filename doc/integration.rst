Integration notes
=================

The cluster ``npu_cluster`` is delivered as one hard block of
595.566 x 204.390 um (present pass), and the chip places four copies. The
input link enters on the west edge and the result bus leaves on the east edge.
AXI4-Lite, clock, resets and scan come in on the north edge. Supplies are
taken from bumps directly above the block. The ports, beat formats and
registers are specified in the interface specification
(``doc/interface.rst``).

Figures marked *present pass* come from the present build of both levels.
The tile was built from an empty build folder at 8 threads
(``runs/cluster_launch_lag.rst``). Its routed database is byte for byte
that of the fourth pass (commit ``737293c``, ``runs/tile_fourth_pass.rst``),
so the tile's figures of the fourth pass hold unchanged. The top was built
again from its floorplan at commit ``a470c1e``, whose flow is that of
``f98bda6`` with one more rule in the patch stage
(``runs/cluster_port_lag.rst``). The figures come from the routed databases
(``build/npu_tile/final.odb`` and ``build/npu_cluster/final.odb``), the
views and whole sign-off runs of both levels and the hand-off built from
them, and change when the levels are built again. A figure from an earlier
pass names that pass. Every other figure is a rule from the constraints or
the sign-off configuration and names its file.

Hand-off set
------------

``make handoff`` builds the set into ``build/handoff/`` from the routed
databases of both levels. The scripts are in ``flow/handoff/`` and the
rules in ``flow/handoff.mk``. ``MANIFEST`` lists every file with its size,
its SHA-256 and the commit that built it. Sizes below are from the hand-off
of the present pass (``MANIFEST`` of commit ``a470c1e``). Its tile files
were kept by make from an earlier hand-off of the same tile database, since
none of their inputs had changed.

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
     - 181.2 MB
   * - ``npu_cluster.lef``
     - Abstract of the cluster, pins and obstructions
     - ``views.tcl``, ``abstract_obs.py``
     - 136 kB
   * - ``npu_cluster_{slow,typical,fast}.lib``
     - Timing view of the cluster at SS, TT and FF
     - ``views.tcl``
     - 520 to 521 kB each
   * - ``npu_cluster_{slow,typical,fast}.clock``
     - Mean clock arrival at the top's registers at SS, TT and FF
     - ``views.tcl``
     - 10 bytes each
   * - ``npu_cluster.odb``
     - Routed database of the top, tiles as macros
     - copy of ``build/npu_cluster/final.odb``
     - 242.3 MB
   * - ``npu_cluster.v``
     - Routed, scan-stitched netlist of the top
     - copy of ``build/npu_cluster/final.v``
     - 35.5 MB
   * - ``npu_cluster.spef``
     - Parasitics of the top
     - copy of ``build/npu_cluster/final.spef``
     - 59.4 MB
   * - ``npu_cluster.{func,shift}.sdc``
     - Constraints of the top in each mode
     - ``sdc.tcl``
     - 292 kB, 291 kB
   * - ``npu_tile.lef``
     - Abstract of the tile, as the top was routed against
     - ``views.tcl``, ``flow/common/abstract_edges.py``
     - 103 kB
   * - ``npu_tile_{slow,typical,fast}.lib``
     - Timing view of the tile at SS, TT and FF
     - ``views.tcl``
     - 402 to 403 kB each
   * - ``npu_tile_{slow,typical,fast}.clock``
     - Mean clock arrival at the tile's registers at SS, TT and FF
     - ``views.tcl``
     - 10 bytes each
   * - ``npu_tile.v``, ``npu_tile.spef``
     - Routed netlist and parasitics of the tile
     - copies of ``build/npu_tile/final.v`` and ``final.spef``
     - 21.9 MB, 71.7 MB
   * - ``npu_tile.{func,shift}.sdc``
     - Port budgets of the tile in each mode
     - ``sdc.tcl``
     - 281 kB, 334 kB
   * - ``npu_{tile,cluster}.clock.rpt``
     - Clock arrival at the registers and the tile pins, with the SDC's
       driver
     - ``sdc.tcl``
     - 1.3 kB, 1.5 kB

Each Liberty file is written by ``write_timing_model`` in an OpenROAD
session that loads its corner alone, because with several corners loaded
the fast view gets the slow clock-to-output. Those sessions read the
``view`` use of each level's SDC, which has no ``set_driving_cell``, since
``write_timing_model`` would count the driver into every arc. The cluster's
views time the tiles by the tile's hand-off views, and those equal the
views in ``build/npu_tile/`` that the top was built against (all seven files
byte for byte, checked on the present hand-off).
``write_timing_model`` lists ``VDD`` and ``VSS`` in the Liberty views as
inputs without arcs, and no view has ``pg_pin`` groups.

A Liberty view gives only the earliest and the latest clock sink, with
memories and tiles counted as sinks, while the port budgets count from the
mean arrival at the level's own registers. The same session therefore
writes that mean beside each view, as one line (``clk 525.0``, in ps), and
fails if the clock reaches no register. The top's trunk reads the same file
for the tile (the tile's hand-off copies equal those in
``build/npu_tile/``), so a chip's tree can be balanced to the cluster in the
same way. Like the Liberty view, it assumes an ideal clock at the ``clk`` pin.

The SDC files are the project's constraints as read in sign-off
(``SIGNOFF_MODE`` set to ``func`` or ``shift``) on the routed database,
written back by ``write_sdc``. The port budgets count from the mean clock
arrival at the level's registers, so each written budget names the
register nearest that mean as its ``-reference_pin``. ``sdc.tcl`` reads the
written file in a second session and fails unless the worst and total
negative slack at SS and FF, setup and hold, equal the project's. Sign-off
loads one corner a session and picks the register nearest the mean at that
corner, while the written SDC names one register for SS and FF together,
so port paths can differ from sign-off's by a few ps. In the present
hand-off the written SDC in func read, at the tile, setup +20.4 ps at SS and
hold +9.2 ps at FF, and at the top setup +41.8 ps at SS and hold +10.5 ps at
SS and +3.3 ps at FF, each with no negative total, the same as the whole
sign-off runs (``build/handoff/logs/*_sdc_func_check.log``,
``build/signoff/*/report.json``).

The kit's extraction rules hold one model, so one SPEF serves every corner.
Each level's SPEF equals the parasitics that sign-off extracts for SS, TT
and FF alike, but for the ``*DATE`` and ``*DIVIDER`` lines of the header
(present pass, compared with ``build/signoff/*/parasitics/*.spef``).

The kit has no layout for its memories (``fakeram_256x128`` in the top,
``fakeram_256x64`` and ``fakeregfile_64x64`` in the tiles), so their cells
are empty in the GDS. The chip's merge must fill them, by cell name. The
GDS is ``build/npu_cluster/final.gds`` byte for byte, the file that the
top's DRC and LVS judge. The top's stream leaves the tile's cell empty and
then puts the tile's own GDS into it (``flow/common/merge_block_gds.py``),
so the kit's cells are drawn once. ``gds.py`` checks that the file has the
single top cell ``npu_cluster`` with four ``npu_tile`` instances, that the
tile's cell and every cell below it equal the tile's own
``build/npu_tile/final.gds`` shape for shape with every copy counted, that
there are 36 memory instances (4, 16 and 16), and that no cell but the
memories' is empty. The hierarchy is kept, as sign-off requires. A stream
that added the tile's cells to the kit's, as the top's stream did in the
second pass, draws each standard cell twice and fails. Shapes that are
repeated in the tile's own GDS as well pass, since the kit's cells and the
tile's wiring hold a few. In the present pass the tile in the top has 171
repeated shapes, exactly those of its own ``final.gds``, against 12,362 in
the second pass (``gds.py`` output). The top's sign-off run of the present
pass judged that very file (SHA-256 ``c05c6837...``), and its DRC and LVS
passed.

Pin map
-------

Signal pins are on M4 on the west and east edges and on M5 on the north
edge, each 0.384 um deep from the edge. The abstract obstructs M1 to M9
over the whole die, less 0.2 um around each pin, so the chip routes
nothing over the cluster. ``VDD`` and ``VSS`` are pins on the M9 straps.
The table is generated from ``build/handoff/npu_cluster.lef`` by
``make handoff-pin-map`` (``scripts/handoff/pin_map.py``), from the present
pass's hand-off, for a die of 595.566 um.
``flow/handoff/check_abstract.py`` fails the hand-off if a pin is off the
edge that the interface specification names or off its layers, if a layer
is left open, or if a Liberty view has other signal pins or directions.

.. Pin map from the cluster abstract by scripts/handoff/pin_map.py; do not edit.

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
     - 293.916
     - 296.796
   * - north
     - M5
     - ``scan_en``
     - 1
     - 296.988
     - 296.988
   * - north
     - M5
     - ``test_mode``
     - 1
     - 297.180
     - 297.180
   * - north
     - M5
     - ``rst_n``
     - 1
     - 297.372
     - 297.372
   * - north
     - M5
     - ``axi_rst_n``
     - 1
     - 297.564
     - 297.564
   * - north
     - M5
     - ``clk``
     - 1
     - 297.756
     - 297.756
   * - north
     - M5
     - ``s_axi_awvalid``
     - 1
     - 297.948
     - 297.948
   * - north
     - M5
     - ``s_axi_awready``
     - 1
     - 298.140
     - 298.140
   * - north
     - M5
     - ``s_axi_awaddr[11:0]``
     - 12
     - 298.332
     - 300.444
   * - north
     - M5
     - ``s_axi_wvalid``
     - 1
     - 300.636
     - 300.636
   * - north
     - M5
     - ``s_axi_wready``
     - 1
     - 300.828
     - 300.828
   * - north
     - M5
     - ``s_axi_wdata[31:0]``
     - 32
     - 301.020
     - 306.972
   * - north
     - M5
     - ``s_axi_wstrb[3:0]``
     - 4
     - 307.164
     - 307.740
   * - north
     - M5
     - ``s_axi_bvalid``
     - 1
     - 307.932
     - 307.932
   * - north
     - M5
     - ``s_axi_bready``
     - 1
     - 308.124
     - 308.124
   * - north
     - M5
     - ``s_axi_bresp[1:0]``
     - 2
     - 308.316
     - 308.508
   * - north
     - M5
     - ``s_axi_arvalid``
     - 1
     - 308.700
     - 308.700
   * - north
     - M5
     - ``s_axi_arready``
     - 1
     - 308.892
     - 308.892
   * - north
     - M5
     - ``s_axi_araddr[11:0]``
     - 12
     - 309.084
     - 311.196
   * - north
     - M5
     - ``s_axi_rvalid``
     - 1
     - 311.388
     - 311.388
   * - north
     - M5
     - ``s_axi_rready``
     - 1
     - 311.580
     - 311.580
   * - north
     - M5
     - ``s_axi_rdata[31:0]``
     - 32
     - 311.772
     - 317.724
   * - north
     - M5
     - ``s_axi_rresp[1:0]``
     - 2
     - 317.916
     - 318.108
   * - north
     - M5
     - ``axi_clk_en``
     - 1
     - 318.300
     - 318.300
   * - north
     - M5
     - ``scan_out[15:0]``
     - 16
     - 318.492
     - 321.372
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
     - 82
     - 8.680
     - 591.880
   * - straps over the die
     - M9
     - ``VSS``
     - 82
     - 5.080
     - 588.280

The abstract is 595.566 x 204.390 um. Positions are pin centres
along the edge, from the south-west corner (y on the west and east edges,
x on the north edge, x of the strap centre for the supplies).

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
so it is high in every second cycle. The chip should drive it from a
register on ``clk`` in its clock generator, next to the divider that makes the
AXI clock, so that it reaches the pin within its single-cycle budget.

The Liberty views give the insertion at the ``clk`` pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, from the earliest to
the latest sink, tiles and memories included (present pass,
from ``build/handoff/npu_cluster_{slow,typical,fast}.lib``, rise and fall):

.. list-table::
   :header-rows: 1

   * - Corner
     - Min, rise / fall
     - Max, rise / fall
   * - SS
     - 351.5 / 384.8 ps
     - 603.2 / 663.5 ps
   * - TT
     - 288.3 / 316.0 ps
     - 482.4 / 521.0 ps
   * - FF
     - 254.8 / 278.1 ps
     - 417.9 / 447.1 ps

The budgets count from the mean arrival at the top's own registers. With an
ideal clock at the pin, as in the Liberty views, that mean is 525.0 ps at
SS, 420.4 ps at TT and 363.5 ps at FF in the present pass
(``build/handoff/npu_cluster_{slow,typical,fast}.clock``). With the
``BUFx2`` driver of the SDC, sign-off reads it at 531.5 ps at SS, 425.1 ps
at TT and 366.9 ps at FF (``build/signoff/npu_cluster/report.json``), as
does the hand-off's clock report (``npu_cluster.clock.rpt``, 531.5 ps and
366.9 ps). Both take each register's arrival midway between its early and
late arrival.

The top's tree runs two groups of its registers late on purpose
(``doc/plan.rst``, section Clocking). The 2,240 registers of the mouth stations
that launch into the tiles run 60 ps after the tiles' registers at SS
(``tile_launch_lag``), and this moves the mean of all the top's registers,
from which the port budgets count, later by their share. The 600 other port
registers therefore run 40.3 ps late at SS, their share of that lag, so
that they sit on the all-register mean.

In the present pass, with the SDC's driver, the top's trunk reaches the tiles'
clock pins 304.2 to 322.6 ps at SS (212.9 to 229.4 ps at FF) behind the
``clk`` pin. The tile's registers follow their pin by a mean of 183.0 ps at
SS and 126.0 ps at FF (``build/npu_tile/npu_tile_{slow,fast}.clock``, the
views that the top was built on), so they sit 487.2 to 505.6 ps behind the
cluster's pin at SS (338.9 to 355.4 ps at FF), 496.3 ps (347.1 ps) on
average. The top's registers arrive as follows against that average
(positive is later):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS
     - FF
   * - Launching into the tiles
     - 2,240
     - +41.4 to +144.5 ps, mean +97.8 ps
     - +22.1 to +95.5 ps, mean +59.4 ps
   * - Other port registers
     - 600
     - +36.4 to +68.7 ps, mean +53.3 ps
     - +2.7 to +46.4 ps, mean +35.1 ps
   * - All others
     - 1,096
     - -12.7 to +75.6 ps, mean +16.2 ps
     - -9.6 to +55.5 ps, mean +9.6 ps
   * - Every register
     - 3,936
     - mean +68.3 ps
     - mean +41.8 ps

These figures were read by ``scripts/clock_taps.tcl`` on the final
database with the sign-off run's extraction, as the late arrival with the
SDC's 5% late derate, which is how the flow's clock trim reads them. The
registers are grouped by the tree stage's own procedures
(``tile_launch_registers`` and ``port_registers`` in
``flow/npu_cluster/trunk_procs.tcl``). The registers that launch into the
tiles arrive later than their 60 ps, because their taps along the strip
came out later after routing than the tree stage estimated
(``runs/cluster_port_lag.rst``). The port registers read 15.0 ps ahead of
the all-register mean at SS on average, and sign-off holds all 613
registers that it counts as port registers within 30.8 ps of that mean at
SS, 31.6 ps at TT and 36.5 ps at FF, against 47.2 ps
(``build/signoff/npu_cluster/report.json``, check ``clocks``). Sign-off
and the hand-off's clock report take the arrival midway between early and
late, which is 0.938 to 0.945 times the late figure at SS (0.940 to 0.946
at FF) for every register of the top (532.0 ps against 564.5 ps at SS for
the reference register), so the balance holds in both measures to within
4 ps.

The four clusters are balanced when their ``clk`` pins see the same arrival
from the chip's clock root, within the chip's own skew budget. The budgets
assume that a chip register exchanging data with a cluster is clocked at
that cluster's mean arrival, so the chip's tree taps each ``clk`` pin
earlier than its own interface registers by that mean (about 525 ps at SS
and 364 ps at FF in the present pass), or a few ps more behind a weaker
driver. That is more than half a cycle, so the tap belongs near the root
of the chip's tree, and the chip's interface registers sit at the end of a
branch of matching length. A clock tree tool that balances the cluster by
the clock tree path of its Liberty view balances it to the span above, not
to the mean that the budgets count from. The chip's tree should take the
insertion from the ``.clock`` files, as the top's trunk does for the tiles,
and the chip's interface paths must be checked against the written SDC and
the ``-reference_pin`` it names. The ``.clock`` files count the late-run
registers of the top too, and its port registers sit on that mean, so the
chip's tree needs no allowance for the late-run groups.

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

The lengths are from ``scripts/scan_shift/run.sh``, which shifted a random
pattern through every chain of the present pass's routed netlists
(``build/npu_cluster/final.v`` with ``build/npu_tile/final.v``) and found
each chain at its length and inversion (SCAN SHIFT PASS, 23,820 flops). The
top's stitching log (``build/npu_cluster/logs/global.log``) and
``scripts/check_floorplan.tcl`` on both final databases give the same
counts (16 chains of 3,932 top flops, 4 chains of 4,972 tile flops). The
scan flops (``SDFH``) have only ``QN``, so every stage inverts and a chain
of odd length returns its input inverted. The lockup latches add no cycle.
The four reset-synchronizer flops are off the chains. A load takes 1,489
shift cycles, 14.9 us at 100 MHz.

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
``VDD`` and ``VSS`` as pins of the abstract (82 straps of each net, 1.6 um
wide, in pairs 7.2 um apart). The bump footprints are generated by
``flow/npu_cluster/bumps.tcl`` into ``signoff/npu_cluster.power.toml``.
There are 35 ``VDD`` and 35 ``VSS`` sites, 14 columns by 5 rows on a
43.2 um grid, in a checkerboard with ``VDD`` at the south-west site. The
grid is centred on the die, with the first site at (16.983, 15.795) um, and
each site is a 16 um pad that feeds the two M9 straps of its net beneath it
at five points each. The chip's bumps must sit on these sites, or the IR
drop below must be analysed again.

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
     - 0.478%
     - 1.758%
     - 2.235%
   * - ``VSS``
     - 0.445%
     - 1.635%
     - 2.080%

Both levels are within their shares on both rails, and the sums are within
the limit (``scripts/ir_split/ir_split.py`` on both reports, IR SPLIT
PASS). The top's run counts each tile with the 63.24 mW of the tile's
own run, and its worst drop is in ``u_tile0`` on both rails. The third pass
read 4.59% and 6.68% on the top, with a sparser grid above M6.

Open items
----------

Both levels are signed off in release 1.0 (commit ``623e528``,
``runs/release_1.0.rst``): ``make signoff`` from a fresh clone ends in
SIGNOFF PASS at the tile (28 groups passed) and at the top (29 groups
passed), every own check passes, and ``signoff/pending`` holds no row. The
items that were open after the fourth pass stand as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Status
   * - ``npu_cluster:electrical:slew/*``
     - passed, worst slew 312.3 ps at SS against 320 ps
       (``place10280/Y``), in ``func`` and ``shift``
   * - ``npu_cluster:clocks:port_skew/func/*``
     - passed, port registers at most 30.8 ps from the mean at SS,
       31.6 ps at TT and 36.5 ps at FF against 47.2 ps, none of 613 over
   * - ``npu_cluster:clocks:slew/*``
     - passed, clock pin slew 46.5 ps at TT against 60 ps, in ``func`` and
       ``shift``
   * - ``flat_timing``
     - passed on the routed netlists and the sign-off runs' extraction
       (``scripts/flat_timing/run.sh``, FLAT TIMING PASS). Setup is
       +20.4 ps at SS and hold +10.5 ps at SS and +3.1 ps at FF, with no
       failing endpoint in ``func`` or ``shift``. The tiles' inputs change
       at FF no earlier than 48.5, 38.6, 44.8 and 35.0 ps after each tile's
       registers' mean (tiles 0 to 3), against the 20 ps that the tile's
       SDC takes
   * - Top hold buffers
     - at least 7,775 in release 1.0 against the specification's 2,500
       (7,521 named ``hold<N>`` and more inside modules); no effect on the
       interface. ``runs/cluster_hold_census.rst`` names the paths: scan
       shift steps between leaves, input ports, and a few functional paths
   * - Tiles' registers against the top's
     - the routed tile-launch taps come out later than the tree stage
       plans, so the two groups do not meet within 20 ps as a whole;
       sign-off and flat timing pass

The cluster's outline is 595.566 x 204.390 um (first estimated at about
545 x 186 um).
