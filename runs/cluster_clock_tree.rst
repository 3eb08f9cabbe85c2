Top clock tree and hold repair
==============================

The top's tree is built by the same stage as the tile's
(``flow/common/cts.tcl``). The tiles are sinks with the insertion delay of
their timing view (``max_clock_tree_path`` 358 ps and ``min_clock_tree_path``
187 ps at SS in the view from the tile's tree stage), so the builder clocks
the tile pins early and delays the top's own registers to meet the tiles'
registers. The four store memories are hung 100 ps ahead of the top's
registers, as in the tile. These runs used tile views written from the
tile's ``cts`` database, so their figures are estimates for the routed tile.

First run
---------

The tile pins arrived at 338 to 360 ps at SS, and the top's 3,944 registers
between 650 and 875 ps, most of them between 700 and 800 ps. Setup at the
tree stage read -200.1 ps, all of it on ``scan_en`` and ``test_mode`` into
the tiles, which the flow timed in the functional clock although both
change only in shift. Hold repair stopped at its buffer limit::

    [INFO RSZ-0032] Inserted 3951 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The failing hold endpoints before repair, by kind (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst
   * - ``lnk_data`` to the ingress beat register
     - 256
     - -180.4
   * - ``s_axi_*`` to the AXI registers
     - 60
     - -85.2
   * - tile outputs to the mouth stations
     - 186
     - -74.0
   * - mouth stations to the egress
     - 64
     - -98.7
   * - shift paths (SI) between top flops
     - 110
     - -110.8
   * - store registers to the store memories
     - 65
     - -28.6

Every input port register is checked against a reference register near
the mean arrival (the port budgets count from it), and the two clock paths
share only the root buffer. With 5% early and late derates on about 700 ps
of otherwise separate tree, a port bit with a minimum input delay of 0 needs
70 ps of padding before any real skew counts, and the ingress registers sit
up to 130 ps after the reference::

     631.73 ^ u_mouth3/tile_wgt_addr[2]$_DFF_P_/CLK  (reference, early)
     754.68 ^ u_ingress/beat_data[31]$_DFF_P_/CLK     (capture, late)

Second run
----------

The flow now gives ``scan_en`` and ``test_mode`` ten cycles of setup, as in
shift, and hold repair may add up to 40% of the cells in buffers. The tree
stage then ended at +13.8 ps of setup and +12.5 ps of hold, with 7,246 hold
buffers (about 36% of the top's own cells).

What follows
------------

The top's insertion is set by the tile's, whose tree (300 to 425 ps at SS)
is deep because the builder delays the free branches to match the gated
ones. A shallower tile tree, larger clock gates and a top trunk of our own
would cut the insertion that the derates act on, and with it most of these
buffers. A trial that moved port-register leaf drivers onto earlier tree
nets moved 13 groups but removed only 15 of 916 failing hold endpoints, so
it was not kept.

Third run: tile pins, register subtrees and memories placed by timing
---------------------------------------------------------------------

With tile views from the new tile tree (``max_clock_tree_path`` 338 to
374 ps, ``min_clock_tree_path`` 231 to 252 ps at SS), the builder reached
the four tile pins at 567, 551, 420 and 457 ps, so the tiles' registers
stood up to 147 ps apart, and the top's registers came out around 940 ps.
Hold repair stopped at its limit (7,951 buffers, 2,799 endpoints before
repair). The store memories, hung 100 ps ahead of the mean by the nearest
tree net, were 824 to 944 ps late, because no net near the store switched
early enough, and their 512 data inputs missed hold by up to 131 ps.

The tree stage now does three things on the built tree before the hold
repair (``flow/common/clock.tcl``):

- each tile pin is hung on the nearest tree net at least 30 ps ahead of
  the wanted arrival, through BUFx4 added one at a time until the pin is no
  longer early (the wanted arrival is the tiles' mean register arrival less
  the tile's own insertion, 364 ps at SS);
- each largest subtree with only registers below it, then each clock gate
  and register-only leaf, is moved toward the tiles' registers;
- a store memory still later than 100 ps ahead of the top's mean gets an
  earlier tap and buffers in the same way.

.. list-table::
   :header-rows: 1

   * - Trial of the tree stage
     - Tile pins (ps)
     - Hold endpoints
     - Hold buffers
   * - tree as built
     - 420 to 567
     - 3,608
     - 7,953 (limit of 40%)
   * - tile pins aligned, branches moved
     - 512 to 529
     - 3,287
     - 7,952 (limit of 40%)
   * - memories aligned as well
     - 512 to 529
     - 2,720
     - 10,834 (limit of 70%)

The last trial met hold at +9.7 ps and setup at +13.3 ps on every path but
the sixteen lockup latches into the tiles' scan inputs, which the flow
timed at the functional period (-139.3 ps). Those paths carry data only in
shift, at 10 ns, and the flow's constraints now give them ten cycles, as
for ``scan_en``. The top's insertion stays near 880 ps, with about 90 ps of
derate between any two separate branches at SS, so the hold buffers now
make up about a third of the top's cells; a top trunk of our own that
reaches the tile pins well before 500 ps is the way to fewer of them.

Fourth run: a trunk of our own
------------------------------

The builder reached the tile pins at 446 to 494 ps and put the top's
registers at 735 to 1,005 ps at SS, so 5% derates put about 90 ps between
any two branches and hold repair took 8,586 buffers. The top's tree is now
our own (``flow/npu_cluster/trunk.tcl``, run by the top's tree stage
``flow/npu_cluster/cts.tcl``). From a buffer under the ``clk`` pin, a tree
of four buffers ends right above the four tile pins, and a binary tree
along the strip ends in eight leaves of about 75 um. Register bins of
40 x 45 um, each clock gate and each store memory get a tap (BUFx8) on the
strip, and the builder grows local trees below the register taps only
(``clock_tree_synthesis -clk_nets``). Leaves that the local trees stretched
round the store's macros are split for slew. A late tap then moves up the
strip tree, and delay buffers on the early ones bring every group to the
tiles' registers, which are each tile's pin plus the mean register arrival
that the tile's view session writes (``npu_tile_slow.clock``).

A trial on the second pass's placed top, with the second pass's routed tile
views, gave the first column below. There the target came from the
Liberty view's latest register (299.1 ps), since the mean was not yet
written beside the view. In the third pass the tile's mean is 168.5 ps at
SS, and the balance at first aimed at 379.7 ps. One store memory's tap
stayed about 250 ps later than its 100 ps lead asked, and the balance
delayed the tile tree until that tap fitted, which put everything at
593.3 ps and gave 5,930 hold buffers. A memory tap that stays late now only
loses some of its lead, and the register taps alone set the target.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Second pass (builder)
     - Trial
     - Third pass
   * - Tile pins at SS (spread)
     - 446 to 494 ps (48)
     - 213.5 to 214.7 ps (1.2)
     - see the pass record
   * - Tiles' registers, SS / FF
     - 770 / 485 ps
     - 513 / 338 ps
     - 539.8 / 350.1 ps
   * - Top registers at SS
     - 735 to 1,005 ps
     - 486 to 548 ps
     - taps within -32.0 to +21.0 ps of the tiles'
   * - Clock pin slew at TT, worst
     - 205 ps, 9 pins over 60
     - 54.3 ps
     - see the pass record
   * - Hold buffers
     - 8,586
     - 4,529
     - 5,073
   * - Setup after repair
     - -63.1 ps
     - +61.1 ps
     - +41.9 ps

Even with the memory taps left out, the latest register taps were about
160 ps behind the tiles' registers before balancing, so the target rose
from 379.7 to 539.8 ps at SS. The hold buffers stay above the 2,500 asked
for. The trial's hold paths below the 15 ps margin before repair came in
two classes:

- ``lnk_data[*]`` into ``u_ingress/beat_data[*]``, 256 endpoints down to
  -67.9 ps. Each input counts from a reference register near the mean, and
  the 5% derates act on both whole clock paths without common path credit,
  about 0.1 x 513 ps, to which uncertainty, margin and the flop's hold
  time add. This shrinks only with the insertion.
- Scan shift (``QN`` to ``SI``), 1,385 endpoints. 526 of them diverge
  inside one local tree, where the clock to ``QN`` at FF (about 30 ps) barely
  covers hold time, uncertainty and margin, and 714 at the strip's root or
  first level, between the act and weight gates of one mouth station and
  between neighbouring mouth stations.

Fifth look: the third pass's taps, routed against estimated
------------------------------------------------------------

The third pass balanced every tap at the tree stage, on placement
estimates with the clock wires taken as M5. ``scripts/clock_taps.tcl``
times each tap's registers on the third pass's routed top, once with that
estimate and once with the sign-off run's extracted parasitics, at SS and
at FF. An offset is the tap's mean register arrival less the mean of the
tiles' registers (clock pin plus the view's insertion), so a positive one
is late. The tiles' registers moved from 539.8 to 563.4 ps at SS once
extracted, and the taps by 34 ps on average, but unevenly:

.. list-table::
   :header-rows: 1

   * - Tap (location, um)
     - Registers
     - SS, estimate
     - SS, extracted
     - FF, estimate
     - FF, extracted
   * - ``clk_tap_75`` (305, 193), AXI
     - 60
     - +23.9
     - +0.9
     - -19.8
     - -36.5
   * - ``clk_tap_47`` (262, 172), mouth 1
     - 155
     - +27.6
     - +15.9
     - -12.0
     - -22.9
   * - ``clk_tap_23`` (540, 171), mouth 3
     - 146
     - +5.1
     - +73.1
     - -9.3
     - +48.0
   * - ``clk_tap_31`` (445, 174), mouth 3
     - 19
     - +9.2
     - +96.9
     - -10.2
     - +63.9
   * - ``clk_tap_25`` (444, 172), mouth 3
     - 17
     - +12.9
     - +125.3
     - -4.4
     - +87.3
   * - all 50 register taps
     - 3,955
     - -10.5 to +29.7
     - +0.9 to +125.3
     - -24.7 to +5.4
     - -36.5 to +87.3

The taps of mouth station 3 sit behind the station's gate for its
activation registers, which the placer left at x = 358 um, about 150 um
west of them, so their clock runs back along the east strip, where the
buses crowd the routing, and that wire came out two to three times slower
than its M5 estimate. The AXI tap came out earlier than estimated at FF,
which is the output hold miss. No placement estimate, M5's 19 ohm/um or the
platform's 51 ohm/um, came within 28 ps (one standard deviation) of the
extracted arrivals, so the fourth pass balances again on extracted
parasitics in the ECO stage (``level_clock_trim``), with the tree stage's
balance as the starting point.

Trials of the tree stage on the third pass's placed top, with the fourth
pass's scripts and the third pass's tile views (tiles' registers at SS once
balanced):

.. list-table::
   :header-rows: 1

   * - Trunk, taps and local trees
     - Clock gates
     - Tiles' registers, SS
     - Delay buffers
     - Hold buffers
   * - LVT (third pass)
     - whole
     - 539.8 ps
     - 130
     - 5,073
   * - SLVT
     - whole
     - 510.1 ps
     - 142
     - 4,549
   * - SLVT
     - moved to their registers' centre
     - 575.4 ps
     - 179
     - 4,874
   * - SLVT
     - split by location, 128 registers at most
     - 665.6 ps
     - 573
     - 6,551
   * - SLVT
     - split by location, 32 registers at most
     - 823.1 ps
     - 2,596
     - 9,260
   * - LVT
     - moved to their registers' centre
     - 619.1 ps
     - 181
     - 6,483
   * - LVT
     - split by location, 64 registers at most
     - 725.4 ps
     - 981
     - 8,471

Moving or splitting the gates put their taps on slower strip nets and
made the latest register taps later, so the gates stay whole, and the
trunk, taps and local trees are SLVT, like the tiles' own trees.
