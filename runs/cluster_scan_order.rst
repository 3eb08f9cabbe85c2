Top trial: scan order by clock arrival, input hold at the ECO stage
===================================================================

The hold census (``runs/cluster_hold_census.rst``) puts 4,556 of the top's
7,521 hold buffers on scan shift steps between leaves that the tree clocks
apart, and 2,592 on input ports that the tree stage padded against a
reference register 46 ps under the mean. This trial changes the top's
tree stage for both causes and builds the top again from its placed
database of ``runs/cluster_port_lag.rst`` (the tile unchanged), by hand,
stage by stage, at 7 threads beside the release build's 8.

Changes
-------

- ``flow/npu_cluster/restitch.tcl``: once the tree is built, each of the
  16 chain segments keeps its registers, its start (the net at its first
  ``SI``, after the wire buffers from the lockup latch) and its end (the
  ``scan_out`` buffer), and runs through its leaves from the latest mean
  clock arrival to the earliest, each leaf's registers in the walk's
  order. Every step then goes to a leaf clocked no later.
- ``flow/npu_cluster/cts.tcl``: the tree stage's hold repair leaves the
  input ports out (``set_false_path -hold -from [all_inputs -no_clocks]``,
  for that repair only); the ECO stage repairs them on extracted
  parasitics with the full SDC.
- ``flow/common/groute.tcl``: where the incremental global route after
  repair ends congested (GRT-0116), every net is routed again.

Tree stage and global route
---------------------------

Two runs of the tree stage: the scan order alone (4 threads), and both
changes (7 threads), against the last build (8 threads).

``build/npu_cluster/logs/cts.log``::

    Scan restitch: 16 chains, 3932 flops, steps to a clock more than 5 ps later: 486 before, 0 after
    [INFO RSZ-0032] Inserted 2510 hold buffers.      (scan order alone)
    [INFO RSZ-0032] Inserted 819 hold buffers.       (both changes)

.. list-table::
   :header-rows: 1

   * - Figure
     - Last build
     - Scan order alone
     - Both changes
   * - Hold buffers at the tree stage
     - 5,739
     - 2,510
     - 819
   * - Scan ``SI`` endpoints under the 15 ps margin before repair
     - 1,302 (30,363 ps lacking)
     - 102 (1,200 ps)
     - 102 (1,200 ps)
   * - Global route, first pass
     - no overflow, setup -49.4 ps
     - no overflow, setup -34.9 ps
     - no overflow, setup -54.8 ps
   * - After repair
     - setup +11.2 ps, hold -47.5 ps
     - setup +19.9 ps, hold -61.6 ps
     - incremental route congested; full route no overflow, setup +9.9 ps,
       hold -105.0 ps (inputs left to the ECO stage)
   * - Wire length at global route
     - 691,650 um
     - 700,772 um
     - 694,459 um
   * - Cells after global route
     - 27,199
     - 24,043
     - 22,319

The scan shift simulation (``scripts/scan_shift/run.sh``) on the netlist of
the scan-order tree stage, with the tile's routed netlist, shifted all
23,820 flops through their chains at their traced lengths and inversions
(SCAN SHIFT PASS).

Routing and ECO
---------------

Detailed route: 35 minutes at 7 threads, no violation left. ECO stage
(``build/npu_cluster/logs/eco.log`` and, for round 2, ``eco_resume.log``)::

    Routed before ECO: setup 29.2 ps, hold -95.6 ps
    Clock trim: target 516.4 ps at slow, 364.9 ps at fast, 67 taps -86.5 (clk_tap_37) to +57.1 ps early
    Clock trim: 1 delay stages added, 24 removed, 38 taps late with none to shed
    [INFO RSZ-0032] Inserted 3228 hold buffers.
    ECO round 1: 4209 nets touched
    Routed after ECO round 1: setup 27.7 ps, hold -3.7 ps
    ECO resumed after round 1: setup 27.7 ps, hold -3.7 ps
    ECO round 2: 658 nets touched
    Routed after ECO round 2: setup 34.1 ps, hold 3.0 ps

Round 2's session was first killed by the kernel for want of memory (the
ECO's 16 GB beside two sign-off runs); it was run again by hand from the
state that round 1 saved, with ``ECO_RESUME=1``.

Cells named ``hold*`` in each database (the repair's own "Inserted" lines
count more than stay in the database, at both builds):

.. list-table::
   :header-rows: 1

   * - Database
     - Last build (release 1.0)
     - Trial
   * - Tree stage, ``cts.odb``
     - 5,485
     - 420
   * - ECO stage, ``eco.odb``
     - 7,461
     - 3,508
   * - Final
     - 7,521
     - not built

