Second build of the 1.1 flow
============================

Both levels of commit ``1b4a7a1`` were built from a fresh checkout with an
empty ``build/`` on a newly set-up machine of the same kind (15 cores,
48 GB), at 8 threads: ``make tile``, then ``make cluster``. The tile took
36 minutes from synthesis to its views. The top took from 22:01 to 01:09
UTC, with one break: its ECO stage's second session was killed by the
kernel for want of memory while two experiments ran beside it
(``runs/eco_clock_rules.rst``). The third round's session had already
started and ended normally, so ``make cluster`` was started again and
went on from its ``eco.odb``. A second checkout of the same commit, built
at 6 threads beside it, was stopped in the top's ECO stage to free the
machine for the experiments, so this build was made at one thread count
only.

Tile
----

The tile repeated the first 1.1 build stage by stage: 232 scan steps to a
later clock before the new order and 2 after, 133 hold cells at the tree
stage, detailed route at 12,177, 1,698, 1,167, 32 and 0 violations, and
an ECO stage that read setup +19.3 ps and hold -63.1 ps before its first
round. Its two rounds inserted 511 and 4 hold cells, and the second
mended three scan steps at their ``SI`` pins (``Hold mended``, 7 BUFx2
each). It gave the figures of ``build/tile_fix`` in
``runs/hold_recovery_build.rst``: 39,622 cells with taps, 669 hold cells
and 5,222.0 um2 (``cell_breakdown.tcl`` on ``final.odb``). The first
round's route did not stop on DRT-1231 this time.

Whole run, ``signoff run signoff/npu_tile.toml -j 2 --record``::

    SIGNOFF PASS npu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This build
   * - Setup WNS, SS / FF
     - +20.4 ps / not recorded
     - +2.3 ps (``act_data[208]``) / +107.0 ps
   * - Hold WNS, SS / FF
     - not recorded / +9.2 ps
     - +9.2 ps / +7.9 ps
   * - Cell area (sign-off)
     - 5,310.7 um2
     - 5,160.5 um2
   * - Wire length (sign-off)
     - 261,555 um
     - 269,246 um
   * - Power at TT on the workload, leakage part
     - 63.240 mW, 1.093 mW
     - 63.224 mW, 1.090 mW
   * - Utilization (sign-off)
     - 48.0%
     - 47.2%

