Design review
=============

Before any design work the cluster plan went to reviewers who had no part
in it. They worked concrete cases through it step by step and reported
only faults that they could show. The first ten rows are their findings, and
rows 11 to 13 are further cases of the same kind. Every row is fixed in the
plan (``doc/plan.rst``) or the interface specification
(``doc/interface.rst``), and the last column names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At a pixel group boundary lane 0 still holds three pairs of pixel
       (r, 0) while lane 1 starts on pixel (r, 4). Both products go into the
       group's one accumulator, so both pixels are wrong. A pixel whose last
       eight pairs are all zero also never shows that it has finished.
     - serious
     - Every FIFO entry carries a one-bit pixel tag and every group has two
       accumulators, one per tag. A pixel is finished when the controller is
       past its last step and no entry with its tag is left in the group.
     - ``+test=boundary``, reference model
   * - 2
     - Lane 0's FIFO holds three pairs and lanes 1 to 3 are empty. If every
       idle lane took the head pair as the owner does, one pair would be
       summed up to four times.
     - serious
     - The owner pops the head. An idle lane takes the second entry, only
       from a FIFO that holds at least two, and a FIFO serves at most one
       such lane a cycle by fixed priority. The FIFO has two write and two
       read ports, and the accept check counts both pops.
     - lane group assertions, output check of every bench run
   * - 3
     - The slowest tile freed its staging buffer when it offered channel
       n's last step. The parameter word of channel n+2 arrives about eight
       cycles later, while channel n's last accumulators still wait for the
       shared requantizer, so they are scaled with the wrong parameters.
     - serious
     - A staging buffer is freed only after the requantizer has taken the
       channel's last accumulator.
     - ``+test=dense_tile``
   * - 4
     - Activation beats reach the banks at a fixed latency, whatever the
       crossbar's read phase. Two writes in three land on read cycles, the
       write wins and the window takes the old word. A halo beat hits two
       tiles whose phases differ.
     - serious
     - Every bank write holds the crossbar for one cycle and the lost read is
       made again. The tile sees the word in its input register a cycle
       ahead. Writes need no free cycle.
     - reference model, ``+test=stream``
   * - 5
     - The sender holds six credits when ``rst_n`` asserts alone. Beats sent
       during the reset are dropped, and afterwards the sender's count and
       the top's buffer disagree, so beats overwrite live data or the link
       deadlocks.
     - serious
     - New output ``lnk_up``, low from the reset until the tiles are out of
       it. The sender zeroes its credits while it is low, and the top then
       returns its initial credits. A core reset aborts the layer.
     - ``+test=core_reset``
   * - 6
     - With every tile pin registered, the ``test_mode`` register becomes a
       scan flop. The clock gates' test enable then follows shift data and
       gated flops miss shift clocks.
     - minor
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan pins are
       not registered at the tile edge.
     - scan shift simulation
   * - 7
     - ``axi_clk_en`` changes every core cycle, so the two-cycle AXI budget
       cannot apply to it. Under the 940 ps AXI input delay it has about
       -25 ps of slack in one cycle.
     - minor
     - It is a single-cycle core-clock input outside the ``s_axi_`` prefix,
       with its own budget of 380 ps.
     - ``signoff run --early`` at the top, ``+test=axi_regs``
   * - 8
     - Every SRAM input needs 50 ps of hold at every corner, about five
       buffers an input, or about 3,000 cells a tile. The area estimate left
       them out.
     - minor
     - Counted in the tile area. The macros' pin edges keep room for them,
       unless the clock tree clocks the macros ahead of their input
       registers.
     - area of the first placed and repaired tile in ``runs/``
   * - 9
     - A shared mid station with hops of at most 230 um forces tile 0's
       branch to double back. That puts about 1,190 bits in a strip where
       40 um holds about 870.
     - minor
     - No mid stations. The latencies are 4 (west beat to bank write) and 2
       (result register to east edge), and the spare cycle is held for a
       station if a hop fails after routing.
     - bus plan table
   * - 10
     - With bumps given as points, the top's static drop reads 2.6 to 3.5%,
       over its 2.0% share, while the tile's 1.0% share is mostly unused.
     - minor
     - The 3% is split as 0.6% in the tile and 2.4% at the top, and every
       bump is given as its pad's footprint on M9.
     - ir check at both levels
   * - 11
     - A reset asserting between edges reaches synchronously reset flops
       whose neighbours keep running. If ``axi_rst_n`` falls just before the
       edge that commits a ``START`` write, the geometry registers clear
       while the start register, on a longer path, loads 1. ``lnk_credit``
       and ``res_valid`` can likewise pulse in front of live receivers.
       Neither zero-delay simulation nor static timing shows it.
     - serious
     - Each synchronizer's output passes through two plain flops, and all
       synchronous logic is reset from the second, so assertion also
       reaches the logic on a clock edge.
     - ``+test=axi_reset``, ``+test=core_reset`` (outcome at the ports only)
   * - 12
     - Pixel n ends dense with full FIFOs and pixel n+1 is all zero. Pixel
       n+2 then pushes entries with n's tag while n's four sums still wait,
       one a cycle, for the shared requantizer.
     - serious
     - Before the first step of a pixel group the crossbar waits until the
       requantizer has taken the previous sum with that tag in every group.
       The model's pair rate includes this hold.
     - ``+test=boundary``, ``+test=stream``, lane group assertions, model
       pair rate, ``+test=workload``
   * - 13
     - Three pooled rows of 14 results (``WIDTH`` 28) make 42 results,
       which do not fill whole 64-bit beats. Nothing said whether a row's
       last beat waits for the next row or leaves part empty, so the
       receiver could not place the results.
     - serious
     - The packer flushes at the end of every output row with the unused
       bytes zero, so a row of ``n`` results takes ``ceil(n/8)`` beats.
     - ``+test=stream``

