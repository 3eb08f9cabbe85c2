Reference model
===============

The reference model in ``model/`` is plain Python 3.11 with numpy. It has
three parts: a bit-exact model of a layer, which gives every result beat of
every tile, a cycle model of one tile's compute core, which gives the step
rate and checks the core's sums, and the generator of the bench vectors in
``tests/cases/``. Everything runs on one core from the repository root.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time
   * - ``python3 model/npu_model.py selftest``
     - checks the model against a direct convolution, the record, image and
       beat layouts, the steal rule and the cycle model
     - 4 s
   * - ``python3 model/npu_model.py cases``
     - writes ``tests/cases/<case>/``
     - 1 s
   * - ``python3 model/npu_model.py study``
     - the throughput tables below, with fixed seeds
     - 80 s
   * - ``python3 model/npu_model.py core CASE``
     - runs the cycle model on every tile of a case and prints its step rate
     - 1 to 3 s

Layer model
-----------

The layer model takes the image, the channel records and the layer registers,
exactly as the bench gives them to the cluster. It reads the weights, scale
and shift back out of the records, so an error in the filter word layout
shows up in the results and not only in the records. The accumulators are
the exact sums over the image with one zero pixel of padding on every side.
Requantization follows the interface specification ("Layer and dataflow")
in 64-bit integers. The 48-bit product never wraps, because a sum is at most
``9*64*128*128``, about ``2**23.2``, and a scale is below ``2**16``.

The results are then pooled when ``POOL`` is set and split by tile: in round
``q`` tile ``k`` sends output rows ``2p`` and ``2p+1`` for ``p = 4q+k``,
channel by channel, one pooled row or two plain rows per channel. Every row
is packed eight results to a beat, result ``x`` in byte ``x mod 8`` of beat
``x/8``, and its last beat is padded with zero bytes. For example, a pooled
row of ``WIDTH`` 12 is one beat whose bytes 6 and 7 are zero.

Cycle model of the tile core
----------------------------

The cycle model follows the tile microarchitecture of the plan: the loop
order, the double-buffered column window with two bank reads per
``(kr, b)``, bank writes that take a read cycle, the zero detectors, the
four-entry FIFOs with two pushes, the advance rule, the steal rule, the
pixel tags with their in-flight counts, the hold before a pixel group's
first step and a requantizer that takes one sum a cycle in pixel order.
Where the plan leaves a timing open, the model uses the following.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing in the model
   * - Bank read
     - A read started in cycle ``t`` is registered by the bank at the end of
       ``t`` and captured into the window at the end of ``t+1``, so a step
       can use it from cycle ``t+2``
   * - Window fetch
     - Two read cycles for every ``(kr, b)``, even where a padding column
       leaves four or fewer columns to read. A window's reads start once all
       three steps of the window two back have advanced
   * - Bank write
     - A write in cycle ``t`` takes that cycle's read slot. Writes arrive at
       random with a given rate
   * - Pops and thefts
     - Decided from the FIFO contents at the start of the cycle
   * - Pushes
     - Made at the end of the cycle in which the step advances
   * - Products
     - A pair popped in cycle ``t`` passes two multiplier stages and the
       adder stage and is in its accumulator at the end of ``t+3``
   * - Pixel finish
     - Seen at the start of a cycle, once the pixel group's last step has
       advanced and no entry with its tag is in flight in the group
   * - Hold
     - The first step of pixel group ``n`` waits until the requantizer has
       taken, in an earlier cycle, every sum of pixel group ``n-2``

The staging buffers and row slots are taken as always ready, and the weight
broadcast, the link and the timing of pooling and packing are not modelled.

Every pair pushed carries a serial number, and the model checks at the end
that each was multiplied exactly once and that the FIFOs never held more
than their depth. The sums that the requantizer takes are compared, value
and order, with the layer model's accumulators. Every run of the study and
of the self-test makes these checks.

Throughput study
----------------