Hold census of the trial's ECO database (``hold_census.tcl`` on
``eco.odb`` with ``eco.spef``)::

    input port -> launch register                 4 chains     11 buffers    77.1 ps mean slack
    input port -> port register                 578 chains   2743 buffers    19.5 ps mean slack
    launch register -> launch register (scan in)     80 chains    225 buffers    24.3 ps mean slack
    launch register -> other register (scan in)      2 chains      4 buffers    11.2 ps mean slack
    launch register -> port register (scan in)      6 chains     12 buffers    26.1 ps mean slack
    memory -> other register                    115 chains    115 buffers   113.1 ps mean slack
    no timed path                                 2 chains     10 buffers     0.0 ps mean slack
    other register -> launch register            67 chains     76 buffers    43.3 ps mean slack
    other register -> other register              8 chains     10 buffers    18.6 ps mean slack
    other register -> other register (scan in)     17 chains     29 buffers    23.4 ps mean slack
    other register -> port register             130 chains    132 buffers    31.5 ps mean slack
    port register -> launch register             10 chains     10 buffers    26.5 ps mean slack
    port register -> launch register (scan in)      3 chains     13 buffers    17.8 ps mean slack
    port register -> other register (scan in)      3 chains      6 buffers    16.7 ps mean slack
    port register -> port register                1 chains      1 buffers    61.1 ps mean slack
    port register -> port register (scan in)      5 chains      6 buffers    21.8 ps mean slack
    tile -> lockup latch                          4 chains     10 buffers    20.8 ps mean slack
    tile -> other register                       95 chains     95 buffers    27.6 ps mean slack
    HOLD CENSUS final: 1130 chains, 3508 buffers

Scan shift steps now carry 295 buffers (4,556 in the last build). The
input ports carry 2,754, about as many as before (2,592), but repaired on
routed parasitics they hold 19.5 ps of slack on average, not 49.7 ps,
against the 8 ps margin: most of them the routed top needs. They set the floor above 2,500: each input's
minimum delay is 0 ps from a register's clock pin, the hold check takes
that pin's early arrival and the capture register's late one with no
reconvergence credit, and at FF that is about 42 ps of the shared trunk
(``runs/cluster_hold_census.rst``), some five ``BUFx2`` per input bit.
The 115 buffers from the memories into the top's registers, at 113.1 ps
of mean slack, were not read further.

Patch stage
-----------

``build/npu_cluster/logs/patch.log`` (7 threads)::

    Patch, before: setup 34.1 ps, hold 3.0 ps
    Patch: clock leaves split 1
    Patch: 11 early leaves delayed
    Patch: launch leaf clkbuf_4_8_0_clk_tap_56_net, u_tile1/wgt_data[124] at 14.5 ps after its tile's mean at FF, 1 stages
    Patch: 29 launch leaves delayed
    Patch: 0 late chain ends moved
    Patch: 5 nets over 288 ps of slew
    [INFO RSZ-0032] Inserted 79 hold buffers.
    Patch: 224 nets touched
    Patch, after: setup 16.3 ps, hold 1.1 ps

The 29 launch leaves are all at tile 1 (taps 13, 56, 57 and 58), whose
data inputs changed 14.5 to 23.6 ps after the tile's registers' mean at
FF on the ECO database, some under the tile's 20 ps. The release's patch
delayed 2. Why the trial's ECO left tile 1's launch taps earlier was not
read. The stages cost setup: +16.3 ps after the patch against +34.1 ps
before it. The patched database holds 3,570 cells named ``hold*``
(7,521 in the release's final database).

What is left
------------

The final stage ran (2 minutes) and then ``signoff run
signoff/npu_cluster.toml --only slack,clocks,electrical -j 12 --out
build/signoff_trial``::

    FAIL  slack        44 of 45 items passed, 124 s
            fail setup/func/SS: -0.001322 ns (at least 0), lnk_kind[1] to u_store/pending_address[5]$_DFFE_PP_/D;
            1 of 10693 endpoints miss, by 0.001322 ns in all
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  clocks       10 of 10 items passed, 188 s
    figures: period_ns=0.9434 setup_slack_ns=-0.001322 hold_slack_ns=0.001106

The one setup miss is an input path with the 380 ps link budget that now
runs through five hold buffers (about 105 ps at SS), four of them on the
input's own net, which the ECO stage put there for the hold of another
register that the input reaches. The hold repair of the input ports at
the ECO stage must place its buffers at the capture registers, or setup
repair must follow it, before this flow can be released. Port register
skew, clock slew and the electrical checks pass. The other groups,
flat timing and the own checks have not run on this database, and the
scan order has been judged by the scan shift simulation at the tree stage
only. The next release builds this flow from an empty folder and judges
it in full.
