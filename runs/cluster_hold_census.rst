Hold census of the top: which paths set the 7,521 hold buffers
==============================================================

The top carries 7,521 hold buffers named ``hold<N>`` (at least 7,775 with
those inside modules, see below) against a target of 2,500. This record
classes them by the paths they pad, on the databases of
``runs/cluster_port_lag.rst`` (top at ``a470c1e``; the release build of
``623e528`` gave the same tree database and the same final netlist).
Nothing was rebuilt for it: it is a study for the next build.

``scripts/hold_census/run.sh`` runs ``hold_census.tcl`` twice:

- on ``cts_tree.odb``, the tree stage before its hold repair, with the
  placement parasitics that the repair saw: every endpoint under the
  flow's 15 ps hold margin, with the delay it lacks;
- on ``final.odb`` with ``final.spef``: every chain of hold buffers, classed
  by the worst hold path through its last buffer.

Both runs take the flow's constraints (``scan_en`` and ``test_mode`` free,
so shift paths are timed), the tree propagated, SS and FF. A start or end
is an input or output port, a tile pin, a memory, a clock gate, a lockup
latch, or a register of the top: one of the 2,240 that launch into the
tiles, one of the 600 other port registers, or one of the 1,112 others.
``(scan in)`` marks an end at a scan flop's ``SI`` pin.

Census
------

``build/hold_census/final.log``::

    Hold census at final: chains of hold buffers, buffers, mean routed hold slack (ps)
      input port -> launch register                 3 chains     11 buffers   103.4 ps mean slack
      input port -> port register                 557 chains   2581 buffers    49.7 ps mean slack
      launch register -> launch register (scan in)    911 chains   2961 buffers    24.1 ps mean slack
      launch register -> other register (scan in)     22 chains     33 buffers    18.7 ps mean slack
      launch register -> port register (scan in)      6 chains     15 buffers    28.5 ps mean slack
      no timed path                                 2 chains     10 buffers     0.0 ps mean slack
      other register -> launch register            97 chains    123 buffers    33.6 ps mean slack
      other register -> launch register (scan in)     90 chains    600 buffers    24.7 ps mean slack
      other register -> other register              4 chains      5 buffers    13.8 ps mean slack
      other register -> other register (scan in)    179 chains    417 buffers    25.2 ps mean slack
      other register -> port register             116 chains    121 buffers    35.7 ps mean slack
      other register -> port register (scan in)     86 chains    422 buffers    29.2 ps mean slack
      port register -> launch register             13 chains     13 buffers    47.8 ps mean slack
      port register -> launch register (scan in)      8 chains     46 buffers    29.6 ps mean slack
      port register -> other register (scan in)     10 chains     16 buffers    29.5 ps mean slack
      port register -> port register                7 chains      7 buffers    58.4 ps mean slack
      port register -> port register (scan in)     41 chains     46 buffers    23.4 ps mean slack
      tile -> lockup latch                          4 chains      9 buffers    11.0 ps mean slack
      tile -> other register                       57 chains     85 buffers    19.5 ps mean slack
    HOLD CENSUS final: 2213 chains, 7521 buffers

``build/hold_census/cts_tree.log`` (the tree stage inserted 5,739)::

    Hold census at cts_tree: endpoints under the 15 ps hold margin, lacking (ps)
      input port -> launch register                36 endpoints        378 ps lacking
      input port -> other register                  4 endpoints        272 ps lacking
      input port -> port register                 319 endpoints      24587 ps lacking
      launch register -> launch register (scan in)    894 endpoints      18106 ps lacking
      launch register -> other register (scan in)     11 endpoints         48 ps lacking
      launch register -> port register (scan in)      6 endpoints        105 ps lacking
      other register -> launch register           117 endpoints       1668 ps lacking
      other register -> launch register (scan in)     90 endpoints       6053 ps lacking
      other register -> other register             15 endpoints        167 ps lacking
      other register -> other register (scan in)    162 endpoints       2067 ps lacking
      other register -> port register             133 endpoints       3113 ps lacking
      other register -> port register (scan in)     86 endpoints       3462 ps lacking
      port register -> launch register             22 endpoints        190 ps lacking
      port register -> launch register (scan in)      8 endpoints        315 ps lacking
      port register -> other register (scan in)      7 endpoints         50 ps lacking
      port register -> port register (scan in)     38 endpoints        157 ps lacking
    HOLD CENSUS cts_tree: 1948 endpoints

By kind:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints short at the tree stage
     - Delay lacking there
     - Buffers in the routed top
   * - Scan shift, into ``SI``
     - 1,302
     - 30,363 ps
     - 4,556 (61%)
   * - Input ports into the top's registers
     - 359
     - 25,237 ps
     - 2,592 (34%)
   * - Register to register, functional
     - 287
     - 5,138 ps
     - 269
   * - Tile outputs into the top's registers and latches
     - none
     - none
     - 94 (added by the ECO rounds)
   * - On no timed path
     - none
     - none
     - 10