The study layer is one round of a 3x3 convolution with 64 input channels
(``CBLOCKS`` 8) and 8 output channels. Activations are zero with probability
0.55, independently per value, and otherwise uniform over the nonzero int8
values. Weights are uniform over int8, so about 0.4% of them are zero. We
run tile 1, whose four input rows all lie inside the image, for seeds 1 to
6. ``WIDTH`` is 16, 24 and 20 for 16, 12 and 20 lanes, so that the group
count divides it. Rows of 24 and 20 columns with 64 channels would not fit a
32-word row slot, but the core model does not hold rows in slots.

A run counts cycles from the first fetch to the requantizer taking the last
sum. The rate is given both as steps per cycle and as offered pairs per
cycle (``2*LANES`` pairs per step). The target is 27 pairs a cycle at 16
lanes, scaled by ``LANES/16``, which is 0.84375 steps per cycle at every
lane count. A configuration meets it when its worst seed does.

.. list-table:: Lane counts, plan configuration
   :header-rows: 1

   * - Configuration
     - Steps/cycle, mean
     - Steps/cycle, worst
     - Pairs/cycle, mean
     - Pairs/cycle, worst
     - Target pairs
     - Met
   * - 16 lanes, ``WIDTH`` 16
     - 0.970
     - 0.956
     - 31.0
     - 30.6
     - 27.00
     - yes
   * - 12 lanes, ``WIDTH`` 24
     - 0.981
     - 0.970
     - 23.5
     - 23.3
     - 20.25
     - yes
   * - 20 lanes, ``WIDTH`` 20
     - 0.966
     - 0.951
     - 38.6
     - 38.0
     - 33.75
     - yes

.. list-table:: Mechanisms at 16 lanes (target 27.0 pairs)
   :header-rows: 1

   * - Configuration
     - Steps/cycle, mean
     - Steps/cycle, worst
     - Pairs/cycle, worst
     - Met
   * - Plan
     - 0.970
     - 0.956
     - 30.6
     - yes
   * - No stealing
     - 0.874
     - 0.855
     - 27.4
     - yes
   * - This cycle's pops not counted
     - 0.928
     - 0.915
     - 29.3
     - yes
   * - No stealing, pops not counted
     - 0.814
     - 0.799
     - 25.6
     - no
   * - FIFO depth 2
     - 0.781
     - 0.758
     - 24.3
     - no
   * - FIFO depth 8
     - 0.995
     - 0.989
     - 31.7
     - yes
   * - Row writes, 0.1 a cycle
     - 0.922
     - 0.910
     - 29.1
     - yes
   * - Row writes, 0.25 a cycle
     - 0.846
     - 0.841
     - 26.9
     - no
   * - Row writes, 0.4 a cycle
     - 0.742
     - 0.735
     - 23.5
     - no

.. list-table:: Window changes at 16 lanes (target 27.0 pairs)
   :header-rows: 1

   * - Configuration
     - Steps/cycle, mean
     - Steps/cycle, worst
     - Pairs/cycle, worst
     - Met
   * - Three window buffers
     - 0.970
     - 0.956
     - 30.6
     - yes
   * - Three window buffers, row writes 0.25
     - 0.955
     - 0.940
     - 30.1
     - yes
   * - Three window buffers, row writes 0.4
     - 0.862
     - 0.852
     - 27.3
     - yes
   * - Bank read latency 1, row writes 0.25
     - 0.912
     - 0.901
     - 28.8
     - yes
   * - Bank read latency 1, row writes 0.4
     - 0.804
     - 0.795
     - 25.4
     - no
   * - Bank read latency 3
     - 0.852
     - 0.849
     - 27.2
     - yes
   * - Bank read latency 3, three window buffers
     - 0.969
     - 0.955
     - 31.0
     - yes

The planned core reaches the target at all three lane counts, with about
13% to spare on the worst seed. The tile is built with 12 lanes, where the
target is 20.25 of the 24 pairs offered a cycle and the worst seed gives
23.3. Stealing and counting this cycle's pops each
carry it past the target alone, and without both it is missed. A depth of
two misses by a wide margin, and a depth of eight gains only 3% over four,
so four entries is the right size.

