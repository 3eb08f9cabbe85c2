Clatskanie-NPU cluster plan
===========================

The Clatskanie-NPU cluster (``npu_cluster``) is the sparse int8 convolution
engine of the edge vision chip. It computes 3x3 convolutions in four
identical tiles (``npu_tile``, instances ``u_tile0`` in the west to
``u_tile3`` in the east), which are hardened once and placed four times in a
west-east row. Activations and weights arrive from the west on a
credit-based 256-bit link, and every tile returns int8 results in its own
64-bit slot of a 256-bit bus that leaves at the east edge. The top level owns
the shared weight store, the long buses, the AXI4-Lite registers, the clock
and the resets. The cluster is built in ASAP7 for 1.06 GHz.

What is seen at the ports and in the registers is specified in the interface
specification (``doc/interface.rst``). Where the two documents differ, the
interface specification wins.

Dataflow
--------

A layer is split across the tiles by pairs of output rows. In round ``q``
tile ``k`` computes output rows ``2p`` and ``2p+1``, with ``p = 4q+k``, from
the four input rows ``2p-1`` to ``2p+2``. All four tiles work on the same
output channel at the same time, so one weight broadcast serves all of them.
A tile's last two input rows are the first two of the next tile (for tile
3, of tile 0 in the next round), so almost every input row is needed by two
tiles. Such a halo
row is sent once, with both tiles named in ``lnk_dest``, and is written into
both at the same edge. For a layer of 16 rows (``ROUNDS = 2``) the first
round looks like this:

.. list-table::
   :header-rows: 1

   * - Tile
     - Output rows
     - Input rows
     - Shared with
   * - 0
     - 0, 1
     - -1 to 2
     - rows 1 and 2 with tile 1
   * - 1
     - 2, 3
     - 1 to 4
     - rows 3 and 4 with tile 2
   * - 2
     - 4, 5
     - 3 to 6
     - rows 5 and 6 with tile 3
   * - 3
     - 6, 7
     - 5 to 8
     - rows 7 and 8 with tile 0, as its first rows of round 1

Rows -1 and 16 are the padding and are sent as zero rows. Each tile keeps
eight row slots, enough for its current round and the next, and releases a
round's four slots when it has read them for the last time.

Weights are staged in the top. The sender fills one half of the
weight store while the broadcast reads the other. A half holds channel
records, each a parameter word (scale and shift of one output channel)
followed by its filter words. The broadcast reads one record at a time and
writes it into a staging buffer of every tile. Each tile has two staging
buffers, so it computes one channel while the next is loaded, and the
parameters travel with their filter. A tile frees a buffer only when its
requantizer has taken the channel's last accumulator, and the broadcast
sends a record only when every tile has a free buffer.

A weight beat is registered in the store at the ingress edge, with its
command only, and the beat itself is copied from the ingress register one
edge later. The macro is written on the edge after that. The link ports
then drive just that command register, because the first placement showed
the port-to-flag and port-to-broadcast paths, 13 to 15 cells deep, at
-34.5 ps with global-route parasitics (runs/cluster_first_placement.rst).

Results leave in slots. Tile ``k`` drives bits ``64k+63:64k`` of ``res_data``
and bit ``k`` of ``res_valid``. A row of ``n`` results takes ``ceil(n/8)``
beats and never shares a beat with the next row, so a row of 6 pooled results
(``WIDTH`` 12 with pooling) is one beat with bytes 6 and 7 zero.

The figure of merit is offered pairs. Every step offers each lane two
activation-weight pairs, so 16 lanes would be offered 32 pairs a cycle when
steps never stall, and the 12 lanes that the tile has are offered 24. Pairs with a zero operand are dropped before the multipliers,
so on sparse data a lane can retire more than one offered pair a cycle. On
a 3x3 layer with 64 input channels and 55% zero activations a tile must
retire 27 of the 32 offered pairs a cycle (a step rate of 0.84), of which
only about 12 reach a multiplier. The loss comes from uneven zero patterns
that fill one FIFO while its neighbours run dry, from bank writes that take
a read cycle, and from the holds described below. The reference model
(``doc/model.rst``) measures this rate with the exact FIFO depth, two-pair
fill and stealing rule of the tile.

Tile microarchitecture
----------------------

The tile reads activation words from its four feature banks into a small
column window, offers each lane two activation-weight pairs a cycle, drops the
pairs with a zero operand and queues the rest in four-entry lane FIFOs. Each
lane multiplies one pair a cycle, an idle lane may take work from a busy
neighbour in its group, and each group of four lanes sums its products into
one of two accumulators. A shared requantizer, the 2x2 pooling and a packer
turn finished accumulators into result beats.

Loop order
~~~~~~~~~~

