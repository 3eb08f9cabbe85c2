Hold census of the tile: which paths set its 3,041 hold buffers
===============================================================

Release 1.0's tile carries 3,041 hold buffers: the tree stage's repair
inserted 3,031 and the ECO stage 10. The repair names a cell ``hold<N>``,
or ``<module>/hold<N>`` inside a module that the netlist keeps (119 of
them here). Four copies make 12,164 of the cluster's cells. This record classes them
by the paths they pad, before any change to the flow, so that each change
can be judged against it.

The tile was built again from an empty folder on this machine (15 cores,
48 GB) by ``make tile THREADS=8`` at commit ``482b005``, whose tile flow is
release 1.0's. The run took 66 minutes. Its ``final.odb`` has the same MD5
sum as release 1.0's (``f174ffe2...``), so this machine repeated the
release's tile exactly at 8 threads. Detailed route started from 11,862
violations, as in the release.

``scripts/hold_census/run.sh npu_tile`` runs ``hold_census.tcl`` on
``cts_tree.odb`` (before the tree stage's hold repair, with the placement
estimate that the repair saw) and on ``final.odb`` with ``final.spef``. A
port register is one reached from a data or scan input, or reaching an
output, through logic. ``(scan in)`` marks an end at a scan flop's ``SI``
pin. The tree stage repairs to a 15 ps margin on top of the constraints'
8 ps hold uncertainty, and "margin only" counts the endpoints whose hold
slack was 0 ps or more, which the margin alone sent to the repair.

Census
------

``build/hold_census/npu_tile/cts_tree.log``::

    Hold census at cts_tree: endpoints under the 15 ps hold margin, lacking (ps)
      input port -> other register (scan in)        1 endpoints          3 ps lacking      1 margin only
      input port -> port register                 474 endpoints       7379 ps lacking    196 margin only
      other register -> memory                     13 endpoints        157 ps lacking      8 margin only
      other register -> other register             51 endpoints        199 ps lacking     50 margin only
      other register -> other register (scan in)    645 endpoints       3764 ps lacking    576 margin only
      other register -> port register (scan in)      1 endpoints          8 ps lacking      1 margin only
      port register -> memory                     117 endpoints        776 ps lacking     99 margin only
      port register -> other register (scan in)      2 endpoints         11 ps lacking      2 margin only
      port register -> port register (scan in)     77 endpoints        366 ps lacking     72 margin only
    HOLD CENSUS cts_tree: 1381 endpoints, 1005 lacking the margin only

``build/hold_census/npu_tile/final.log``::

    Hold census at final: chains of hold buffers, buffers, mean routed hold slack (ps)
      input port -> port register                1079 chains   1821 buffers    37.9 ps mean slack
      input port -> port register (scan in)         5 chains     11 buffers    49.7 ps mean slack
      other register -> memory                     33 chains     51 buffers    30.9 ps mean slack
      other register -> other register             43 chains     43 buffers    25.5 ps mean slack
      other register -> other register (scan in)    669 chains    871 buffers    24.0 ps mean slack
      other register -> port register (scan in)      1 chains      1 buffers    20.3 ps mean slack
      port register -> memory                     145 chains    168 buffers    17.6 ps mean slack
      port register -> other register (scan in)      2 chains      3 buffers    25.6 ps mean slack
      port register -> port register (scan in)     58 chains     72 buffers    23.5 ps mean slack
    HOLD CENSUS final: 2035 chains, 3041 buffers

.. list-table:: By kind
   :header-rows: 1

   * - Paths
     - Endpoints short at the tree stage (margin only)
     - Buffers in the routed tile
     - Mean routed hold slack
   * - Input ports into port registers
     - 475 (197)
     - 1,832 (60%)
     - 37.9 to 49.7 ps
   * - Scan shift, into ``SI``
     - 725 (651)
     - 947 (31%)
     - 20.3 to 25.6 ps
   * - Registers into the memories
     - 130 (107)
     - 219
     - 17.6 to 30.9 ps
   * - Register to register, functional
     - 51 (50)
     - 43
     - 25.5 ps

Causes
------

**Input ports, 1,832 buffers.** The tile's inputs have a 20 ps minimum
delay from sign-off's mean clock arrival, referenced to the register
nearest that mean, and the port registers capture them. At the tree stage
474 such endpoints were short, by 15.6 ps on average with the margin, and
the repair gave them 1,821 buffers, about 21,000 ps of delay at FF for
7,379 ps lacking. After routing these chains hold 37.9 ps of slack on
average against an 8 ps margin, so most of their delay is more than the
routed tile needs. The top's census (``runs/cluster_hold_census.rst``)
found the same on its inputs (49.7 ps), where the reference register sat
46 ps under the mean in the placement estimate.