Row writes cost more than the plan expects. While the steps run unstalled
the window fetch has no slack at all. If the last step of window ``n-2``
advances in cycle ``T``, the reads of window ``n`` go in ``T+1`` and
``T+2`` and the window is usable in ``T+4``, exactly when the three steps of
window ``n-1`` are done. A write on either read cycle delays window ``n`` by
one cycle, and the free third cycle cannot help because no buffer is free
yet. Each write costs about half a cycle of compute in the study. Only a
bypass of the read data straight into the step (read latency 1) would make
the free cycle real.

In normal operation this does not matter. A tile receives ``WIDTH*CBLOCKS``
row words a round, 96 for the 64-channel layer at ``WIDTH`` 12 (the widest
that fits a row slot), against about 38,000 cycles of compute for a round
of 64 output channels at 12 lanes. That is an average of 0.003 writes a
cycle and a loss near 0.1%. Bursts do cost while they last: when
the link carries only activation beats, a tile takes 4 of the 10 rows of a
round, about 0.4 writes a cycle. No change is needed for the target. If
layers with few output channels turn out to stream their next rows at
such rates, the smallest fix is a third window buffer of ``G+2`` pixel words
(320 flops at 12 lanes). It holds the target at 0.4 writes a cycle and
also covers a bank read latency of three cycles.

Bench vectors
-------------

``python3 model/npu_model.py cases`` writes seven cases with fixed seeds. They
are made for the lane count that the generator reads from
``rtl/npu_pkg.sv``. Every ``WIDTH`` must then be a multiple of 4 and of
``G``, so of 12 at 12 lanes, and the generator stops on a case that does
not fit. The cycle model runs at the same lane count. Every file starts
with one ``//`` line that names the command and is read with ``$readmemh``,
one hex word a line.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``layer.hex``
     - 32 bits
     - sixteen words, see below
   * - ``image.hex``
     - 64 bits
     - input row ``r`` (0 to ``H-1``), column ``c``, block ``b`` at
       ``(r*WIDTH + c)*CBLOCKS + b``, byte ``i`` is channel ``8b+i``. The
       padding rows are not included
   * - ``records.hex``
     - 256 bits
     - the ``OCHAN`` channel records, channel ``oc`` at ``oc*(1+NB)``. The
       same records serve every round
   * - ``expect_0.hex`` to ``expect_3.hex``
     - 64 bits
     - every result beat of tile ``k`` over the layer, in the order sent

.. list-table:: ``layer.hex``
   :header-rows: 1

   * - Word
     - Contents
   * - 0 to 5
     - ``WIDTH``, ``CBLOCKS``, ``OCHAN``, ``ROUNDS``, ``MODE`` (bit 0
       ``POOL``, bit 1 ``RELU``), ``HALF_CHANNELS``
   * - 6
     - image words, ``8*ROUNDS*WIDTH*CBLOCKS``
   * - 7
     - record words, ``OCHAN*(1+NB)`` with ``NB = ceil(9*CBLOCKS/4)``
   * - 8 to 11
     - result beats of tile 0 to 3 over the layer
   * - 12
     - offered pairs per tile over the layer,
       ``ROUNDS*OCHAN*2*WIDTH*9*8*CBLOCKS``
   * - 13 to 15
     - zero

Scale and shift of each channel are chosen from the spread of its sums, so
that the results cover the int8 range and 2% to 7% of them saturate. In
every case 41% to 52% of the sums are negative, the ReLU cases included.

