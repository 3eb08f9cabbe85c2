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

The router has no layer range for a chosen signal net, so the strip east of
the west bay loses 60% of its M2 capacity at global route, which moves the
long runs up to M4 and M6 with short M3 jogs (``reserve_strip_layers`` in
``flow/npu_cluster/buses.tcl``). The bus wires run side by side, and
extraction reads a bus load's slew up to 1.7 times the global-route
estimate, because the estimate leaves out their coupling. Every long stage
and every hop from a mouth station to its tile is therefore repaired to 55%
of the 320 ps slew limit at global route (176 ps), with every other net
held, and to the common 10% margin on extracted parasitics in the ECO stage
(runs/cluster_bus_layers.rst).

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

The clock enters at the north edge at mid-length. The top builds a trunk of
its own along the strip (``flow/npu_cluster/trunk.tcl``). One branch is a
balanced tree of four buffers that ends right above the four tile clock pins
(at the north edge centre of each tile), so the pins meet within a few ps.
The other is a binary tree along the strip whose leaves feed taps over the
top's register groups: bins of registers in the west bay, the mouth
stations, the AXI registers and the east egress, one tap for each clock gate
and one for each store memory. The builder then grows a local tree below
each register tap only. Top registers that talk to a tile are balanced to
the tile's registers, that is its clock pin plus the tile's own insertion,
which the trunk reads from the tile's routed views. The Liberty view gives
only the earliest sink (a memory) and the latest register, so the view
session also writes the mean arrival at the tile's registers, from which
the tile's port budgets count, beside each Liberty view
(``npu_tile_slow.clock``). A mouth station clocked at the tile's pin would run the
tile's insertion ahead of the tile's registers, which would take that much
from every result hop and make every input hop a hold risk. Late taps move
up the strip tree, and delay buffers on the early ones bring every group to
the tiles' registers.

The tree stage balances on placement estimates, with the clock wires taken
as M5. In the third pass the routed taps came out 0 to 136 ps later than
that estimate, and the taps of the east strip, where the buses crowd the
routing, the most (``runs/cluster_clock_tree.rst``). So the first two rounds
of the top's ECO stage balance again on extracted parasitics
(``level_clock_trim`` in ``flow/npu_cluster/route_rules.tcl``). Where most
taps are late or early, delay stages ahead of the tile tree move first.
Each tap that drives registers or a memory then gets BUFx4 stages ahead of
it, or sheds its own, on the same measure as the tree stage: its error at
SS and FF, summed. Taps of clock gates are left as built, since their own
registers hang on lower taps. A tap that is late with no stage to shed
stays late, and the trim reports it.

Two groups of the top's registers are balanced late on purpose. The 2,240
mouth station flops that launch into the tiles run 60 ps after the tiles'
registers at SS (``tile_launch_lag``, derived under tile boundary timing in
the interface specification). That moves the mean clock arrival of all the
top's registers later by their share, and the port budgets and the port
register skew count from that mean. So the 600 other port registers (those
that a data input reaches, or that reach a data output, through logic) run
late by the same share of their own lag. With L launch flops, P port
registers and N registers in all, the lag is
60 ps x L / (N - P) = 60 x 2,240 / (3,936 - 600) = 40.3 ps, which puts them
on the mean. Before the lag the least setup slack on a path from or into a
port register was 123 ps at SS. Their taps, and the taps of clock gates
that drive mostly such registers, carry the lag as a negative lead in the
tree stage and in the ECO's trim.

Inside the tile the tree is our own as well (``build_clock_tree`` in
``flow/common/clock.tcl``). Every clock gate is split by location into
copies that drive at most 24 registers each, with the same enable and
clock. The free registers are grouped by location under leaf buffers of at
most 20 registers. Leaf buffers and gate copies then stand on one level and
are grouped six at a time under a buffer at each group's centre, until one
buffer is left, which a buffer beside the clock pin drives. So every
register is six stages from the pin, a gate copy taking the place of a leaf
buffer, and no stage is there only to add delay. The tree's buffers and
gate copies are SLVT. The tree builder of the flow had treated each gate as
a sink with an insertion delay of its own and delayed the free registers to
match the slowest gate, which put the tile's registers at 290 to 400 ps
(runs/tile_clock_tree.rst).