A ``BUFx2`` gives about 9.7 ps at FF. The tree stage's 60,738 ps lacking
(summed over endpoints) is about 6,260 buffers' worth; the repair inserted
5,739, and the ECO and patch stages added 1,782.

Mean clock arrival at the registers (sign-off's midpoint of early and
late, SS), from the same databases::

    tree stage: launch 514.2 ps, port 493.8 ps, other 453.9 ps, all 494.2 ps
    routed:     launch 559.2 ps, port 517.4 ps, other 483.3 ps, all 531.5 ps

Cells inside modules
--------------------

The census above counts cells whose names begin with ``hold``. The repair
names a cell inside a module that the netlist keeps ``<module>/hold<N>``,
and the census missed those: at the release's tree stage there were 254
of them beside 5,485 named ``hold<N>`` (5,739 inserted). The release's
routed top therefore has at least 7,775 hold buffers, not 7,521; its exact
count was not taken again, since its routed database was not rebuilt
here. ``hold_census.tcl`` now counts both kinds.

What the margin adds
--------------------

The tree stage repairs hold to a 15 ps margin on top of the constraints'
8 ps hold uncertainty. The census at the tree stage was run again with a
column for the endpoints whose hold slack was 0 ps or more, which the
margin alone sent to the repair. It ran on this machine on the release
flow's own tree stage (commit ``623e528``, 4 threads, on the top placed
again from the release tile's views): that stage inserted the same 5,739
hold buffers, and the census gave the same endpoints and figures as
above. Of the 1,948 endpoints, 646 lacked the margin only: 373 of the 894
scan steps within the launch registers, 79 of the 162 within the other
registers, and 14 of the 319 input endpoints. The tile's census
(``runs/tile_hold_census.rst``) measures what routing takes from the tree
stage's slack.

What sets the floor
-------------------

**Scan shift hold, 4,556 buffers.** The top's chains are cut at global
placement from a west-to-east walk over the placed flops
(``stitch_scan_chains_to`` in ``flow/common/scan.tcl``, columns, not by
clock gate), before the tree exists. A chain that steps from a register
on an early leaf to one on a later leaf needs the skew as delay on the
``SI`` path, since the step is a direct ``QN`` to ``SI`` wire. The tree
runs the launch registers 60 ps and the port registers 40.3 ps late on
purpose, and after routing the other registers sit 34 to 76 ps ahead of
those groups, so every step from the other registers into them pays it.
An example from the routed top at FF (``report_checks -path_delay min -to
*/SI``): ``u_store/wgt_data[41]`` is clocked at 307.2 ps and
``u_ingress/act_addr[4]``, next in its chain, at 383.8 ps; five hold
buffers carry the step, and the slack is 3.3 ps. Within the launch
registers (2,961 buffers) the mouth stations' leaves spread from 507.5 to
603.9 ps at SS after routing, and the walk crosses leaves.

**Input ports into port registers, 2,592 buffers.** The inputs' minimum
delay is 0 ps from sign-off's mean clock arrival, which the SDC takes as
the clock pin of the register nearest that mean at both corners
(``at_mean_arrival``). A hold check takes the reference's early arrival
(5% derate down) and the capture register's late one (5% up), and the
timer removes no reconvergence pessimism between an input delay's
reference pin and the capture clock, though both share the trunk. On the
routed top, ``lnk_data[165]`` into ``u_ingress/beat_data[165]`` at FF has
its reference at 338.8 ps and its capture at 380.7 ps with 0.0 ps removed,
where a register-to-register path removes 12.9 ps. At the tree stage the
chosen reference, ``u_broadcast/half_channels[0]``, was 425.7 ps early at
SS (about 448 ps at its midpoint, 46 ps under the 494.2 ps mean), and the
capture ``u_ingress/beat_data[90]`` 525.9 ps late, so ``lnk_data[90]`` was
-94.3 ps and the repair padded such paths with up to 11 buffers. After
routing the reference sits about 10 ps under the mean (FF), and these
chains hold 49.7 ps of slack on average against the 8 ps margin, so many
of their buffers are more than the routed top needs; the census does not
say how many.

**Register to register, 269 buffers, and tile outputs, 94.** These are
the functional paths between groups that run at different lags (other
registers into launch and port registers), and the tiles' outputs into the
egress and the lockup latches. They alone would sit far under 2,500.

What the next build can change
------------------------------

- Stitch the top's chains after the tree, or in order of clock arrival
  group by group (the other registers, then the port registers, then the
  launch registers, each by leaf), so that a step seldom goes from an
  early leaf to a later one; the scan shift simulation and sign-off's
  scan checks judge the new order. The census does not say how many of
  the 4,556 would stay.
- Repair the input ports' hold on routed parasitics (the ECO stage) and
  not at the tree stage, whose reference register sat 46 ps under the
  mean. The 0 ps minimum input delay is the interface's budget and stays,
  and the missing reconvergence credit (about 40 ps at FF in the example)
  stays a floor for every input into a register near the mean.

Neither change was built or judged here.