The views give the tile's registers at 177.9 ps (SS), 121.4 ps (FF) and
140.5 ps (TT) on average.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - tree
     - 605 of 3,936 registers are port registers, 40.3 ps late at SS;
       tiles' registers at 472.1 ps (SS) and 325.0 ps (FF); scan steps to
       a later clock 320 before the new order, 13 after; 474 hold cells;
       setup +49.9 ps
   * - global route
     - no overflow; setup +5.1 ps before repair, +38.8 ps after
   * - detailed route
     - 6,948, 595, 288, 5 and 0 violations
   * - ECO
     - before: setup +44.3 ps, hold -70.9 ps; round 1: 972 hold cells,
       one stop on DRT-1231 (``u_broadcast/filter_index[0]`` ``SI``), 336
       violations left after 64 iterations, setup -64.2 ps (the trim put
       two delay stages ahead of the tile tree), hold -4.5 ps; round 2:
       setup repaired, 33 hold cells, 0 violations, setup +30.2 ps, hold
       -10.3 ps; round 3: 56 hold cells, setup +13.2 ps, hold +7.9 ps
   * - patch
     - 12 nets over 288 ps of slew (the tiles' ``scan_in`` among them)
       buffered, 10 hold cells; setup +10.5 ps, hold +4.9 ps

The routed top (``flow/common/image.tcl``, the build's ``final.png``):

.. image:: cluster_1.1_second.png

``cell_breakdown.tcl`` on the top's ``final.odb``: 22,964 cells with taps
and 3,032.4 um2, of which 1,549 hold cells, 920 clock cells and 5,077
other repair cells, against 29,522 cells and at least 7,775 hold cells in
release 1.0.

The two store memories of the lower pair stay late at the tree stage
(taps ``clk_tap_82`` and ``clk_tap_83``, 420.2 and 433.2 ps at SS against
about 372 ps that their 100 ps lead asks for): their path runs from the
strip 90 um south through two repair buffers. At the tree stage this left
39 memory inputs short of the 12 ps margin only (204 ps lacking in all,
``hold_census.tcl``), so it costs few hold cells.

Whole run of the top, ``signoff run signoff/npu_cluster.toml -j 8
--record``::

    FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 117.95 ps (at most 60), u_mouth0/bus_res_data[42]$_SDFF_PN0_/CLK; 4 of 3952 pins over
        fail slew/shift/TT: 117.95 ps (at most 60), u_mouth0/bus_res_data[42]$_SDFF_PN0_/CLK; 4 of 3952 pins over
    SIGNOFF FAIL npu_cluster (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Both whole runs wrote their figures with ``--record``; the committed
``runs/signoff.csv`` keeps release 1.0's until release 1.1 records its
own. Every other group passed, DRC and LVS among them (DRC on 252 of the
die's 1,260 windows, as in every top run). The slow pins hang on
``clk_split_4``, a copy that the tree stage's slew split (``split_slow_leaves``
in ``flow/npu_cluster/trunk_procs.tcl``) placed at the centre of its half
of a leaf of ``clk_tap_14``. That half held ``u_mouth0/bus_res_data[42]``
at x = 200 um and two store registers at x = 66 um, so the copy stands
90 um from the first: 122.6, 89.2 and 89.1 ps at SS. The patch stage's
split leaves a net of fewer than four pins alone, so it did not take it
up again. Why one leaf of that tap holds registers 134 um apart was not
traced; the 1.1 rule that counts the scan chains' last flops as port
registers is the first candidate, since it regroups registers across the
strip.

.. list-table:: Top, release 1.0 against this build
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This build
   * - Standard cells with taps (``cell_breakdown.tcl``)
     - 29,522
     - 22,964
   * - Cell area (sign-off)
     - 3,289.5 um2
     - 2,866.8 um2
   * - Hold cells
     - at least 7,775
     - 1,549
   * - Setup WNS, SS / FF
     - +41.8 ps / not recorded
     - +12.3 ps (``lnk_addr[0]``) / +247.0 ps
   * - Hold WNS, SS / FF
     - +10.5 ps / +3.3 ps
     - +18.2 ps / +4.9 ps
   * - Power at TT on the workload, tiles counted; leakage part as
       sign-off gives it
     - 283.6 mW; not recorded
     - 283.0 mW; 0.589 mW
   * - Wire length (sign-off)
     - 641,944 um
     - 632,173 um

``scripts/clock_taps.tcl`` on the top's ``final.odb`` and ``final.spef``
(SS): the tiles' registers at 529.4 ps (at most 550 ps), and 13 of the
54 register taps within 20 ps of them, from -11.6 to +106.4 ps, so the
20 ps target between the groups stays unmet.

Project's own checks
--------------------

Run by hand on this build with the commands of ``scripts/signoff.sh``
(``make check-final`` as its two ``check_floorplan.tcl`` runs, since a
``make`` at another thread count would have rebuilt the stages; see
below):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Final floorplan checks
     - pass at both levels after a fix of the check (below); tile
       utilization 47.2% (47 to 49%), SLVT 1.3% of the tile's cells and
       4.2% of the top's, channels 10.08 um, outline 2.91:1
   * - Scan shift
     - pass: tile 4 chains, 4,972 flops; top 16 chains, 23,820 flops
       through both levels
   * - Reset X
     - pass, RTL and routed netlists, 42 signals
   * - Flat timing
     - FAIL: hold -14.3 ps at 3 endpoints (func, SS), -7.0 ps at 39
       (func, FF), -8.6 ps at 4 (shift, FF); setup +19.3 ps
   * - Bus plan
     - pass
   * - Latency, RTL and routed netlists
     - pass: west 4 edges, east 2 edges, equal for all four tiles
   * - Hand-off (``make handoff``)
     - not run

Every flat hold miss is an input port into a top register:
``s_axi_awaddr[4]`` to ``u_axi/reg_ochan[8]`` (-14.3 ps at SS, +18.2 ps
in the top's own sign-off run), ``lnk_data[64]`` to
``u_ingress/beat_data[64]`` (-7.0 ps at FF), and ``lnk_dest[1]`` and
``lnk_kind[1]`` into ``u_ingress/act_valid[*]`` in shift mode. The port
delays count from the register nearest the mean clock arrival
(``at_mean_arrival`` of sign-off's ``sdc.tcl``). At the top alone that
mean leaves the tile blocks out, since they are macros there; in the flat
netlist it takes the tiles' 19,888 registers, which sit about 40 ps ahead
of the top's own at SS by design (the tile-launch registers run 60 ps
late, the other port registers 40 ps). The flat reference is therefore
earlier, by 32.5 ps on ``s_axi_awaddr[4]`` at SS, and the inputs' hold is
shorter by as much. Release 1.0 passed flat timing because its
input ports carried 2,581 hold buffers at 49.7 ps of mean slack. The 1.1
ECO stage repairs input hold to 8 ps against the top's own reference, so
the flat run finds the difference. The ECO or patch stage has to repair the
inputs' hold against the flat reference as well. Extra hold uncertainty
at the capturing registers' clock pins, as the patch stage gives the
tiles' clock pins, would also tighten the scan steps into those
registers, so the fix should shift only the ports' minimum input delay.

That was tried once, by hand, on the scratch ECO database of
``runs/eco_clock_rules.rst``: the patch stage repaired hold with every
input's minimum delay 33 ps earlier (all inputs but ``clk`` and the
resets). It inserted 200 hold cells in place of 10 and routed, but setup
fell from +13.6 to -113.5 ps on link inputs whose nets also feed other
registers (``lnk_dest[0]`` to ``u_ingress/act_valid[0]``, ``lnk_addr[7]``
to ``u_store/pending_address[7]``), since the 380 ps input budget leaves
little room once hold must be met against a reference 33 ps earlier. The
change was not kept. A fix has to narrow the difference between the two
references instead, for example through the clock arrival of the
registers that capture the inputs, within the port register skew limit.
Flat timing of the build's own ``final.v`` and ``final.spef`` with the
tile's sign-off netlist and parasitics gave the same three misses as the
run above (-14.3, -7.0 and -8.6 ps), so the flow's extraction and
sign-off's agree here.

``check_floorplan.tcl`` traced the scan chains through buffers only, so it
stopped at the first delay cell that hold repair had put on a chain (4 of
4 tile chains broken, 1,033 of 4,972 flops reached) while the scan shift
simulation passed. The trace now passes ``HB1xp67`` to ``HB4xp67`` as
well, and both levels pass.

A first attempt at the own checks ran ``make check-final`` at 4 threads.
The stage hashes count the thread count, so make began to rebuild the
tile from its floorplan and was stopped in its global route. It had
rewritten the tile's databases up to ``cts.odb``; ``droute.odb``,
``eco.odb``, ``final.odb``, the views and the GDS, which every figure
above comes from, were not touched.