Memories are clocked ahead of the registers around them, at both levels.
In the tile their clock pins are taken off the clock net before the tree is
built, and each is then hung on the tree net whose driver switches about
100 ps before the registers' mean arrival. At the top each store memory
gets a tap of its own, balanced to 100 ps ahead of the registers. Every
memory input needs 50 ps of hold, which an early memory clock meets without
buffers, and the read paths gain the same 100 ps.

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
the synchronizer and the plain flops. The tiles still take it through the
register beside each tile.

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
channel state and every writable register, while a running layer goes on with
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

Each tile has four chains. The top has sixteen, each one tile chain followed
by a segment of top flops. A tile chain starts straight at its top scan
port, as in the RTL, so the equivalence checks find every tile input where
the RTL has it. The tile chain leaves into the top segment through a lockup
latch (``DLLx1``, open while the clock is low), because the tile's last flop
and the top's first hang on different trees. The chains are stitched by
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
ports. The table below is written by ``scripts/bus_plan/run.sh`` from the
routed top of ``runs/cluster_port_lag.rst`` (``build/npu_cluster/final.odb``,
built at commit ``a470c1e``), and its slacks are the worst of the four flat
sessions (func and shift at SS and FF) of ``scripts/flat_timing/run.sh``
on both routed netlists with the parasitics that sign-off extracted. Every
stage meets setup and hold in all four. Repeaters count every buffer and inverter between
the two stations, including the inverter after each flop's QN and the hold
buffers, and wire lengths count whole nets, so a trunk shared by the hops
to several mouth stations counts in each. No stage has wire below M7 over a
tile, since the tile's abstract now blocks M1 to M6 up to its edges.

