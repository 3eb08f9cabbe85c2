Tile clock tree and hold repair
===============================

The tile's tree is built by ``clock_tree_synthesis`` with BUFx4, BUFx8 and
BUFx12 (LVT), clock wires estimated on M5, and setup and hold repaired at SS
and FF in the same stage (``flow/common/cts.tcl``). Four runs decided how
the memories are clocked, how the scan chains are ordered, and the budget of
the tile's three valid pins.

First run: memories on the nearest leaf
---------------------------------------

The tree builder puts memories on a macro tree of their own, so their clock
pins were taken off before the build and hung on the nearest leaf net after
it. The leaves near a memory were up to 43 um away, and with the memory's
pin load on the end of that wire the memories were the latest sinks of the
tree::

     167.99         network latency u_fetch/issue_stage_address_q[2][4]$_DFFE_PP_/CLK
             425.64 network latency g_stage[3].u_stage_rf/u_regfile/rclk

Every memory input needs 50 ps of hold, so hold repair found 3,211 failing
endpoints and stopped at the buffer limit::

    [INFO RSZ-0046] Found 3211 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7891 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Second run: memories ahead of the registers
-------------------------------------------

Each memory is now hung on the tree net whose driver switches about 100 ps
ahead of the registers' mean arrival, the nearest one counting 2 ps a
micron (``reattach_memory_clocks`` in ``flow/common/clock.tcl``). The
memories then sit at 139 to 300 ps against the registers' 300 to 425 ps at
SS, and a probe on the same tree found the worst hold at -66.1 ps on 1,185
endpoints, none of them a memory pin. The stage itself still inserted 6,097
hold buffers, and counting the pins that each chain of hold buffers ends on
showed the cause::

    SDFH/SI 1899
    SDFH/D   615

The chains had been stitched by location after global placement, so
neighbouring flops on a chain often hang on different branches of the tree,
whose skew reaches 100 ps plus 5% of 350 ps of insertion on each side. The
same run showed the gating checks of the three input clock gates 97 ps
short (``act_valid -> u_act_gate/u_icg/ENA``), because a gate is clocked
about 150 ps ahead of the registers that set the port budgets.

Third run: chains in tree order, valid pins at 400 ps
-----------------------------------------------------

The chains are now stitched again right after the tree is built, walking
over the flops' clock drivers and taking every flop of one driver in a row
(``stitch_scan_chains 4 1``), so that a shift path crosses branches only
where the walk moves to the next driver. The valid pins get 400 ps outside
the tile in place of 690 ps, since the top drives them from the register
right above the pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints before repair
     - Hold buffers
     - Chains of them ending on SI
     - Setup after repair (ps)
   * - first
     - 3,211
     - 7,891 (limit reached)
     - not counted
     - stage stopped
   * - second
     - 2,834
     - 6,097
     - 1,899
     - -96.9
   * - third
     - 1,187
     - 3,723
     - 307
     - -2.8

The last setup miss (``scan_en`` into one SE pin, -2.8 ps) is left to the
repair at global route. The remaining hold buffers end mostly on flop D pins
(606 chains) behind the tree's skew between gated and free branches, which
the tree builder balances only coarsely (288 ps from the earliest memory to
the latest register at SS).

Withdrawn
---------

The routed tile built with the third run's restitching failed every
gate-level run of the testbench, and the equivalence check found
``u_requant.sum_q[21]`` differing from the synthesized netlist. Databases
saved between the steps of the tree stage put the fault in the restitch:
the database after the tree and the memory hook-up passes both the
equivalence check and all 24 gate-level runs, and the one after the
restitch fails both (``runs/tile_routed.rst``). One cause was found and
fixed. A port's buffer that repair had shared with other loads was moved
onto the new chain end, which rewired those loads. The failure stayed after
that fix, so the restitch is taken out of the flow until its cause is
found, and the chains keep their order from global placement.

Fourth run: chains by clock gate, branches moved to the mean
------------------------------------------------------------

Without the restitch the shift paths again crossed branches of the tree at
every other stage. The chains are now walked one clock gate at a time at
global placement (``stitch_scan_chains``), the gates in walk order of their
flops' centre, so a chain changes branch only about 44 times.

The tree itself put each gate's registers where the builder's coarse
balancing left them. Measured per gate after the tree (SS, latest rising
edge), the registers of one gate lie within a few ps of each other, but the
gates' means ranged from 338 to 438 ps around a mean of 362.6 ps::

    g_group[1].u_group/g_fifo[2].u_fifo/u_store_gate   68 registers  mean 438.4
    u_wgt_gate                                         264 registers  mean 400.0
    u_window/g_buffer[0].u_late_gate                   72 registers  mean 340.6