The tile controller walks, for each round: output channel, output row (0 then
1 of the pair), pixel group (``WIDTH/G`` of them, left to right), kernel row
``kr``, channel block ``b``, kernel column ``kc``. The innermost three give the
``9*CB`` steps of a pixel group in the order of the filter words
(``s = (kr*CB + b)*3 + kc``). Group ``g`` of the tile computes output pixel
``x = G*pg + g`` of the current row. A channel's staging buffer must be ready
before its first step, and the round's four row slots before the round's
first step.

Column window
~~~~~~~~~~~~~

For each ``(kr, b)`` the window holds the ``G+2`` input columns
``G*pg-1`` to ``G*pg+G`` of row slot ``kr + output row`` and block ``b``.
Each bank has its own address, so one read cycle fetches one column from each
bank, and the ``G+2`` columns take two read cycles for ``G`` of 3, 4 or 5.
Columns ``-1`` and ``WIDTH`` are zero and are not read. The window is double
buffered, so the next ``(kr, b)`` is fetched while the three steps of the
current one run. A read is usable by a step two cycles after it starts, so
with two window buffers the fetch has no slack while steps run unstalled,
and a bank write on one of the two read cycles delays the next window. The
reference model puts the cost at about half a cycle per bank write. A round
brings each tile ``WIDTH*CB`` row words against tens of thousands of compute
cycles, which costs about 0.2%, but a tile written at link rate (about 0.4
words a cycle) drops below the target for the length of the burst. A third
window buffer would remove that loss.

Bank writes
~~~~~~~~~~~

An activation word in the tile input register is written into all four banks
at the next edge, whatever the window is doing. The controller sees the word
in the input register a cycle ahead and starts no read at that edge, so the
read is made one cycle later. A step stalls only if the window it needs is
not complete.

Steps and lane FIFOs
~~~~~~~~~~~~~~~~~~~~

A step offers lane ``l`` of group ``g`` the pairs of channels ``8b+2l`` and
``8b+2l+1`` at window column ``g + kc``. A zero detector drops each pair with
a zero activation or a zero weight, and the remaining zero, one or two pairs
are pushed into the lane FIFO together, each with the pixel tag of the pixel
group (one bit, toggling per pixel group). A FIFO has four entries, two write
ports and two read ports.

The step advances only when every lane of the tile can take its pushes:
``occupancy - pops + pushes <= 4``, where ``pops`` counts this cycle's owner
pop and theft. Otherwise every lane holds and the same step is offered again.

Every cycle the owner lane pops its FIFO head into its multiplier if the FIFO
is not empty. A lane whose FIFO is empty at the start of the cycle may
instead take the second entry of another FIFO in its group that holds at
least two entries. Idle lanes choose in ascending lane order, each taking the
first eligible FIFO in the order ``l+1``, ``l+2``, ``l+3`` (modulo 4) that no
lower lane has taken this cycle, so a FIFO loses at most one entry to a thief
per cycle. An entry that is taken is removed and the entries behind it move
up.

Multipliers and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane multiplies one pair a cycle (8x8 signed, two pipeline stages) and
carries the pair's tag. The group's adder tree sums the four products of a
cycle separately for each tag, and the sums are added into the group's two
32-bit accumulators, one per tag.

A pixel is finished in a group when the controller has offered the pixel
group's last step and no entry with its tag is left in the group's FIFOs,
multipliers or adder tree. Each group counts its in-flight entries per tag
for that purpose. A finished accumulator is handed to the requantizer and
cleared.

Before the first step of a pixel group the controller waits until the
requantizer has taken the accumulator with the same tag in every group (the
pixel group two back). Without this hold an all-zero pixel group can let the
next one push entries with a tag whose sum is still waiting.

Requantizer, pooling and packing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requantizer takes one finished accumulator a cycle, in pixel order, and
applies the scale, shift and clamp of the channel's staging buffer in a short
pipeline. When it takes the last accumulator of a channel (the last pixel of
output row 1), the channel's staging buffer is freed. With pooling, the
results of output row 0 are kept and combined with row 1 into 2x2 maxima.
The packer collects eight results per 64-bit beat and flushes at the end of
each row.

Pipeline and long buses
-----------------------

Three buses run along the cluster: activations from the link ingress to the
tiles, weights from the store to the tiles, and results from the tiles to the
east edge. Each is one set of wires along the top's strip north of the
tiles, tapped by four mouth stations, one register stage directly above each
tile's pins. Every tile passes through the same number of stations, so the
latencies are equal for all four tiles by construction and only the wire
lengths differ.