.. list-table:: Long-bus stages of npu_cluster (final.odb of 2026-12-23 01:10 UTC, flat timing with parasitics spef, propagated clocks)
   :header-rows: 1

   * - Bus
     - Stage
     - From
     - To
     - Bits
     - Repeaters per bit
     - Repeaters
     - Wire by layer (um)
     - M7 over tiles (um, nets, share)
     - Feedthroughs
     - Setup (ps)
     - Hold (ps)
   * - link
     - ``link_to_west_bay``
     - lnk_* ports
     - u_ingress u_store
     - 272
     - 2-12
     - 2817
     - M2 1,505, M3 5,865, M4 437, M5 1,628, M6 812, M7 64
     - 0 (0, 0.0%)
     - 0
     - 124.1
     - 8.1
   * - activation
     - ``bus_to_mouth0``
     - u_ingress
     - u_mouth0
     - 263
     - 1-7
     - 804
     - M2 8,894, M3 14,013, M4 17,998, M5 8,316, M6 21,695, M7 846
     - 0 (0, 0.0%)
     - 0
     - 457.7
     - 8.5
   * - activation
     - ``bus_to_mouth1``
     - u_ingress
     - u_mouth1
     - 263
     - 2-8
     - 1233
     - M2 13,366, M3 20,040, M4 34,986, M5 10,504, M6 30,746, M7 890
     - 0 (0, 0.0%)
     - 0
     - 351.5
     - 5.3
   * - activation
     - ``bus_to_mouth2``
     - u_ingress
     - u_mouth2
     - 263
     - 3-11
     - 1720
     - M2 17,690, M3 27,559, M4 52,628, M5 13,006, M6 41,339, M7 974
     - 0 (0, 0.0%)
     - 0
     - 163.3
     - 13.7
   * - activation
     - ``bus_to_mouth3``
     - u_ingress
     - u_mouth3
     - 263
     - 3-12
     - 1860
     - M2 19,997, M3 29,899, M4 59,305, M5 13,636, M6 44,464, M7 961
     - 0 (0, 0.0%)
     - 0
     - 133.0
     - 81.3
   * - activation
     - ``mouth0_to_tile0``
     - u_mouth0
     - u_tile0 pins
     - 263
     - 1-1
     - 263
     - M2 755, M3 1,203, M4 1,332, M5 832, M6 220, M7 1
     - 0 (0, 0.0%)
     - 0
     - 459.0
     - 56.6
   * - activation
     - ``mouth1_to_tile1``
     - u_mouth1
     - u_tile1 pins
     - 263
     - 1-1
     - 263
     - M2 697, M3 1,487, M4 699, M5 1,167, M6 6, M7 6
     - 0 (0, 0.0%)
     - 0
     - 470.9
     - 44.5
   * - activation
     - ``mouth2_to_tile2``
     - u_mouth2
     - u_tile2 pins
     - 263
     - 1-3
     - 271
     - M2 1,856, M3 3,042, M4 2,764, M5 1,929, M6 44, M7 0
     - 0 (0, 0.0%)
     - 0
     - 408.5
     - 51.9
   * - activation
     - ``mouth3_to_tile3``
     - u_mouth3
     - u_tile3 pins
     - 263
     - 1-5
     - 380
     - M2 2,558, M3 3,341, M4 7,713, M5 1,681, M6 3,708, M7 19
     - 0 (0, 0.0%)
     - 0
     - 312.5
     - 38.6
   * - weight
     - ``bus_to_mouth0``
     - u_store
     - u_mouth0
     - 265
     - 1-10
     - 831
     - M2 7,063, M3 14,291, M4 13,816, M5 7,508, M6 8,559, M7 2,503
     - 0 (0, 0.0%)
     - 0
     - 457.7
     - 8.5
   * - weight
     - ``bus_to_mouth1``
     - u_store
     - u_mouth1
     - 265
     - 2-10
     - 1242
     - M2 11,211, M3 21,594, M4 30,927, M5 10,516, M6 18,607, M7 2,650
     - 0 (0, 0.0%)
     - 0
     - 351.5
     - 5.3
   * - weight
     - ``bus_to_mouth2``
     - u_store
     - u_mouth2
     - 265
     - 3-14
     - 1814
     - M2 17,444, M3 29,816, M4 49,644, M5 13,717, M6 31,594, M7 2,724
     - 0 (0, 0.0%)
     - 0
     - 163.3
     - 13.7
   * - weight
     - ``bus_to_mouth3``
     - u_store
     - u_mouth3
     - 265
     - 4-15
     - 2048
     - M2 19,684, M3 32,934, M4 60,119, M5 15,372, M6 39,568, M7 2,738
     - 0 (0, 0.0%)
     - 0
     - 133.0
     - 81.3
   * - weight
     - ``mouth0_to_tile0``
     - u_mouth0
     - u_tile0 pins
     - 265
     - 1-1
     - 265
     - M2 518, M3 1,132, M4 815, M5 895, M6 55, M7 1
     - 0 (0, 0.0%)
     - 0
     - 459.0
     - 56.6
   * - weight
     - ``mouth1_to_tile1``
     - u_mouth1
     - u_tile1 pins
     - 265
     - 1-1
     - 265
     - M2 550, M3 1,570, M4 374, M5 1,045, M6 0
     - 0 (0, 0.0%)
     - 0
     - 470.9
     - 44.5
   * - weight
     - ``mouth2_to_tile2``
     - u_mouth2
     - u_tile2 pins
     - 265
     - 1-3
     - 269
     - M2 1,558, M3 3,006, M4 1,700, M5 2,052, M6 33
     - 0 (0, 0.0%)
     - 0
     - 408.5
     - 51.9
   * - weight
     - ``mouth3_to_tile3``
     - u_mouth3
     - u_tile3 pins
     - 265
     - 1-4
     - 290
     - M2 1,060, M3 2,091, M4 1,757, M5 704, M6 62
     - 0 (0, 0.0%)
     - 0
     - 312.5
     - 38.6
   * - control
     - ``bus_to_mouth0``
     - u_control
     - u_mouth0
     - 32
     - 3-9
     - 152
     - M2 1,007, M3 1,828, M4 2,029, M5 256, M6 345, M7 33
     - 0 (0, 0.0%)
     - 0
     - 457.7
     - 8.5
   * - control
     - ``bus_to_mouth1``
     - u_control
     - u_mouth1
     - 32
     - 3-8
     - 131
     - M2 640, M3 1,218, M4 1,739, M5 184, M6 134, M7 33
     - 0 (0, 0.0%)
     - 0
     - 351.5
     - 5.3
   * - control
     - ``bus_to_mouth2``
     - u_control
     - u_mouth2
     - 32
     - 3-10
     - 179
     - M2 826, M3 1,609, M4 3,848, M5 346, M6 1,886, M7 19
     - 0 (0, 0.0%)
     - 0
     - 163.3
     - 13.7
   * - control
     - ``bus_to_mouth3``
     - u_control
     - u_mouth3
     - 32
     - 4-11
     - 201
     - M2 985, M3 1,901, M4 4,806, M5 541, M6 2,887, M7 29
     - 0 (0, 0.0%)
     - 0
     - 133.0
     - 81.3
   * - control
     - ``mouth0_to_tile0``
     - u_mouth0
     - u_tile0 pins
     - 32
     - 1-1
     - 32
     - M2 143, M3 293, M4 1,170, M5 341, M6 608
     - 0 (0, 0.0%)
     - 0
     - 459.0
     - 56.6
   * - control
     - ``mouth1_to_tile1``
     - u_mouth1
     - u_tile1 pins
     - 32
     - 1-1
     - 32
     - M2 46, M3 165, M4 39, M5 116
     - 0 (0, 0.0%)
     - 0
     - 470.9
     - 44.5
   * - control
     - ``mouth2_to_tile2``
     - u_mouth2
     - u_tile2 pins
     - 32
     - 1-1
     - 32
     - M2 113, M3 211, M4 202, M5 243
     - 0 (0, 0.0%)
     - 0
     - 408.5
     - 51.9
   * - control
     - ``mouth3_to_tile3``
     - u_mouth3
     - u_tile3 pins
     - 32
     - 1-1
     - 32
     - M2 65, M3 257, M4 123, M5 94, M6 54
     - 0 (0, 0.0%)
     - 0
     - 312.5
     - 38.6
   * - status
     - ``tile0_to_mouth0``
     - u_tile0 pins
     - u_mouth0
     - 3
     - 0-1
     - 1
     - M2 3, M3 29, M4 76, M5 42
     - 0 (0, 0.0%)
     - 0
     - 635.7
     - 3.5
   * - status
     - ``tile1_to_mouth1``
     - u_tile1 pins
     - u_mouth1
     - 3
     - 0-0
     - 0
     - M2 1, M3 17, M4 1, M5 20, M7 0
     - 0 (0, 0.0%)
     - 0
     - 493.2
     - 3.1
   * - status
     - ``tile2_to_mouth2``
     - u_tile2 pins
     - u_mouth2
     - 3
     - 0-3
     - 4
     - M2 7, M3 44, M4 79, M5 24
     - 0 (0, 0.0%)
     - 0
     - 501.3
     - 10.8
   * - status
     - ``tile3_to_mouth3``
     - u_tile3 pins
     - u_mouth3
     - 3
     - 0-1
     - 2
     - M2 3, M3 36, M4 1, M5 10
     - 0 (0, 0.0%)
     - 0
     - 651.8
     - 5.2
   * - status
     - ``mouth0_to_strip``
     - u_mouth0
     - u_broadcast u_control
     - 3
     - 1-2
     - 4
     - M2 7, M3 41, M4 86
     - 0 (0, 0.0%)
     - 0
     - 394.5
     - 20.6
   * - status
     - ``mouth1_to_strip``
     - u_mouth1
     - u_broadcast u_control
     - 3
     - 1-1
     - 3
     - M2 7, M3 4, M4 16, M5 0
     - 0 (0, 0.0%)
     - 0
     - 460.2
     - 18.3
   * - status
     - ``mouth2_to_strip``
     - u_mouth2
     - u_broadcast u_control
     - 3
     - 1-3
     - 7
     - M2 23, M3 56, M4 133, M5 0
     - 0 (0, 0.0%)
     - 0
     - 567.9
     - 18.7
   * - status
     - ``mouth3_to_strip``
     - u_mouth3
     - u_broadcast u_control
     - 3
     - 1-5
     - 9
     - M2 71, M3 106, M4 195, M5 20, M6 106
     - 0 (0, 0.0%)
     - 0
     - 485.7
     - 27.3
   * - result
     - ``tile0_to_mouth0``
     - u_tile0 pins
     - u_mouth0
     - 65
     - 0-1
     - 25
     - M2 154, M3 249, M4 1,517, M5 184, M6 222
     - 0 (0, 0.0%)
     - 0
     - 635.7
     - 3.5
   * - result
     - ``tile1_to_mouth1``
     - u_tile1 pins
     - u_mouth1
     - 65
     - 0-3
     - 130
     - M2 1,558, M3 781, M4 349, M5 274, M6 98
     - 0 (0, 0.0%)
     - 0
     - 493.2
     - 3.1
   * - result
     - ``tile2_to_mouth2``
     - u_tile2 pins
     - u_mouth2
     - 65
     - 0-2
     - 65
     - M2 1,691, M3 1,630, M4 5,939, M5 1,647, M6 3,247
     - 0 (0, 0.0%)
     - 0
     - 501.3
     - 10.8
   * - result
     - ``tile3_to_mouth3``
     - u_tile3 pins
     - u_mouth3
     - 65
     - 0-1
     - 5
     - M2 12, M3 189, M4 1,512, M5 1,502, M6 190, M7 29
     - 0 (0, 0.0%)
     - 0
     - 651.8
     - 5.2
   * - result
     - ``mouth0_to_strip``
     - u_mouth0
     - u_egress
     - 65
     - 4-6
     - 273
     - M2 1,165, M3 1,099, M4 9,107, M5 1,186, M6 15,644, M7 20
     - 0 (0, 0.0%)
     - 0
     - 394.5
     - 20.6
   * - result
     - ``mouth1_to_strip``
     - u_mouth1
     - u_egress
     - 65
     - 1-7
     - 286
     - M2 1,883, M3 2,334, M4 8,068, M5 1,443, M6 7,108, M7 1
     - 0 (0, 0.0%)
     - 0
     - 460.2
     - 18.3
   * - result
     - ``mouth2_to_strip``
     - u_mouth2
     - u_egress
     - 65
     - 3-8
     - 323
     - M2 262, M3 510, M4 184, M5 1
     - 0 (0, 0.0%)
     - 0
     - 567.9
     - 18.7
   * - result
     - ``mouth3_to_strip``
     - u_mouth3
     - u_egress
     - 65
     - 4-6
     - 294
     - M2 160, M3 194, M4 34
     - 0 (0, 0.0%)
     - 0
     - 485.7
     - 27.3
   * - result
     - ``egress_to_port``
     - u_egress
     - res_* ports
     - 260
     - 2-2
     - 520
     - M2 1,042, M3 788, M4 1,528, M5 1
     - 0 (0, 0.0%)
     - 0
     - 300.7
     - 67.7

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
   * - Cells, routed (1.1 release candidate)
     - 39,622
     - 23,230 own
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