**Scan shift, 947 buffers.** The chains are cut at global placement,
grouped by clock gate, before the tree exists. The tree then splits each
gate into copies of at most 24 registers and leaves of at most 20, so a
chain steps between leaves whose clocks differ. 232 steps go to a clock
more than 5 ps later (``restitch_by_clock`` counts them). Of the 725 short
scan endpoints, 651 had hold slack of 0 ps or more and were sent to the
repair by the margin alone.

**Memories, 219 buffers.** The memories are clocked 100 ps ahead of the
registers (``memory_clock_lead``), so their 50 ps hold at every corner is
mostly met by the lead. 107 of the 130 short endpoints lacked the margin
only.

**Margins.** 1,005 of the 1,381 endpoints short at the tree stage had hold
slack of 0 ps or more: the 15 ps margin alone sent them to the repair.
The ECO stage repairs to 8 ps, which flat timing takes inside the tile
(hold inside a block reads 4 to 6 ps worse in flat timing than alone).
What routing takes from the tree stage's slack was measured with
``hold_slacks.tcl`` on ``cts.odb`` (placement estimate, after the tree
stage's repair) and on ``droute.odb`` extracted, and compared by
``hold_drift.py`` (``build/hold_census/npu_tile/drift.log``)::

    Hold drift: 6193 endpoints within 35 ps at the tree stage
       50.0% of them lost at most    0.1 ps
       90.0% of them lost at most    1.4 ps
       99.0% of them lost at most    4.4 ps
      100.0% of them lost at most   56.3 ps

So the tree stage needs the ECO stage's 8 ps and about 4 ps for routing,
12 ps in all, not 15.

Delay cells
-----------

The platform's don't-use list bars every ``xp`` cell, the kit's delay
cells ``HB1xp67`` to ``HB4xp67`` among them, and the flow loads only LVT
and SLVT. From the kit's Liberty at a 10 ps input slew and 1 fF load, the
shortest delay (ps) and the area (um2):

.. list-table::
   :header-rows: 1

   * - Cell
     - FF
     - SS
     - TT
     - Area
   * - ``BUFx2_ASAP7_75t_L``
     - 11.5
     - 19.3
     - 14.6
     - 0.073
   * - ``HB1xp67_ASAP7_75t_L``
     - 13.5
     - 24.4
     - 17.7
     - 0.058
   * - ``HB2xp67_ASAP7_75t_L``
     - 19.4
     - 34.8
     - 25.1
     - 0.073
   * - ``HB3xp67_ASAP7_75t_L``
     - 25.8
     - 46.4
     - 33.4
     - 0.087
   * - ``HB4xp67_ASAP7_75t_L``
     - 32.9
     - 59.1
     - 42.4
     - 0.102
   * - ``HB4xp67_ASAP7_75t_R``
     - 39.5
     - 78.6
     - 53.5
     - 0.102

``HB4xp67`` in LVT leaks 0.36 nW at TT against 1.34 nW for ``BUFx2``, so a
picosecond of hold costs a tenth of the leakage and half of the area. The
RVT cell gives 20% more delay again, but loading RVT would add a third
library set to every stage and view, so RVT stays out.

Trials on the release's placed tile
-----------------------------------

The tree stage was run again on the release's ``placed.odb``, at 3 or 4
threads, from a copy of the flow with the chains ordered by clock arrival
after the tree (``restitch_by_clock``, as at the top) and hold repair
with or without the delay cells. Only the tree stage was run. Hold cells
are counted by name in ``cts.odb``, at the top level only, so the
figures below leave out the cells named inside modules (88 with the
delay cells at 15 ps, where the repair reported 851 inserted).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Margin
     - Hold cells
     - Cell area (um2)
     - Setup after repair
   * - release 1.0
     - 15 ps
     - 2,913 ``BUFx2``
     - 5,305.5
     - +11.3 ps
   * - scan order by clock, ``BUFx2``
     - 15 ps
     - 2,011 ``BUFx2``
     - 5,241.9
     - +10.0 ps
   * - scan order by clock, delay cells
     - 15 ps
     - 763 ``HB4xp67``
     - 5,171.1
     - -3.6 ps
   * - same, repair may not break setup
     - 15 ps
     - 762 ``HB4xp67``
     - 5,171.0
     - +1.1 ps
   * - scan order by clock, delay cells
     - 8 ps
     - 587 ``HB4xp67``
     - 5,146.5
     - +10.0 ps

The repair chose ``HB4xp67`` for every cell. Ordering the chains by clock
took the steps to a later clock from 232 to 0. With the delay cells, each
picosecond of tree margin cost about 25 cells (763 at 15 ps, 587 at
8 ps). Allowed to break setup (``-allow_setup_violations``, as the flow
had it), the repair left setup at -3.6 ps, since a delay cell adds 59 ps
at SS; without it, the same number of cells left +1.1 ps.

Not run here: routing, pin access and DRC of the delay cells, which only a
routed build shows, and the top's tree stage with them.