.. list-table::
   :header-rows: 1

   * - Path
     - Stations
     - Latency (edges)
     - Limit
   * - West beat to bank write
     - ingress register at the west edge, mouth station, tile input
       register, bank write
     - 4 for every tile
     - 5, equal for all tiles
   * - Weight store read to staging write
     - store read register, mouth station, tile input register, regfile
       write
     - 4 for every tile
     - equal for all tiles
   * - Tile result register to east edge
     - mouth station, east output register
     - 2 for every tile
     - 4, equal for all tiles

The activation bus carries one valid for each tile, taken from ``lnk_dest``,
so the mouth station of tile ``k`` loads only the beats that name tile ``k``,
and a halo beat reaches two tiles at the same edge.
On the result bus each slot has its own wires from its mouth station to the
east output register, so no merge logic is needed. The layer control
(``cfg_*``) and status (``sts_*``) lines are few and not latency-critical.
They run in the same strip and are registered at the tile pins like every
data port.

The longest hop runs from the ingress register at the west edge to tile
3's mouth station, whose pins are centred 487 um from the west edge. The
hop from tile 0's mouth station to the east output register is about 410 um.
We plan every hop as a 500 um repeated wire on M4, the slower of the two bus
layers. From the setRC figures (M4 20 ohm/um and 0.19 fF/um, M6 12 ohm/um and
0.18 fF/um) an 83 um segment on M4 has about 1.7 kohm and 16 fF, and a
``BUFx4f`` at SS drives it in about 58 ps. Six such segments, the first
driven by the launching flop, come to about 350 ps. The cycle then has room
to spare:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 943
   * - Setup uncertainty
     - -28
   * - Flop clock-to-output and setup at SS
     - -80
   * - OCV, 5% of the launch and data path
     - -20
   * - Repeated 500 um wire
     - -350
   * - Left for the station's own logic and detours
     - about 450

So no hop needs a mid station. The unused cycles (one on the activation path,
two on the result path) are held in reserve for a mid station if a hop fails
after routing. Using one changes the latency given in the interface
specification, within its limit. The bus plan table will list, for each bus,
its stations, layers, repeaters and any feedthrough, with the worst stage
slack from the flat extracted run.

No bus feeds through a tile, since a feedthrough in a partition placed four
times would exist in every copy. The buses run west to east in the top's
strip on M4 and M6 (both horizontal) and drop into the tiles' north pins on
M5. Over the tiles the top has only M7, which runs north to south and
carries the top's power straps and nothing else.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Organization
   * - Weight store (top)
     - ``fakeram_256x128``
     - 4
     - 512 words of 256 bits, two macros side by side per word. Half 0
       (words 0 to 255) and half 1 alternate between link writes and
       broadcast reads
   * - Feature banks (tile)
     - ``fakeram_256x64``
     - 4 per tile
     - 8-channel pixel words, bank ``j`` holds columns ``4m+j``, eight row
       slots of 32 words. Single port, a write wins over a read
   * - Weight staging (tile)
     - ``fakeregfile_64x64``
     - 4 per tile
     - 1R1W, buffer A at addresses 0 to 31 and B at 32 to 63 of every
       regfile, so one 256-bit filter word writes one 64-bit word in each

That gives 4 + 4 x 8 = 36 macros. Every macro sits behind a wrapper module
(``npu_store_ram`` for the four store macros, ``npu_bank`` and
``npu_stage_rf`` for one bank or regfile each), which keeps the macro's pin
names and tie-offs out of the datapath. The
regfile write masks are tied high, because a filter word always fills whole
words.

The memories are simulated with the project's own models in ``macros/``.
The kit's Verilog model of ``fakeregfile_64x64`` has the single-port pins of
a ``fakeram``, while its LEF and Liberty have separate read and write ports
with a bit mask, so ``macros/fakeregfile_64x64.v`` is written from the LEF and
Liberty. The kit's ``fakeram`` models OR a write into the old word. Row
slots, staging buffers and store halves are rewritten all the time, so our
models overwrite, as the memories themselves do.

Floorplan
---------

The die is a west-east rectangle of about 545 x 186 um (2.9:1), in the
NPU column's slot of the chip. Inputs arrive on the west edge, results leave
on the east edge, and AXI4-Lite, clock, reset and scan come in on the north
edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (first estimate)
     - Contents
   * - West bay (top)
     - 75 x 186 um
     - link ingress against the west edge, the four weight-store macros in
       two stacked pairs with pins facing east, broadcast read logic
   * - North strip (top)
     - 470 x 40 um
     - the bus channel, mouth stations and repeaters, AXI4-Lite registers
       and clock entry at mid-length, result egress at the east end
   * - Tile row
     - four tiles of about 108 x 146 um, 10 um channels
     - south edge of the tiles on the die's south edge

The sizes follow from a few counts.

