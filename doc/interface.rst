Interface specification
=======================

The cluster ``npu_cluster`` takes activations and weights from the west on a
credit-based 256-bit link, computes 3x3 int8 convolutions in four identical
tiles (``npu_tile``, instances ``u_tile0`` in the west to ``u_tile3`` in the
east) and returns int8 results on a 256-bit bus at the east edge. Software
configures a layer through an AXI4-Lite slave. Everything below is what is
seen at the ports and in the registers. The names of internal units appear
only where a rule needs them.

The tile count is fixed at four. The lane count is ``LANES`` in package
``npu_pkg`` (12), in ``G = LANES/4`` groups of four lanes (3 groups).
Values below hold for any of 12, 16 or 20 lanes unless a lane count is
named.

Conventions
-----------

Every port is synchronous to the rising edge of ``clk``. Edges are counted
from the edge that first samples an input: a value driven during the cycle
before edge 1 is captured at edge 1. Multi-byte fields are little-endian:
byte ``i`` of a word is bits ``8i+7:8i``. Activations and weights are signed
int8 (two's complement). A "beat" is one cycle in which a ``valid`` is high.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.06 GHz (0.9434 ns) in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asserted asynchronously
   * - ``axi_rst_n``
     - in
     - 1
     - north
     - AXI4-Lite interface reset, active low, asserted asynchronously
   * - ``axi_clk_en``
     - in
     - 1
     - north
     - High in each ``clk`` cycle that ends on an AXI clock rising edge
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - north
     - Write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - north
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - north
     - Write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - north
     - Read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - north
     - Read data channel
   * - ``lnk_valid``
     - in
     - 1
     - west
     - Link beat present
   * - ``lnk_kind[1:0]``
     - in
     - 2
     - west
     - Beat kind, see `Link beats`_
   * - ``lnk_dest[3:0]``
     - in
     - 4
     - west
     - Activation beats: bit ``k`` writes tile ``k``. Ignored for weights
   * - ``lnk_addr[8:0]``
     - in
     - 9
     - west
     - Activation beats: word offset in the row (bits 4:0, bits 8:5 are ignored). Weight beats: store word
   * - ``lnk_data[255:0]``
     - in
     - 256
     - west
     - Beat payload
   * - ``lnk_credit``
     - out
     - 1
     - west
     - One credit returned in each cycle that it is high
   * - ``lnk_up``
     - out
     - 1
     - west
     - High while the link accepts beats
   * - ``res_valid[3:0]``
     - out
     - 4
     - east
     - Bit ``k``: slot ``k`` carries a result beat of tile ``k``
   * - ``res_data[255:0]``
     - out
     - 256
     - east
     - Slot ``k`` is bits ``64k+63:64k``. Zero in a slot whose valid is low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - Scan shift enable, test mode (clock gates open, reset synchronizers bypassed)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16, 16
     - north
     - Scan chains. ``scan_out`` is driven low in the RTL and stitched on the netlist

In ``func`` mode ``scan_en`` and ``test_mode`` are low.

Link beats
----------

.. list-table::
   :header-rows: 1

   * - ``lnk_kind``
     - Beat
     - Payload
   * - ``2'b00``
     - Activation word
     - Four adjacent columns ``4m`` to ``4m+3`` of one 8-channel block of one
       input row. Bits ``64j+63:64j`` are column ``4m+j``, byte ``i`` of
       those is channel ``8b+i``
   * - ``2'b01``
     - Activation word, last of its row
     - As ``2'b00``, and the row is complete in every tile that ``lnk_dest`` names
   * - ``2'b10``
     - Weight store word
     - Written to store word ``lnk_addr``
   * - ``2'b11``
     - Weight store word, closing a store half
     - As ``2'b10``, and store half ``lnk_addr[8]`` becomes full

The word offset of an activation word is ``m*CB + b`` for column quad ``m``
and channel block ``b`` (``CB`` blocks of eight channels). A row has
``ROW_WORDS = (WIDTH/4)*CB`` words, at most 32. The sender writes each word of
a row exactly once, in any order, and flags the last one it sends. An
activation beat with ``lnk_dest`` 0 writes no tile and returns its credit.

Credits
~~~~~~~

The sender keeps a credit count, zeroed while ``lnk_up`` is low, and may put a
beat on the link only while the count is above zero. Each beat costs one
credit and each cycle with ``lnk_credit`` high returns one. The link has
``LINK_CREDITS = 8`` credits.

``lnk_up`` rises on edge 6 of the release of the core reset, where edge 1 is
the first rising edge of ``clk`` that samples ``rst_n`` high, so it is low
after edges 1 to 5 and high after edge 6. The count follows from the reset
path. The synchronizer and its two plain flops pass the release on at edge 4,
so the logic of the top runs from edge 5. At edge 5 the reset register in
each mouth station releases its tile, which runs from edge 6, and the link
ingress registers that the tiles are released. ``lnk_up`` follows from that
register at edge 6, the first edge on which every tile runs. The rule holds
in ``func`` mode when ``rst_n`` rises clear of the synchronizer's recovery
and removal window. A release inside that window may be taken one edge
later, and in ``test_mode``, with the synchronizers bypassed, ``lnk_up``
rises on edge 2.

From the edge on which ``lnk_up`` rises the top drives ``lnk_credit`` high for
eight consecutive cycles. Every accepted beat then has its credit returned
after it has been written (bank or store), at most one credit a cycle, in the
order of the beats. A credit is returned on the third edge after its beat is
sampled, or later only while earlier credits are still owed. A beat is
accepted at the earliest at edge 7, in the cycle right after ``lnk_up`` rises,
since the first credit is seen at edge 6.

A beat that arrives while ``lnk_up`` is low is dropped and returns no credit.
``lnk_up`` falls within three edges of ``rst_n`` asserting, and a beat
sampled between the assertion and the fall of ``lnk_up`` may be dropped too.

Activations are never held in the top. An activation beat captured by the
ingress register at edge 1 is written into its banks at edge 4 in every tile.
The credit of a beat is never returned before the edge that writes the beat.

Weight store
~~~~~~~~~~~~

The store has 512 words of 256 bits in two halves: words 0 to 255 (half 0) and
256 to 511 (half 1). A half is filled by the sender and then read out by the
broadcast. Its full flag is set by a ``2'b11`` beat into it and cleared when
the broadcast has read its last record, and both flags are visible in
``STATUS``. The flag reads as set from the second edge after its closing beat
is sampled, before that beat's credit is returned. The sender writes a half
only while its flag is clear. A link write to a macro pair in the same cycle
as a broadcast read of that pair wins the cycle, and the read is repeated one
cycle later.

A half holds channel records from word 0 of the half onwards. A record is one
parameter word followed by ``NB = ceil(9*CB/4)`` filter words.
``HALF_CHANNELS`` is 1 to 255, and ``min(HALF_CHANNELS, OCHAN) * (1 + NB)``
must not exceed 256.

Parameter word: bits 15:0 ``scale`` (unsigned), bits 21:16 ``shift``
(0 to 47), other bits zero.

Filter word ``i`` (``0 <= i < NB``) holds steps ``4i`` to ``4i+3``: bits
``64j+63:64j`` are step ``s = 4i+j``, byte ``c`` of those is the weight of
input channel ``8b+c``. Step ``s`` is ``((kr*CB + b)*3 + kc)`` for kernel row
``kr``, kernel column ``kc`` and channel block ``b``. Steps past ``9*CB - 1``
are zero.

The broadcast reads the records of a half in order. A half ends after
``HALF_CHANNELS`` records or at the end of a round (after output channel
``OCHAN - 1``), whichever comes first. The next record is then read from word
0 of the other half. At ``START`` the broadcast begins at half 0, and it reads
``ROUNDS * OCHAN`` records in all.

Layer and dataflow
------------------

A layer is a 3x3 convolution, stride one, with one pixel of zero padding on
every side, followed by requantization and optional 2x2 max pooling.

* The input is ``H`` rows of ``WIDTH`` columns of ``8*CB`` channels.
  ``WIDTH`` is a multiple of 4 and of ``G``, and ``(WIDTH/4)*CB <= 32``. ``CB``
  is 1 to 8. ``H = 8*ROUNDS``.
* The output is ``H`` rows of ``WIDTH`` columns of ``OCHAN`` channels
  (1 to 256), or ``H/2`` by ``WIDTH/2`` with pooling.

The tiles split the image by pairs of output rows. In round ``q`` tile ``k``
computes output rows ``2p`` and ``2p+1`` for ``p = 4q+k``, from input rows
``2p-1`` to ``2p+2`` (its four rows of the round). The sender supplies input
rows ``-1`` and ``H`` as zero rows. Rows ``2p+1`` and ``2p+2`` of tiles 0 to 2
are halo rows, also needed by tile ``k+1`` in the same round, and are sent
once with both tiles named in ``lnk_dest``. Rows ``2p+1`` and ``2p+2`` of tile
3 are the first two rows of tile 0 in round ``q+1``. They may be sent once to
both tiles when the release rule below allows it for both, or separately.
Each tile receives its rows in ascending order.

Tile row storage
~~~~~~~~~~~~~~~~

Each tile keeps eight row slots of 32 words in its four banks (bank ``j``
holds column ``4m+j``). Its ``n``-th row since core reset goes to slot
``n mod 8``, at bank address ``32*(n mod 8) + offset``. A tile starts a round
when it holds four complete rows that no earlier round used, so a round uses
slots 0 to 3 or 4 to 7 in turn. When it has finished the round's last read,
the tile releases its four slots and ``ROWS_RELEASED_k`` counts up. The
sender sends tile ``k`` the rows of its round ``q+2`` only after
``ROWS_RELEASED_k`` has counted round ``q``. Rows may be sent before
``START``. Row and round counts are cleared only by the core reset.

Computation in a tile
~~~~~~~~~~~~~~~~~~~~~

For each output channel the tile computes its two output rows in turn, each
in groups of ``G`` adjacent output pixels, one group of lanes per pixel. A
pixel takes ``9*CB`` steps (the step order of the filter words). In each step
every lane is offered two activation-weight pairs: lane ``l`` of the group
for pixel ``(r, x)`` gets channels ``8b+2l`` and ``8b+2l+1`` of input pixel
``(r+kr-1, x+kc-1)`` with the matching weights. Columns ``-1`` and
``WIDTH`` read as zero.

The accumulator of a pixel is the exact int32 sum of its ``9*8*CB``
products. Zero pairs are skipped, pairs may be taken by another lane of the
group, and the order of addition is free, none of which changes the sum.

Requantization, per output channel with the parameters of its record::

    prod = acc * scale                    (signed 48-bit)
    r    = prod                           if shift == 0
    r    = (prod + 2**(shift-1)) >> shift otherwise (arithmetic shift)
    y    = min(max(r, lo), 127)           lo = 0 with RELU, else -128

With ``POOL`` set, each 2x2 block of ``y`` (rows ``2p``, ``2p+1``, columns
``2x``, ``2x+1``) gives its maximum as one result.

Result bus
----------

Tile ``k`` sends its results in slot ``k``. In each round, for output channel
0 to ``OCHAN-1`` in order, it sends one row of ``WIDTH/2`` pooled results, or
without pooling row ``2p`` and then row ``2p+1`` of ``WIDTH`` results each.
Each row is packed eight results to a beat, result ``x`` in byte ``x mod 8``
of beat ``x / 8``. The last beat of a row is sent with its unused bytes zero,
so a row of ``n`` results takes ``ceil(n/8)`` beats and a row never shares a
beat with another. The bus has no backpressure. A slot's data is zero in
cycles without a beat.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
   * - West beat sampled at edge 1 to its bank write, every tile
     - 4
   * - Tile result register to ``res_valid``/``res_data`` at the east edge, every tile
     - 2

AXI4-Lite
---------

The slave is clocked by ``clk`` and acts only on the ``clk`` edges that end a
cycle with ``axi_clk_en`` high (qualified edges). It samples its inputs and
changes its outputs only on those edges, so to the master it is an AXI4-Lite
slave on a clock of half the frequency. ``axi_clk_en`` must be high in every
second cycle. It is a single-cycle input of the core clock with input delays
of 0 (hold) and 380 ps (setup), and the ``s_axi_`` ports are timed over two
core cycles.

A write is accepted when address and data are both valid: ``awready`` and
``wready`` rise together for one AXI cycle, and ``bvalid`` rises on the
qualified edge that accepts the write and holds until ``bready``. No new write
is accepted while ``bvalid`` is high. A read is accepted with ``arready`` for
one AXI cycle and answered by ``rvalid``, which rises on the qualified edge
that accepts the read and holds until ``rready``. A read and a write may be
accepted in the same AXI cycle. A read of a register that a write changes in
that same cycle returns the old value. Byte strobes are honoured. Every
response is OKAY. Unmapped addresses read as zero and ignore writes. Address
bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CTRL``
     - W
     - 0: ``START``, reads as zero
   * - 0x04
     - ``STATUS``
     - R
     - 0: ``BUSY``, 1: ``LINK_UP``, 2: ``CORE_RESET``, 5:4: ``HALF_FULL`` (bit 4+h is half h), 11:8: ``TILE_BUSY`` (bit 8+k is high while tile k works on the layer, from ``START`` until its last result beat)
   * - 0x08
     - ``WIDTH``
     - RW
     - 7:0
   * - 0x0C
     - ``CBLOCKS``
     - RW
     - 3:0
   * - 0x10
     - ``OCHAN``
     - RW
     - 8:0
   * - 0x14
     - ``ROUNDS``
     - RW
     - 7:0
   * - 0x18
     - ``MODE``
     - RW
     - 0: ``POOL``, 1: ``RELU``
   * - 0x1C
     - ``HALF_CHANNELS``
     - RW
     - 7:0
   * - 0x20, 0x24, 0x28, 0x2C
     - ``ROWS_RELEASED_0`` to ``_3``
     - R
     - 15:0, rounds released by tile ``k`` since core reset, wrapping
   * - 0x30
     - ``CHANNELS_SENT``
     - R
     - 15:0, records broadcast since the last ``START`` or core reset

Bits outside the listed fields read as zero and ignore writes. Writable
registers reset to zero. Writing 1 to ``START`` starts a layer with the
register values of that moment, which the tiles and the broadcast latch.
``START`` is ignored while ``BUSY`` is high, while the core is in reset
(``CORE_RESET``), or when ``WIDTH``, ``CBLOCKS``, ``OCHAN`` or ``ROUNDS`` is
zero. ``BUSY`` is set on the edge after the qualified edge that takes a
``START`` write that is not ignored, so that any later ``STATUS`` read shows
it, and it falls on the second edge after the edge that drives the last result
beat. How many edges ``TILE_BUSY``, ``ROWS_RELEASED_k`` and ``CHANNELS_SENT``
take to follow their events is free. Register values outside the ranges above
give undefined results.

Resets
------

Both resets assert asynchronously. Each is synchronized in a two-stage
synchronizer and then passed through two plain flops, and all synchronous
logic of its domain is reset from the second, so that assertion and release
both reach the logic on a clock edge. The tiles take the core reset through
one more register in their mouth stations. In ``test_mode`` the reset port
drives the logic directly (the tiles still through their mouth register), so
the reset is controlled from the port during scan capture. A reset must be held low for at
least four ``clk`` cycles with the clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - The tiles (rows, staging, pipeline, results), the link ingress,
       credits and ``lnk_up``, the store's full flags and the broadcast. A
       running layer is aborted and its remaining results are never sent
     - AXI registers, the store's contents
   * - ``axi_rst_n`` alone
     - The AXI channel state and every writable register
     - A running layer, which goes on with the values latched at ``START``

No port accepts a transfer while the logic behind it is in reset. During the
core reset ``lnk_up`` is low, ``res_valid`` is low from the fourth edge after
``rst_n`` asserts and ``START`` is ignored.
During the AXI reset ``awready``, ``wready`` and ``arready`` are low and
``bvalid`` and ``rvalid`` are low. A transfer in the first cycle after a
reset ends (the first beat after ``lnk_up`` rises, the first qualified AXI
cycle after the AXI reset) is accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Bank write and crossbar read in one cycle
     - The write wins, the crossbar stalls one cycle and repeats the read
   * - Link write and broadcast read on one store macro pair
     - The write wins, the read is repeated in the next cycle
   * - Two idle lanes on one lane FIFO
     - The lower-numbered idle lane takes its second entry. The other takes
       the next eligible FIFO in its own order, or stays idle if none is left
   * - AXI write and read of one register in one AXI cycle
     - The read returns the value before the write
   * - ``START`` while ``BUSY``
     - Ignored
   * - Link beat while ``lnk_up`` is low
     - Dropped, no credit
   * - Two tiles named by one activation beat
     - Written into both at the same edge

Tile ports
----------

Every tile pin is on the north edge. Data and control inputs and all outputs
are registered inside the tile next to the pin, apart from ``clk``,
``rst_n``, ``scan_en``, ``test_mode`` and the scan pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and the core reset, synchronous, from a register near the tile
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan
   * - ``act_valid``, ``act_last``, ``act_addr[4:0]``, ``act_data[255:0]``
     - in
     - 1, 1, 5, 256
     - Activation word for this tile, ``act_last`` closing a row
   * - ``wgt_valid``, ``wgt_kind[1:0]``, ``wgt_addr[5:0]``, ``wgt_data[255:0]``
     - in
     - 1, 2, 6, 256
     - Weight broadcast, see below
   * - ``cfg_width[7:0]``, ``cfg_cblocks[3:0]``, ``cfg_ochan[8:0]``, ``cfg_rounds[7:0]``, ``cfg_pool``, ``cfg_relu``
     - in
     - 8, 4, 9, 8, 1, 1
     - Layer configuration, latched at ``cfg_start``
   * - ``cfg_start``
     - in
     - 1
     - One-cycle pulse, starts a layer
   * - ``sts_busy``
     - out
     - 1
     - High from ``cfg_start`` until the layer's last result beat has left
   * - ``sts_stage_free``
     - out
     - 1
     - One-cycle pulse: a staging buffer has been freed
   * - ``sts_row_release``
     - out
     - 1
     - One-cycle pulse: a round's four row slots have been released
   * - ``res_valid``, ``res_data[63:0]``
     - out
     - 1, 64
     - Result beat, zero data when not valid

Weight broadcast kinds: ``2'b01`` parameter word for staging buffer
``wgt_addr[5]``, ``2'b00`` filter word ``wgt_addr[4:0]`` of buffer
``wgt_addr[5]``, ``2'b10`` the last filter word of the buffer, which makes it
ready. A record is sent as its parameter word followed by its filter words in
order. Buffer ``A`` is addresses 0 to 31 of every staging regfile and ``B``
32 to 63, and filter word ``i`` writes bits ``64j+63:64j`` into regfile ``j``
at address ``32*buffer + i``.

A tile uses its buffers alternately, ``A`` for its first channel since core
reset. The top counts two free buffers per tile after core reset, takes one
for each record it sends, and gets one back for each ``sts_stage_free``
pulse. It sends a record only when every tile has a free buffer, into buffer
``A`` or ``B`` by the parity of records sent since core reset. A tile frees a
buffer when its requantizer has taken the last accumulator of the channel
that used it.

Tile boundary timing
~~~~~~~~~~~~~~~~~~~~

The tile is timed on its own against budgets at its pins, counted from the
mean clock arrival at its registers. Data and valid inputs (``act_*``,
``wgt_*``, ``cfg_*``) may change no earlier than 20 ps after that mean and
must be settled 690 ps after it (400 ps for ``act_valid``, ``wgt_valid`` and
``cfg_start``). Outputs (``sts_*``, ``res_*``) are valid 690 ps after the mean
at the latest and hold until the mean of the next edge.

The 20 ps follow from the flop that drives each input and from its clock.
Every data and valid pin is driven by a mouth station flop of the top
(SDFHx1) through the inverter on its ``QN`` and the wire. At FF its clock to
``QN`` is at least 34.5 ps into the 2.88 fF of pin and wire, or 32.7 ps with
the 5% early derate. Hold also takes the early derate on the top's clock
path to that flop, about 19 ps at FF on about 390 ps of insertion, and the
top's taps spread about their target. With these flops balanced to the mean
of the tile's registers, flat timing read the earliest change at -8.6 ps
after that mean at FF (``runs/cluster_patch_trial.rst``). The top's tree
therefore clocks the flops that launch into a tile late on purpose: 60 ps
after the mean of the tile's registers at SS, scaled with the tile's
register arrival at the other corners (about 41 ps at FF), set as
``tile_launch_lag`` in ``flow/npu_cluster/settings.tcl``. Their setup into
the tile had 375 ps to spare at SS, and their hold from the strip buses is
repaired at the top. The same flops and wires serve the scan shift mode, so
the figure holds there too. Flat timing measures this launch at every
input pin of every tile on the routed netlists and fails below 20 ps.