The first estimate was 25,000 cells a tile before hold repair and 14,000
at the top, 114,000 in all. Routed, the cluster has about 181,700
cells with taps and 36 macros. The routed cells by origin, from
``scripts/cell_breakdown/cell_breakdown.tcl`` on the final databases of
the 1.1 release candidate (``runs/release_1.1_candidate.rst``; its tile
is the second 1.1 build's, ``runs/hold_recovery_rebuild.rst``).

.. list-table::
   :header-rows: 1

   * - Origin
     - Tile
     - Top
   * - Synthesis (cells that synthesis mapped, 37,312 at the tile and
       10,035 at the top before placement)
     - 34,287
     - 9,708
   * - Scan (port buffers, lockup latches)
     - 8
     - 32
   * - Clock tree (buffers, taps, delay stages, clock gate copies)
     - 392
     - 1,024
   * - Hold buffers and delay cells
     - 669
     - 1,764
   * - Repair buffers (placement, global route, ports)
     - 2,160
     - 5,024
   * - Tap cells
     - 2,106
     - 5,678
   * - In all
     - 39,622
     - 23,230

The scan flops replace the synthesized flops one for one, so scan adds
area and not cells. The tile's sign-off limit of 50,000 cells and the
top's of 28,000 are twice the first estimate.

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