* **Strip height.** At its widest, just west of tile 3's mouth station, the
  strip carries the activation bus (266 bits with a valid for each tile), the
  weight bus (265), three result slots (195) and the layer control and
  status (about 45). That is about 770 bits, and we size for 800. M4 has
  20.8 tracks per um and M6 15.6, so at 60% use the two layers carry 21.8
  bits per um and 800 bits need about 37 um. The strip is 40 um high, and
  the stations and repeaters stand under the bus tracks.

* **Tile height.** Each macro column holds two banks (42 um each) and two
  regfiles (28 um each), 140 um in all, plus 3 um at each end, so 146 um.

* **Tile area.** A tile has about 25,000 cells before hold repair. With the
  scan flops and about 3,000 hold buffers that comes to about 3,800 um2
  (0.135 um2 a cell on average). The eight macros cover 4 x 702 + 4 x 234 =
  3,745 um2. At 48% utilization, counted as signoff counts it (standard
  cells, taps and macros over the core area), the core is
  (3,800 + 3,745) / 0.48 = about 15,700 um2, and 15,700 / 146 gives a width
  of about 108 um.

* **Die width.** Four tiles and three 10 um channels take 462 um, and the
  strip overhangs the row by 4 um at each end, so 470 um. The west bay is
  75 um wide: two macro columns of 16.7 um and about 40 um of logic. The
  channels between tiles carry only power and are at most 12 um.

* **Die height.** The strip (40 um) plus a tile (146 um) gives 186 um.

* **Tile pins.** A tile has about 640 pins, all on the north edge on M5.
  Between the macro columns the edge is about 74 um long and has about
  1,540 M5 tracks, so the pins use about 40% of them.

The west bay's macros stand in two columns of two, 168 um high. Their pins
are on M4 and they block M1 to M4 only, so the western column's wires cross
the eastern column on M5 and M6.

Inside a tile the four banks and four regfiles stand in two columns along the
west and east edges, mirrored so that their pins face the centre (western
column ``MY``, eastern column ``R0``, since the macros' pins are on their
west side). Between the pin edges are about 74 um of logic. The crossbar
sits near the top, the lanes and FIFOs below it in four groups, and the
adder trees, accumulators, requantizer and pooling further south. Port
registers line the north edge.

Every fakeram and regfile input needs 50 ps of hold at every corner. At
about five hold buffers an input, the 296 bank inputs and 312 regfile inputs
(write masks tied) need about 3,000 cells a tile, unless the clock tree
clocks the macros ahead of their input registers. The macros' pin edges
beside the crossbar keep room for them either way. The store's 552 inputs
need about 2,800 more in the west bay. The area estimate is redone from the
first placed tile.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Use
   * - ``clk``
     - ``func``
     - 0.9434 ns (1.06 GHz)
     - every register
   * - ``clk`` qualified by ``axi_clk_en``
     - ``func``
     - 1.8868 ns (530 MHz)
     - the AXI4-Lite slave, loading only on qualified edges
   * - ``clk``
     - ``shift``
     - 10 ns (100 MHz)
     - scan shift

There is one clock. The AXI4-Lite slave runs on ``clk`` and acts only on the
edges that end a cycle with ``axi_clk_en`` high, so its ports are timed over
two core cycles and ``axi_clk_en`` itself is a single-cycle input.

The clock enters at the north edge at mid-length. The top builds a balanced
trunk along the strip to the four tile clock pins (at the north edge centre
of each tile) and to its own register clusters: the ingress and store in the
west bay, the mouth stations, the AXI registers and the east egress. Top
registers that talk to a tile are balanced to the tile's internal insertion
delay, taken from the tile's timing view, and not to the tile's clock pin.
A mouth station clocked at the tile's pin would run 250 ps ahead of the
tile's registers, which would take 250 ps from every result hop and make
every input hop a hold risk. The first budget is 250 ps of
insertion inside the tile and 200 ps for the top's trunk at SS, so the top's
boundary registers sit near 450 ps. As built, the tile's registers sit
364 ps behind its pin and the top's tree reaches the pins near 515 ps, so
the top's registers sit near 880 ps at SS (runs/cluster_clock_tree.rst).

Memories are clocked ahead of the registers around them, at both levels.
Their clock pins are taken off the clock net before the tree is built, and
each is then hung on the tree net whose driver switches about 100 ps before
the registers' mean arrival. Every memory input needs 50 ps of hold, which
an early memory clock meets without buffers, and the read paths gain the
same 100 ps. At the top, where no tree net near the store switches early
enough, a memory is hung on an earlier net through clock buffers added
until it is no longer early.

