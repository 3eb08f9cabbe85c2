Clatskanie-NPU cluster plan
===========================

.. The sections above the tile microarchitecture are filled in from the
   interface and the floorplan work.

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
current one run. Two reads per three steps leave one free read cycle, which
absorbs a bank write.

Bank writes
~~~~~~~~~~~

An activation word in the tile input register is written into all four banks
at the next edge, whatever the window is doing. The controller sees the word
in the input register a cycle ahead and issues no read for that edge, so the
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

A pixel is finished in a group when the controller has issued the pixel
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