``balance_clock_branches`` (``flow/common/clock.tcl``) now moves each gate,
and each leaf buffer that drives registers only, to the tree net near it
whose driver switches early or late enough to bring its registers to the
mean, timing the tree again after each pass. The first pass moved 65
branches, the second 16, the third none.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Register arrivals at SS (ps)
     - Gate means (ps)
     - Hold endpoints
     - Hold buffers
     - Setup after repair (ps)
   * - chains by gate, tree as built
     - 300.4 to 441.5
     - 338 to 438
     - 1,647
     - 5,207
     - -76.5
   * - chains by gate, branches moved
     - 291.6 to 401.7
     - 342 to 400
     - 1,727
     - 4,450
     - -40.3

The setup misses left are the input registers of ``act_data`` and
``wgt_data``, whose hold padding overshoots. With ``wgt_data_q`` clocked
87 ps after the reference register at SS before the move, one bit needed
79 ps of padding at SS and 59 ps at FF, and repair added nine BUFx2 in three
rounds, leaving +46.6 ps of hold slack at FF and -76.5 ps of setup. The
shift paths still carry 837 chains of hold buffers, since the tree's leaves
under one gate differ by up to 100 ps in the free branch.

The database of this stage passes the equivalence check and all 24
gate-level runs (``signoff run --only equiv,gatesim -D stage=cts``).

Fifth run: our own tree
-----------------------

The routed tile of the second pass clocked its registers 260 to 362 ps after
the pin at SS, against about 250 ps in the plan. A clock path of the routed
database showed where the time went::

     2   11.3   76.3   27.6  971.0 ^ clk (in)
     1    2.8   15.5   36.8 1007.9 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
     1    3.0   12.3   24.3 1032.2 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
     1    3.6   12.9   23.8 1056.0 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
     1    0.9   10.3   23.2 1079.1 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)

The builder treats every clock gate as a sink with an insertion delay of its
own, since each gate had a tree of two or three levels below it (gates with
504 and 512 registers). It balances the register tree against them with a
chain of delay buffers at the root (85 ps here), so the free registers wait
for the slowest gated branch. 3,609 of the 4,972 registers are gated.

We tried the builder's options on the second pass's placed database first.
The figures are estimates of the tree stage, at SS, with the platform's wire
values, which came out about 10% above the routed tree in the second pass.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrivals (ps)
     - Mean (ps)
     - Hold buffers
   * - builder, LVT (second pass)
     - 291.6 to 401.7
     - 
     - 4,450
   * - builder, SLVT buffers
     - 295.6 to 340.2
     - 316.4
     - not run
   * - builder without insertion delays, SLVT, branches moved to the mean
     - 211.5 to 324.5
     - 297.4
     - 3,004
   * - builder, SLVT, gates split to 24 registers
     - 269.6 to 342.4
     - 298.7
     - 3,118
   * - builder, SLVT, gates split to 12 registers
     - 269.1 to 327.7
     - 294.1
     - 3,859
   * - builder without insertion delays, gates split, branches moved early
     - 244.0 to 365.2
     - 308.1
     - not run
   * - own tree, gates split to 24, leaves of 20, six loads a branch
     - 218.8 to 273.2
     - 242.8
     - 2,362
   * - own tree, gates split to 16, leaves of 16, four loads a branch
     - 227.8 to 285.2
     - 243.0
     - 2,698

Moving many branches at once to earlier nets loaded those nets and made
every arrival later, so the builder cannot be pushed below about 270 ps
here. The flow now builds the tile's tree itself (``split_clock_gates`` and
``build_clock_tree`` in ``flow/common/clock.tcl``). Every clock gate is split
by location into copies that drive at most 24 registers directly (43 gates
became 221, sized ICGx2 or ICGx4 in SLVT). The free registers are grouped
by location under leaf buffers of at most 20 registers. Leaf buffers and
gate copies then stand on one level and are grouped again, six loads at a
time, under a buffer at each group's centre, until one buffer is left,
which a buffer beside the clock pin drives. Every register is six stages
from the pin, and the tree holds no stage that exists only to add delay.
The memories are then hung on the tree net that switches about 100 ps ahead
of the registers, as before.

In the third pass the tree stage gave 2,771 hold buffers (4,450 in the
second pass) and +10.3 ps of setup after repair, with the registers'
latest arrival at 265.9 ps and the memories' earliest at 115.0 ps in the
stage's own estimate (``build/npu_tile/reports/cts.latency.rpt``).