The tree builder treats a clock gate's pin as one more sink, so the
registers behind a gate come out later than the free ones by the gate and
its own subtree, and the gates' means in the tile spread from 338 to
438 ps at SS. After the tree is built, each gate and each leaf buffer that
drives registers only is moved to the nearby tree net that brings its
registers to the mean, which gives 342 to 400 ps (runs/tile_clock_tree.rst).
At the top the same step aims at the tiles' registers. Each tile pin is
first hung on a tree net ahead of the wanted arrival, through buffers added
one at a time until the pin is no longer early, so that the four tiles'
registers meet (the builder alone reached the pins between 420 and 567 ps),
and then the top's register subtrees, gates and leaves are moved to them
(runs/cluster_clock_tree.rst).

Reset
-----

There are two reset domains, the core (``rst_n``) and the AXI4-Lite
interface (``axi_rst_n``), both on ``clk``. Each reset port feeds a
synchronizer, two flops with asynchronous clear, so assertion takes effect
at once and release is synchronized. The synchronizer's output then passes
through two plain flops, and every synchronous register of the domain is
reset from the second. The tiles take the core reset from one more register
beside each tile, so they enter and leave reset one edge after the top's
logic. In test mode the reset port reaches the logic directly, bypassing
the synchronizer, the plain flops and the register beside each tile.

The two plain flops are there because a reset that asserts between clock
edges reaches synchronously reset flops at different times. For example,
if ``axi_rst_n`` falls just before the edge that commits a ``START`` write,
the geometry registers near the reset buffer may clear at that edge while
the start register, on a longer path, still loads 1. Outputs such as
``lnk_credit`` and ``res_valid`` could likewise glitch in front of live
receivers. Neither zero-delay simulation nor static timing shows this. With
the plain flops the reset reaches every synchronous flop on a clock edge,
like any other data, and is timed as such.

A core reset alone clears the tiles, the link ingress and credits, the
store's full flags and the broadcast, and aborts a running layer. It keeps
the AXI registers and the store's contents. ``lnk_up`` falls within three
edges of the assertion and rises when the top and all four tiles are out of
reset. The sender zeroes its credit count while ``lnk_up`` is low, and the
top then returns its eight initial credits one per cycle, so the two sides
agree on the count after every reset. An AXI reset alone clears the AXI
channel state and every AXI register, while a running layer goes on with
the values it latched at ``START``. No port accepts a transfer while the
logic behind it is in reset. The exact edges are in the interface
specification.

Scan and test
-------------

The cluster has full scan and clock gating. The RTL uses synchronous resets
everywhere apart from the synchronizers, because no ASAP7 scan flop has an
asynchronous reset. The synchronizer flops stay off the chains, and test
mode bypasses them. Flops are swapped for scan flops and the chains stitched
by a project script on the database, since ``scan_replace`` fails on ASAP7.

Each tile has four chains. The top has sixteen, each a segment of top flops
followed by one tile chain. The segment enters the tile through a lockup
latch (``DLLx1``, open while the clock is low), because the top's last flop
and the tile's first hang on different trees. The tile chain leaves straight
to a top scan port, so no latch is needed there. The chains are stitched by
location after global placement. In the tile the walk takes the flops of
one clock gate at a time, because a shift path between two gates' flops
crosses branches of the tree and needs hold buffers. Clock gates are ICG cells behind a wrapper
(``npu_clock_gate``) whose test enable is held by ``test_mode``, so every
gated flop sees the shift clock.

The tile's ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and scan pins are
not registered at the tile edge. A register on ``test_mode`` or
``scan_en`` would itself become a scan flop, so during shift its output would
follow the shift data. On ``test_mode`` that drives the clock gates' test
enable, and on ``scan_en`` it ends the shift in mid-load. In test mode the
reset must come straight from the port, and the scan pins are the chains
themselves.

Bus plan
--------

Every long bus runs in the strip north of the tiles, from station to
station, and none feeds through a tile: the tile has no pins but its own
ports. The table is measured from the first routed top
(``scripts/bus_plan/run.sh`` on ``build/npu_cluster/final.odb``, flow of
commit ``f295905``), and its slacks are the worst of the four flat sessions (func
and shift at SS and FF) of ``scripts/flat_timing/run.sh`` on both routed
netlists with their extracted parasitics. That routed tile is not a valid
tile (``runs/tile_routed.rst``), so the slacks are a first reading.
Repeaters count every buffer and inverter between the two stations,
including the inverter after each flop's QN and the hold buffers, and wire
lengths count whole nets, so a trunk shared by the hops to several mouth
stations counts in each. "Below M7 over a tile" counts nets with wire
inside a tile's outline but below M7. They lie in the 1 um strips along
the tile's edges that its abstract leaves unblocked, next to its pins, and
the script counts them as faults, so this table does not pass yet.