Tests and runs
--------------

The testbench runs are described in ``doc/testbench.rst`` and the model in
``doc/model.rst``. None of these has been run for this table.

.. list-table::
   :header-rows: 1

   * - Test or run
     - What it does
     - Status
   * - ``+test=boundary``
     - random zero masks across pixel and channel edges, and an all-zero
       pixel group after a dense one, every output compared
     - written
   * - ``+test=dense_tile``
     - one tile's activations much denser than the other tiles'
     - written
   * - ``+test=stream``
     - row beats during compute, halo rows, partly filled beats with rows of
       6 pooled results
     - written
   * - ``+test=core_reset``
     - a core reset alone in mid-traffic with the sender holding credits,
       and a beat in the first cycle after ``lnk_up`` rises
     - written
   * - ``+test=axi_reset``
     - an AXI reset alone in mid-traffic, and an access in the first
       qualified cycle after it
     - written
   * - ``+test=axi_regs``
     - every register through the AXI4-Lite slave. In this and every other
       run the AXI inputs are random in unqualified cycles, and the AXI
       outputs must change only on qualified edges
     - written
   * - ``+test=workload``
     - the sustained layer that measures the pair rate
     - written
   * - Lane group assertions
     - the pairs in flight match those found in the FIFOs, multipliers and
       adder tree, so every pushed pair is multiplied exactly once, a FIFO
       has at most one thief a cycle, and no tag is reused while its sum
       waits
     - written
   * - Reference model pair rate
     - the model's throughput study, with the stall and the hold
     - model written (``model/tile_core.py``), study to be written up in
       ``doc/model.rst``
   * - Scan shift simulation
     - shifts through every chain with random functional enables
     - planned
   * - ``signoff run --early``, top level
     - holds the top's SDC, with the ``axi_clk_en`` budget, to its limits
     - configured, not yet run
   * - Placed tile area
     - area and utilization of the first placed and repaired tile
     - planned, no placement run yet
   * - Bus plan table
     - stations, layers, repeaters and worst stage slack of every long bus
       from the flat extracted run
     - planned
   * - ir check at both levels
     - static IR drop of the tile and the top against 0.6% and 2.4%
     - planned