.. list-table::
   :header-rows: 1

   * - Case
     - Layer
     - Contents
     - Image, records, beats a tile
     - Model, slowest tile
   * - ``workload``
     - ``WIDTH`` 12, ``CBLOCKS`` 8, ``OCHAN`` 13, ``ROUNDS`` 1, ReLU
     - 55% zero activations, independent per value
     - 768, 247, 52
     - 7680 cycles, 23.4 pairs a cycle
   * - ``boundary``
     - 36, 2, 6, 2, pooling, ``HALF_CHANNELS`` 4
     - zero pixels, dense pixels, zero channel blocks and random masks. In
       round 0 tile 1 ends every channel on an all-zero pixel group
       (pixels 33 to 35 of row 3), and round 1 opens on a dense one. Channel
       2 has no nonzero weight, channel 3 is 60% zero weights, channel 4
       has scale 0 and channel 5 has a zero kernel row and a zero channel
       block. A pooled row of 18 results ends in a beat with two results
     - 1152, 36, 36
     - 6129 cycles, 20.3
   * - ``dense_tile``
     - 12, 4, 8, 1, pooling and ReLU
     - the input rows of tile 2 (3 to 6) dense, all others 85% zero. In
       the model tile 2 takes 4617 cycles and the others 2314 to 3292
     - 384, 80, 8
     - 4617 cycles, 12.0
   * - ``stream``
     - 12, 1, 20, 3, pooling and ReLU, ``HALF_CHANNELS`` 8
     - 50% zero activations. Pooled rows of 6 results, store halves that
       change inside a round and at its end. In round 1 tile 2 runs, for
       every channel, a pixel group that starts empty and ends dense
       (pixels 9 to 11 of row 12), an all-zero one and a mostly dense one,
       with nine steps a group, and the third waits in the hold. Channel 7
       has shift 0 and unit weights, channel 9 shift 47
     - 288, 80, 60
     - 4746 cycles, 21.9
   * - ``small``
     - 12, 1, 3, 2, no pooling, no ReLU
     - 40% zero activations, for the reset runs
     - 192, 12, 24
     - 552 cycles, 18.8
   * - ``wide``
     - 120, 1, 4, 1, pooling, no ReLU
     - 40% zero activations. Rows of 30 words, 40 pixel groups a row and
       pooled rows of 60 results (seven full beats and one half full), so
       the pooling row buffer is used to position 59
     - 960, 16, 32
     - 3659 cycles, 18.9
   * - ``tall``
     - 24, 1, 1, 17, no pooling, no ReLU, ``HALF_CHANNELS`` 1
     - 40% zero activations. Seventeen rounds of one channel, so that the
       round counts pass 16, every row slot is used more than twice and
       every record fills a store half. Rows of 24 results end in a full
       beat
     - 3264, 4, 102
     - 3038 cycles, 19.3

The model columns come from ``python3 model/npu_model.py core CASE`` and
count the core alone, with no row writes during compute.

The all-zero pixel group of ``boundary`` does not reach the hold: with 18
steps a group, the dense group before it has drained and been requantized
before the next one starts. The ``stream`` case, with nine steps a group,
does reach it, 19 times in tile 2.

At 12 lanes the hold only delays the step, and no case can show that it is
needed. Let the dense group's last step advance in cycle ``T``. Its FIFOs
hold at most four entries a lane, so its sums are finished by ``T+8`` and
the requantizer takes its three sums by ``T+10``. The empty group needs
nine cycles, so the third group's first step comes at ``T+10`` at the
earliest, and its pairs are pushed at the end of that cycle, after the last
of the three sums has been taken. With
four groups (16 lanes) the fourth sum is taken at ``T+11``, one cycle too
late, and the self-test keeps a 16-lane layer with the same pattern whose
sums go wrong without the hold.

Self-test
---------

``selftest`` compares the layer model with a direct convolution written
separately from the interface rules, on eight random layers with random
geometry, sparsity, modes, scales (zero included) and shifts (0 in every
layer). It checks every weight's position in the records, the image word
layout, the steal rule on fixed FIFO patterns and the cycle model at depths
2 and 4, with and without stealing and pop counting, with row writes and at
12 and 20 lanes. It
then reads back every case in ``tests/cases/`` and checks it against its
generator, the layer model and the lane count of ``rtl/npu_pkg.sv``. It
also checks that ``stream`` still reaches the hold, and that the 16-lane
layer above needs it.

``selftest --fault NAME`` injects a known error first (``records``: kernel
row and column swapped in the step order, ``rounding``: no rounding term,
``packing``: bytes reversed in a beat, ``hold``: no hold, ``theft``: a thief
takes the head entry). Each of them makes the self-test fail.