.. list-table::
   :header-rows: 1

   * - Bus
     - Stage
     - Bits
     - Repeaters a bit
     - Wire by layer (um)
     - Below M7 over a tile
     - Setup, hold (ps)
   * - link
     - ``lnk_* ports`` to ``u_ingress u_store``
     - 272
     - 3 to 14
     - M3 7,213, M2 1,540, M6 888, M5 600, M4 506, M7 129
     - none
     - 177.6, -80.3
   * - activation
     - ``u_ingress`` to ``u_mouth0``
     - 263
     - 1 to 6
     - M6 20,433, M4 17,382, M2 14,774, M3 10,829, M5 9,111, M7 1,053
     - 6 nets
     - 392.0, -17.0
   * - activation
     - ``u_ingress`` to ``u_mouth1``
     - 263
     - 2 to 7
     - M4 31,156, M6 28,971, M2 25,370, M3 15,117, M5 10,055, M7 1,054
     - 8 nets
     - 175.1, 36.7
   * - activation
     - ``u_ingress`` to ``u_mouth2``
     - 263
     - 3 to 9
     - M4 44,707, M6 35,943, M2 35,704, M3 19,108, M5 10,864, M7 1,056
     - 10 nets
     - 25.8, 56.9
   * - activation
     - ``u_ingress`` to ``u_mouth3``
     - 263
     - 3 to 9
     - M4 48,300, M2 38,880, M6 37,568, M3 20,113, M5 11,084, M7 1,056
     - 11 nets
     - -20.8, 65.2
   * - activation
     - ``u_mouth0`` to ``u_tile0 pins``
     - 263
     - 1
     - M3 1,318, M2 1,083, M4 781, M5 599, M6 65, M7 0
     - 3 nets
     - 215.0, 62.3
   * - activation
     - ``u_mouth1`` to ``u_tile1 pins``
     - 263
     - 1
     - M3 1,681, M2 1,102, M5 800, M4 584, M6 2, M7 1
     - none
     - 267.7, 82.4
   * - activation
     - ``u_mouth2`` to ``u_tile2 pins``
     - 263
     - 1
     - M2 3,415, M3 2,689, M4 1,178, M5 1,082, M6 12
     - 1 nets
     - 290.7, 13.5
   * - activation
     - ``u_mouth3`` to ``u_tile3 pins``
     - 263
     - 1 to 2
     - M2 6,614, M4 4,252, M3 2,843, M6 1,952, M5 796, M7 7
     - none
     - 189.4, 47.8
   * - weight
     - ``u_store`` to ``u_mouth0``
     - 265
     - 1 to 5
     - M4 13,355, M2 12,129, M3 12,023, M6 6,736, M5 6,036, M7 506
     - 23 nets
     - 392.0, -17.0
   * - weight
     - ``u_store`` to ``u_mouth1``
     - 265
     - 2 to 7
     - M4 26,686, M2 20,687, M6 16,787, M3 16,729, M5 7,750, M7 519
     - 24 nets
     - 175.1, 36.7
   * - weight
     - ``u_store`` to ``u_mouth2``
     - 265
     - 3 to 9
     - M4 40,376, M2 34,109, M6 26,657, M3 22,424, M5 8,900, M7 531
     - 24 nets
     - 25.8, 56.9
   * - weight
     - ``u_store`` to ``u_mouth3``
     - 265
     - 4 to 9
     - M4 48,943, M2 37,392, M6 32,399, M3 24,259, M5 9,679, M7 531
     - 24 nets
     - -20.8, 65.2
   * - weight
     - ``u_mouth0`` to ``u_tile0 pins``
     - 265
     - 1
     - M3 1,327, M2 636, M5 598, M4 348, M6 2
     - none
     - 215.0, 62.3
   * - weight
     - ``u_mouth1`` to ``u_tile1 pins``
     - 265
     - 1
     - M3 1,824, M2 729, M5 702, M4 252, M6 0
     - none
     - 267.7, 82.4
   * - weight
     - ``u_mouth2`` to ``u_tile2 pins``
     - 265
     - 1
     - M3 2,690, M5 1,593, M2 1,558, M4 516, M7 4, M6 1
     - none
     - 290.7, 13.5
   * - weight
     - ``u_mouth3`` to ``u_tile3 pins``
     - 265
     - 1
     - M2 2,036, M3 1,717, M4 902, M5 593, M6 34
     - none
     - 189.4, 47.8
   * - control
     - ``u_control`` to ``u_mouth0``
     - 32
     - 2 to 5
     - M2 2,670, M4 1,194, M3 1,143, M6 55, M5 42
     - none
     - 392.0, -17.0
   * - control
     - ``u_control`` to ``u_mouth1``
     - 32
     - 1 to 5
     - M2 1,836, M4 1,053, M3 863, M6 40, M5 33
     - none
     - 175.1, 36.7
   * - control
     - ``u_control`` to ``u_mouth2``
     - 32
     - 1 to 8
     - M2 2,699, M4 2,230, M3 1,180, M6 644, M5 116
     - none
     - 25.8, 56.9
   * - control
     - ``u_control`` to ``u_mouth3``
     - 32
     - 2 to 7
     - M2 3,408, M4 2,846, M6 1,628, M3 1,481, M5 276
     - none
     - -20.8, 65.2
   * - control
     - ``u_mouth0`` to ``u_tile0 pins``
     - 32
     - 1
     - M2 1,384, M4 537, M3 379, M5 91, M6 51
     - none
     - 215.0, 62.3
   * - control
     - ``u_mouth1`` to ``u_tile1 pins``
     - 32
     - 1
     - M3 239, M5 121, M2 56, M4 23, M6 0
     - none
     - 267.7, 82.4
   * - control
     - ``u_mouth2`` to ``u_tile2 pins``
     - 32
     - 1
     - M3 398, M5 289, M2 176, M4 59, M6 0
     - none
     - 290.7, 13.5
   * - control
     - ``u_mouth3`` to ``u_tile3 pins``
     - 32
     - 1
     - M3 354, M2 200, M4 70, M5 60
     - none
     - 189.4, 47.8
   * - status
     - ``u_tile0 pins`` to ``u_mouth0``
     - 3
     - 1
     - M3 9, M5 5, M4 1, M2 0
     - none
     - 641.0, -50.9
   * - status
     - ``u_tile1 pins`` to ``u_mouth1``
     - 3
     - 3
     - M3 35, M2 7, M5 7, M4 2
     - none
     - 606.2, -41.8
   * - status
     - ``u_tile2 pins`` to ``u_mouth2``
     - 3
     - 0 to 1
     - M4 54, M3 33, M2 24, M5 9
     - none
     - 523.4, -12.0
   * - status
     - ``u_tile3 pins`` to ``u_mouth3``
     - 3
     - 0 to 3
     - M3 21, M5 4, M2 2, M4 2
     - none
     - 604.2, -39.4
   * - status
     - ``u_mouth0`` to ``u_broadcast u_control``
     - 3
     - 1 to 3
     - M2 154, M3 53, M4 16
     - none
     - 364.2, 38.1
   * - status
     - ``u_mouth1`` to ``u_broadcast u_control``
     - 3
     - 1 to 2
     - M3 8, M2 6, M4 1
     - none
     - 409.4, 23.7
   * - status
     - ``u_mouth2`` to ``u_broadcast u_control``
     - 3
     - 1 to 2
     - M2 138, M3 31, M4 3
     - none
     - 593.2, 22.8
   * - status
     - ``u_mouth3`` to ``u_broadcast u_control``
     - 3
     - 2 to 3
     - M2 266, M6 210, M4 161, M3 86, M5 43
     - none
     - 504.6, 21.8
   * - result
     - ``u_tile0 pins`` to ``u_mouth0``
     - 65
     - 1 to 2
     - M2 1,784, M4 1,378, M6 843, M3 378, M5 110
     - 11 nets
     - 641.0, -50.9
   * - result
     - ``u_tile1 pins`` to ``u_mouth1``
     - 65
     - 1 to 7
     - M2 1,837, M3 942, M4 444, M5 136, M6 112, M7 0
     - none
     - 606.2, -41.8
   * - result
     - ``u_tile2 pins`` to ``u_mouth2``
     - 65
     - 1 to 3
     - M2 6,830, M4 3,505, M3 1,937, M5 526, M6 238
     - none
     - 523.4, -12.0
   * - result
     - ``u_tile3 pins`` to ``u_mouth3``
     - 65
     - 0 to 5
     - M3 1,406, M2 232, M5 224, M4 63, M6 1
     - none
     - 604.2, -39.4
   * - result
     - ``u_mouth0`` to ``u_egress``
     - 65
     - 4
     - M6 10,937, M4 9,072, M2 4,247, M3 930, M5 456, M7 16
     - 2 nets
     - 364.2, 38.1
   * - result
     - ``u_mouth1`` to ``u_egress``
     - 65
     - 3 to 4
     - M4 7,987, M6 4,781, M2 4,742, M3 1,866, M5 621
     - 1 nets
     - 409.4, 23.7
   * - result
     - ``u_mouth2`` to ``u_egress``
     - 65
     - 1 to 8
     - M2 547, M3 256, M4 118
     - none
     - 593.2, 22.8
   * - result
     - ``u_mouth3`` to ``u_egress``
     - 65
     - 1 to 11
     - M2 831, M4 710, M3 233, M6 12, M5 0
     - none
     - 504.6, 21.8
   * - result
     - ``u_egress`` to ``res_* ports``
     - 260
     - 2
     - M2 2,353, M4 1,556, M3 1,035, M5 0
     - none
     - 173.0, 93.8

