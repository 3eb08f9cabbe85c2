Testbench
=========

``tb/npu_cluster_tb.sv`` is the self-checking testbench of ``npu_cluster``.
It was written from the interface specification and the tile plan, without
reference to the RTL. The bench plays the DMA on the west link and the
AXI4-Lite master, and it compares every result beat of every tile with the
reference model's vectors in ``tests/cases/<case>/``. The design is
instantiated once as ``dut``, with no parameter overrides and no
hierarchical references, so the same bench runs on the RTL and on the
netlists.

Running it
----------

The bench is built with Verilator from the project root:

.. code-block:: sh

   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
       --Mdir build/bench/obj --top-module npu_cluster_tb -o npu_cluster_tb \
       rtl/npu_pkg.sv $(ls rtl/*.sv | grep -v npu_pkg.sv) macros/*.v tb/*.sv
   build/bench/obj/npu_cluster_tb +test=workload +period_ns=0.9434

A run passes when its last line is ``BENCH PASS``. Every failed check prints
a line starting with ``BENCH FAIL`` with the cycle and what was seen, and
the run stops after twenty of them. The plusargs are:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=<run>``
     - The run, from the table below
   * - ``+period_ns=<ns>``
     - Clock period (0.9434 in ``func``)
   * - ``+axi_phase=<0|1>``
     - Level of ``axi_clk_en`` in the first cycle, so a run can put the AXI
       edges on the other core cycle
   * - ``+case_root=<dir>``
     - Folder that holds the case folders, ``tests/cases`` by default

To see the bench fail on bad data, copy ``tests/cases`` into ``build/``,
change one bit of an expect file and point ``+case_root`` at the copy.

How the bench drives the design
-------------------------------

Every input is driven on the falling edge of ``clk`` and every output is
sampled there, before the new inputs are applied. A watchdog ends a run
after 30,000 cycles, or after 4,000 cycles without a result beat, a credit
or an AXI transfer other than a status poll.

The link sender keeps a credit count that it zeroes while ``lnk_up`` is low
and sends only while the count is above zero. It sends the rows of round
``q`` for tile ``k`` (input rows ``8q+2k-1`` to ``8q+2k+2``) in ascending
order, sends rows -1 and ``H`` as zero rows, and names both tiles of a halo
row in ``lnk_dest``. The two rows that tile 3 of round ``q`` and tile 0 of
round ``q+1`` share are sent once to each. The words of every row go out
once each in a shuffled order, with the last one flagged. Rows of a tile's
round ``q+2`` wait until ``ROWS_RELEASED_k`` shows round ``q`` released.
Weights go into the store halves in half order, starting from half 0, with
``HALF_CHANNELS`` records per half or fewer at the end of a round, and the
last word of a fill is a closing beat. A half is refilled only after the
closing beat of its previous fill has been credited and a later ``STATUS``
read shows its ``HALF_FULL`` flag clear. Row beats and weight beats share
the link and alternate when both are waiting.

The AXI master runs on the qualified edges. ``axi_clk_en`` is high in every
second cycle. In the cycles that end on an unqualified edge, every AXI input
(valids, readies, addresses, data and strobes) carries random values, and so
do addresses and data whenever their valid is low. ``bready`` and ``rready``
are random in qualified cycles too. While a layer runs, a poller reads
``STATUS`` and ``ROWS_RELEASED_0`` to ``_3`` in turn for the senders' flow
control.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Case
     - The case fits the lane count of ``npu_pkg``: ``WIDTH`` is a multiple
       of 4 and of ``G``, a row has at most 32 words, and every file holds
       the number of words that ``layer.hex`` gives
   * - Results
     - Every beat of tile ``k`` equals the next word of ``expect_k.hex``, and
       the counts match at the end. A beat after the last one fails
   * - Idle slots
     - ``res_data`` is zero in every slot whose ``res_valid`` bit is low
   * - Credits
     - The sender never holds more than ``LINK_CREDITS`` credits and its
       count never goes negative. ``lnk_credit`` is high in the eight cycles
       from the one where ``lnk_up`` rises, no credit comes back for a beat
       that was not sent, and none comes back earlier than two edges after
       the beat was captured
   * - Link up
     - After every release of the core reset ``lnk_up`` is low after edges 1
       to 5 and high after edge 6, edge 1 being the first that samples
       ``rst_n`` high. It falls only in a core reset, and within three edges
       of it, and ``lnk_credit`` is low while ``lnk_up`` is low
   * - AXI timing
     - Every AXI output changes only on a qualified edge. ``awready`` and
       ``wready`` are equal, address and data are accepted together, and
       ``awready`` is not high in the AXI cycle after an accepted write
   * - AXI responses
     - ``bvalid`` or ``rvalid`` is high by the second qualified edge after
       its request was accepted, holds until its ready, and never appears
       without a request. ``rdata`` holds while it waits. Both responses are
       OKAY. No write is accepted while ``bvalid`` is high
   * - Busy
     - ``BUSY`` is high in every ``STATUS`` read made from four cycles after
       the accepted ``START`` while a tile has three or more beats to send,
       and ``TILE_BUSY[k]`` likewise from sixteen cycles on. Both fall
       within 200 cycles of the last result beat
   * - Counters
     - At the end of a run's last layer every ``ROWS_RELEASED_k`` equals
       the rounds started since the core reset, and ``CHANNELS_SENT`` is
       ``ROUNDS*OCHAN`` unless an AXI reset came between
   * - Resets
     - ``res_valid`` is low from four edges into a core reset, and AXI ready
       and valid outputs are low from six edges into an AXI reset

The reset margins allow for the synchronizer and its two plain flops (three
edges), and for the AXI logic, which can only act on a qualified edge.
``TILE_BUSY`` comes back from the tiles through their port registers, so
it is given more time after ``START`` than ``BUSY``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Stimulus
     - Hazard covered
   * - ``workload``
     - workload
     - All rows and weights preloaded, then ``START``. Prints
       ``FIGURE tile_pairs_per_kcycle`` (the slowest tile's offered pairs
       per 1000 cycles from the accepted ``START`` to its last beat),
       ``FIGURE lanes`` and ``FIGURE cycles``, and the layer's window for
       the power analysis as ``FIGURE layer_start_ns`` and
       ``FIGURE layer_end_ns``
     - Sustained pair rate, lane FIFO steals and accumulator tags under
       55% zeros, power activity
   * - ``boundary``
     - boundary
     - Both rounds preloaded (all eight row slots), then ``START``, with
       ``+axi_phase=1``
     - Zero masks across pixel and channel-block edges, padding rows and
       columns, a half that closes early at the end of a round
   * - ``trickle``
     - boundary
     - ``START`` first, then a sender that sends in one cycle out of ten
       on average
     - Tiles that wait for rows and records inside a round, and bank writes
       at every phase of the window reads
   * - ``dense_tile``
     - dense_tile
     - Preloaded, then ``START``
     - One tile far slower than the others, whose staging buffer must not
       be freed before its requantizer has taken the channel
   * - ``stream``
     - stream
     - ``START`` first, then rows and weights at full rate during compute
     - Back-to-back row beats and halo rows during compute, rows of round
       ``q+1`` while round ``q`` runs, row release flow control, store
       halves refilled during the layer, the tag hold
   * - ``row_wait``
     - stream
     - Round 0 preloaded, then ``START``. Tile 0 gets the first three rows
       of each later round early, and every other row of round ``q`` waits
       until ``ROWS_RELEASED`` of its tiles shows round ``q-1`` released
     - Tiles that end a round holding fewer than four complete rows of the
       next one, and must not start it
   * - ``layers``
     - workload, then small five times
     - Two layers with no reset between them. The second layer's rows and
       weights are sent while the first one computes, and its ``START``
       follows the first ``STATUS`` read that shows ``BUSY`` low, with
       ``+axi_phase=1``. In each of the four layers after that, the last word
       of row 2 is held back until ``START`` and is captured one to four
       edges after the edge that accepts the ``START`` write
     - Row slots, store halves and staging buffers that start on odd
       parities, and counts that run on across layers. A round whose fourth
       row (tile 0's row 2) completes on the edge on which the tile takes
       ``START``, after an earlier layer has ended
   * - ``core_reset``
     - small, workload
     - ``rst_n`` alone, asserted while results flow, beats are in flight and
       the sender holds credits. Stray beats with random kinds and all
       ``lnk_dest`` bits set are driven while ``lnk_up`` is low, up to the
       edge where it rises. ``START`` is written during the reset. The
       layer is then rerun from the start, with ``+axi_phase=1``. After
       that the workload layer is started twice and ``rst_n`` asserted 80
       and 155 cycles after ``START``, each time followed by a whole layer
       of the small case
     - ``lnk_up`` within three edges, ``res_valid`` low, ``STATUS`` showing
       ``CORE_RESET`` and no ``BUSY`` or ``HALF_FULL``, registers kept,
       ``START`` ignored, eight credits back, a beat in the first cycle after
       ``lnk_up`` rises, no stray beat written. Resets while the lane
       pipelines hold pairs of one pixel tag and then of the other, with no
       state left behind
   * - ``axi_reset``
     - stream
     - ``axi_rst_n`` alone in mid-layer, while a write response and a read
       response wait for their readies. A write and a read are presented in
       the first qualified cycle after the release
     - Outputs low during the reset, registers zero after it, both first
       transfers accepted, and the layer finishing with exact results
   * - ``axi_regs``
     - small
     - Register traffic, then one layer, with ``+axi_phase=1``
     - Reset values, write and read back, every strobe pattern, unmapped
       addresses (aliases above 0x800 included) and read-only registers,
       a write and a read of one register presented in one AXI cycle,
       address before data and data before address, a write held back by a
       waiting ``bvalid``, ``START`` ignored with each shape register zero,
       with no strobes and while ``BUSY``
   * - ``wide``
     - wide
     - Preloaded, then ``START``
     - Rows of 120 columns and 30 words, pooled rows of 60 results through
       the pooling row buffer, rows of eight beats
   * - ``tall``
     - tall
     - ``START`` first, then rows and weights at full rate
     - Seventeen rounds of one channel: round counts past 16, row slots and
       store halves reused many times, rows that end in a full beat

The twelve runs take about 3 seconds of simulation on the RTL together.
The sign-off goal asks the workload run for 1687.5 offered pairs per 1000
cycles and lane, which is 20,250 at 12 lanes. On the RTL the slowest tile
(tile 1, 7715 cycles from ``START`` to its last beat) gives 23,293.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the following
reading:

* ``bvalid`` and ``rvalid`` may rise on the qualified edge that accepts the
  request or on the next one.
* When a write and a read of one register are accepted on different edges,
  the read returns the value in order of acceptance. The bench counts how
  often both were accepted on one edge and prints it.
* A core reset aborts the layer, so ``BUSY`` must be low during the reset
  and after it.
* An AXI reset clears the writable registers. ``ROWS_RELEASED_k`` counts
  since the core reset and is kept. ``CHANNELS_SENT`` is not checked after
  an AXI reset.
* Unlisted register bits read as zero.
* The rows shared by tile 3 of one round and tile 0 of the next are not
  halo rows of one round, so they are sent twice.

What is not covered
-------------------

The bench has no way to make a link write and a broadcast read meet on one
store macro pair, because a sender that keeps the half rules never writes
a half that is being read. Scan (``scan_en``, ``test_mode``, ``scan_out``)
is held low and left to the scan shift simulation. ``scan_out`` is not
checked, because the netlist drives it from the chains. Neither the 16-bit
wrap of ``ROWS_RELEASED_k`` nor ``OCHAN`` above 20 or ``ROUNDS`` above 17 is
reached, since the runs use only the seven cases of the reference model.
The latencies from the west pins to a bank and from a tile to the east pins
are not visible at the ports.

At 12 lanes the tag hold is reached (``stream``, ``row_wait`` and
``axi_reset``), but no run can show that it is needed. A pixel group that
follows an empty one cannot push its pairs before the sums of the group two
back have been taken, with or without the hold (see the reference model).

Faults that no run can catch
----------------------------

The mutant runs leave some faults alive because they make no difference at
any port, whatever the stimulus. The mutant check cannot prove this itself
when the argument runs through a macro (a staging regfile), through the
tiles as a whole, or through the range of the data.

An operand register of a lane whose clock-gate enable is stuck high also
loads in cycles in which the lane takes no pair. Its valid bit is a
separate register, and the multiplier pipeline and the adder tree use the
operand only with that valid, so the extra value is never summed. The late
window columns behave the same way, since a step reads them only after
their own capture has marked them ready.

A staging regfile whose read enable is stuck high reads in every cycle. The
window takes the weight words only on the edge after a requested read, when
the data are those of that read, and the one regfile that a step does not
read is never selected by the step's rotation.

A staging regfile whose write clock is inverted writes at the falling edge
in the middle of the cycle that presents the write, half a cycle early. A
read sees the difference only if it reads the same word on the rising edge
that ends that cycle. A buffer is written only while its ready flag is
clear and read only while it is set (both are assertions in
``npu_staging``). The flag is set on the edge that writes the last word,
and the first read of the buffer comes two edges later, so no read meets a
write.

The requantizer's carry into bit 43 of its product (``product_carry_q[43]``
in the final carry-save addition) is never set by a sum that a pixel can
reach. A sum has at most ``9*8*CB`` products of int8 values, so its
magnitude stays below ``2**25`` even with ``CBLOCKS`` at 15. For every sum
in that range and every 16-bit scale, the stage-1 reduction gives no carry
into bit 43. Yosys's ``sat`` proves this on the RTL, with the registers
free in its single step. ``reduced[92]`` is bit 43 of the carry half, and
the two settings of ``sum_q[31:25]`` cover the sums from ``-2**25`` to
``2**25-1``::

   yosys -p "read_verilog -lib macros/icg_model.v; \
       read_slang rtl/npu_pkg.sv rtl/npu_clock_gate.sv rtl/npu_requant.sv; \
       prep -top npu_requant; memory; \
       sat -seq 1 -ignore_unknown_cells -prove reduced[92] 0 -set sum_q[31:25] 0; \
       sat -seq 1 -ignore_unknown_cells -prove reduced[92] 0 -set sum_q[31:25] 7'b1111111"

Both proofs pass. Without the bound on ``sum_q`` the same proof fails, with
a sum of about ``-1.48e9`` as its counterexample.

All four tiles take ``cfg_start`` through identical mouth registers and
raise ``sts_busy`` on the same edge, and a new ``START`` is taken only
after all four have dropped it. A start flag of one tile in the top's busy
logic that is set too early therefore changes nothing, because ``BUSY``
waits for all four flags and the other three are set on the same edge as
the fourth would have been.

The reset values of a tile's layer settings are replaced by every
``START`` one edge before the tile's ``init``, and the fetch and the drain
use them only from ``init`` on.

The fourth column of the first window read lies inside the image for every
``WIDTH`` that is a multiple of 12, so its valid bit is always set. A
register that is loaded again with the value it holds (a window buffer's
tag and flags on its second read, the weight rotation of a waiting read)
changes nothing either.