Power
-----

The tile has M1 and M2 followpin rails, M5 vertical and M6 horizontal
straps, and its supply pins on M6. The macros' supply rails are on M4, where
the M5 straps crossing the macro columns pick them up. The top adds M7 straps
at a pitch that leaves most M7 tracks free, and M8 and M9 form a mesh over
the whole die. The mesh is fed at the chip's bump sites on M9, each given as
the bump pad's footprint on the M9 straps beneath it and not as a point.

The static IR-drop limit is 3% per rail in all, shared as 0.6% inside a tile
and 2.4% at the top. The two drops add, and the top carries the whole
cluster's current, so it gets most of the share. Macro power for the
analysis:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Count
   * - ``fakeram_256x64``
     - 2.0 mW
     - 16
   * - ``fakeregfile_64x64``
     - 1.5 mW
     - 16
   * - ``fakeram_256x128``
     - 3.0 mW
     - 4

Standard cells are LVT. SLVT is used only where a path needs it, and never
for more than 25% of the cells.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Clock
     - 1.06 GHz (0.9434 ns) at SS, 0.63 V, 100 C, with 5% OCV
   * - Hold
     - at SS and at FF
   * - Clock uncertainty
     - 28 ps setup, 8 ps hold
   * - Scan shift
     - 100 MHz
   * - Pair rate per tile, 3x3 layer, 64 channels, 55% zero activations
     - 27 of 32 offered pairs a cycle at 16 lanes, in proportion at other
       lane counts (20.25 of 24 at 12, 33.75 of 40 at 20)
   * - Latencies
     - as in `Pipeline and long buses`_
   * - Static IR drop
     - 3% per rail
   * - SLVT share
     - at most 25% of cells

The lane count is ``LANES`` in ``npu_pkg``. Sixteen were planned, with 12
or 20 accepted after trial synthesis, and the setting nearest the planned
25,000 cells a tile was chosen: 12 lanes (``runs/tile_first_synthesis.rst``).
The pair rate target is then 20.25 of 24 offered pairs a cycle.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Cells (estimate)
     - 25,000 before hold repair
     - 14,000 own
   * - Macros
     - 8
     - 4
   * - Signal layers
     - M1 to M6
     - M1 to M7
   * - Static IR drop
     - 0.6%
     - 2.4%
   * - Clock insertion at SS (first budget)
     - 250 ps
     - 200 ps trunk
   * - Utilization
     - 48%
     - no target

With four tiles the cluster has about 114,000 cells before hold repair and
36 macros.

The tile's data ports keep about 250 ps of the cycle on the tile's side of
their boundary registers, from pin to input register and from output
register to pin, and give the rest (690 ps) to the top. The three valid
pins (``act_valid``, ``wgt_valid``, ``cfg_start``) are the exception. Each
also enables the clock gate of its input registers, and the gate is clocked
about 150 ps ahead of the registers behind it, so the top gets 400 ps of
them. The first clock tree showed the gating checks 97 ps short with the
common split. The top drives these pins from the mouth station register
directly above them, which needs far less. The cluster's port
budgets are the delays outside the cluster, and the rest is ours:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Cycles
     - Inside
   * - ``lnk_valid``, ``lnk_kind``, ``lnk_dest``, ``lnk_addr``, ``lnk_data``
     - 380 ps input
     - 1
     - 563 ps
   * - ``lnk_credit``, ``lnk_up``
     - 380 ps output
     - 1
     - 563 ps
   * - ``res_valid``, ``res_data``
     - 425 ps output
     - 1
     - 518 ps
   * - ``s_axi_*``
     - 940 ps each way
     - 2
     - 947 ps
   * - ``axi_clk_en``
     - 380 ps input, 0 for hold
     - 1
     - 563 ps

``axi_clk_en`` changes every core cycle, so it cannot share the two-cycle
AXI budget and has its own.

Risks
-----

* **Bus width.** About 800 bus bits run the length of the cluster, and the
  far tiles' activations and results must cross all of it in one cycle a
  hop. The strip is sized for them at 60% track use, and each hop keeps its
  spare cycle.
* **M7 only over the tiles.** The top can route nothing but its north-south
  power straps over the tiles, so every bus stays in the strip. A bus that
  does not fit has no second route.
* **Crossbar-to-FIFO fan.** Each of the 16 lane FIFOs takes two pairs a cycle
  from the window, right beside the macro pins and their hold buffers. Its
  placement density is watched on the congestion map from the first
  placement.
* **Steal and pop in one cycle.** An idle lane looks at every FIFO of its
  group, picks one and takes its second entry in the same cycle as the
  owner's pop, and the step's accept check counts both pops. We expect it
  to be the longest logic path in the tile.
