Fifth routed top (stopped)
==========================

The fifth pass changed only the top's ECO stage (``flow/common/eco.tcl``
and the top's ``flow/npu_cluster/route_rules.tcl`` and ``buses.tcl``, commits
``9794f7a`` and ``885c68a``), aimed at the fourth pass's open items
(``runs/cluster_fourth_pass.rst``). It ran at 8 threads. The tile was built
again from its floorplan, since the build folder held floorplan to tree
databases of a stopped 4-thread run; its global route did not come out
byte for byte as before, but its ECO stage did, so its final database and
views equal the fourth pass's (SHA-256 of ``final.odb`` ``4c28ef29...``,
the one that the tile's whole sign-off run passed). The top's global route
ran again for its changed rules and came out byte for byte as before, so
the top started again from the fourth pass's detailed route.

The first ECO round completed; the second round's detailed route stopped
with a segmentation fault, and the stage's database was lost. The flow is
back to the fourth pass's ECO stage (commit ``b2265d9``), so that a make
completes, and the changes are kept in the two commits above for a later
pass. No sign-off figure comes from this pass.

What the fourth pass showed
---------------------------

These were read on the fourth pass's routed database (``eco.odb``,
``final.odb``) and its extraction, in OpenROAD, and on that pass's
sign-off reports.

- Sign-off's clock arrivals are 0.941 times the flow's on the same
  parasitics: the reference register ``u_mouth2/tile_wgt_data[182]`` is at
  573.2 ps at SS in OpenROAD (with the flow's extraction and with
  sign-off's own SPEF alike) and at 539.7 ps in sign-off; the earliest
  port register at 517.0 ps and 486.3 ps; the latest clock pin at 638.4 ps
  and 601.0 ps. The flow reads the late arrival, with the SDC's 5% late
  derate; sign-off takes each register midway between its early and late
  arrival, as the hand-off's clock report does (``npu_cluster.clock.rpt``,
  "midway between early and late", 539.7 ps). The ratio is the same for
  every pin read, so balance read in the flow holds in sign-off. This is
  the 34.6 ps that the fourth pass's record left untraced.
- The port register skew miss (``u_ingress/act_addr[0]``) sits under
  ``clk_tap_73``, 33.6 ps early at SS. The trim of the second round had
  read that tap 16.3 ps late (SS and FF summed) and shed a stage, because
  it took a stage as 32 ps summed (the settings' 20 ps at SS and 12 ps at
  FF); on the routed chain ahead of the tile tree a stage measures
  38.5 ps summed, and at that size the tap would have kept its stage.
- Eight of the ten taps left late with nothing to shed were lower taps of
  two clock gates of the mouth stations (``clk_gate_29``, ``clk_gate_37``),
  whose gates' own taps the trim did not touch; the gates' taps carry
  2 and 6 delay stages.
- The clock slew miss at mouth station 3 is one leaf of ``clk_tap_31``: a
  BUFx12 on 20 registers over 67 um, 99.9 ps at SS in the flow. Two more
  leaves read 62.4 and 63.1 ps at SS.
- Each tile clock pin has a leaf buffer of its own
  (``clk_trunk_tile_0_0`` to ``clk_trunk_tile_1_1``), below the eight
  shared delay stages. Resizing a leaf from BUFx12 to BUFx2 moves its tile
  pin by less than 10 ps either way, so a stage ahead of the leaf is the
  only useful step.
- The view-based hold check at a tile's data input is 96.3 ps of
  library hold after the tile's clock pin at FF; flat timing read those
  paths 8.2 ps worse than the top did.

Changes tried
-------------

In the ECO stage's clock trim (``level_clock_trim``):

- The delay of one stage is measured on the routed chain ahead of the tile
  tree (38.5 ps summed on the fourth pass), in place of the settings'
  figure.
- Each tile's clock pin is trimmed on its own: every tile's registers are
  brought to the same arrival by BUFx4 stages ahead of its leaf, and the
  stages that all four would get stay in the shared chain, which sheds
  first.
- A clock gate's tap takes the median of the taps below its gate: it gains
  or sheds stages, or in the first round, late by more than a stage with
  none to shed, hangs one strip level higher. A register tap late by more
  than its stages plus one moves up likewise, in the first round only.
- In the first round, clock leaves over 55 ps of slew at SS are split; the
  leaf buffer stays where it was routed, since the stage moves only new
  and resized cells.

In the ECO's repairs:

- The first round's slew repair takes every net into a tile, not only the
  bus nets (2,268 nets on the fourth pass's database).
- The repairs see 18 ps of hold uncertainty at the tiles' clock pins, in
  place of the SDC's 8 ps (``level_eco_constraints``). A clock uncertainty
  on a pin replaces the clock's for the checks captured there, so only
  paths into the tiles get the margin; a check on the fourth pass's
  database moved the worst hold into tile 0 from +8.0 ps to -2.0 ps and
  left the paths out of the tile at +22.2 ps. Sign-off reads the SDC
  alone.

Dry runs of the trim on the fourth pass's routed database (round 1 and
round 2 settings, no routing) split three leaves, put the tile pins
33 ps apart (summed) in place of 78 ps, moved four gates' taps by a stage
each, and left 2 taps late with nothing to shed in place of 8.

What the run did
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - ECO, extracted, before the rounds
     - +12.2
     - -37.9
     - the fourth pass's figures (same detailed route); the hold figure
       now counts the 18 ps at the tile clock pins
   * - first round
     - +26.2
     - -47.9
     - 3 leaves split; tile pins 871.3 to 938.6 ps summed, one shared
       stage added and 1, 2, 0, 0 stages at the four tiles; five clock
       gates' taps two stages later, four one stage earlier (shed), four
       unchanged; 24 delay stages added and 11 removed; 5,088 hold buffers on 1,880 endpoints; 8,277 nets
       rerouted, detailed route to 0 violations
   * - second round
     -
     -
     - tile pins 953.9 to 999.3 ps summed before its trim; taps -66.6 to
       +103.7 ps early (summed); 4,132 hold buffers on 1,190 endpoints;
       6,909 nets touched; the detailed route stopped in pin access
       (``Signal 11``, ``FlexPA::genInstRowPattern``), make deleted
       ``eco.odb``

Lines of the stage's log (``build/npu_cluster/logs/eco.log``)::

    ECO constraints: hold uncertainty 18 ps at 4 block clock pins
    Routed before ECO: setup 12.2 ps, hold -37.9 ps
    Clock leaves split for slew on the routed parasitics: 3
    Clock trim: a delay stage is 39.0 ps (summed over the corners)
    Clock trim: target 527.6 ps at slow, 368.9 ps at fast, 61 taps -128.4 (clk_tap_1) to +29.4 ps early
    Clock trim u_tile0: registers at 871.3 ps (summed), -87.8 ps from wanted, 0 own stages, +1, shared +1
    Clock trim u_tile1: registers at 861.0 ps (summed), -98.1 ps from wanted, 0 own stages, +2, shared +1
    Clock trim u_tile2: registers at 938.6 ps (summed), -20.5 ps from wanted, 0 own stages, +0, shared +1
    Clock trim u_tile3: registers at 915.2 ps (summed), -43.9 ps from wanted, 0 own stages, +0, shared +1
    Clock trim: median tap -62.6 ps early (summed), tiles' registers moved +68.2 ps
    Clock trim: 24 delay stages added, 11 removed, 0 taps one strip level up, 4 taps late with none to shed
    [INFO RSZ-0046] Found 1880 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5088 hold buffers.
    ECO round 1: 8277 nets touched
    Routed after ECO round 1: setup 26.2 ps, hold -47.9 ps
    Clock trim: a delay stage is 38.8 ps (summed over the corners)
    Clock trim: target 573.6 ps at slow, 400.8 ps at fast, 61 taps -66.6 (clk_tap_17) to +103.7 ps early
    Clock trim u_tile0: registers at 966.6 ps (summed), +5.2 ps from wanted, 1 own stages, +0, shared +0
    Clock trim u_tile1: registers at 999.3 ps (summed), +37.9 ps from wanted, 2 own stages, -1, shared +0
    Clock trim u_tile2: registers at 977.3 ps (summed), +15.9 ps from wanted, 0 own stages, +0, shared +0
    Clock trim u_tile3: registers at 953.9 ps (summed), -7.5 ps from wanted, 0 own stages, +0, shared +0
    Clock trim: median tap +12.9 ps early (summed), tiles' registers moved -9.7 ps
    Clock trim: 23 delay stages added, 14 removed, 0 taps one strip level up, 5 taps late with none to shed
    [INFO RSZ-0046] Found 1190 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4132 hold buffers.
    ECO round 2: 6909 nets touched
    Signal 11 received

Three things this run showed, besides the crash:

- 18 ps at the tile clock pins was more than needed. The ECO repairs hold
  to its 8 ps margin on top of the uncertainty, so every path into a tile
  had to reach 18 ps above the SDC's requirement where 8.2 ps of flat
  timing gap called for about 10; that, and the clock edits, put 9,220
  hold buffers into the first two rounds (1,834 in the fourth pass's
  three).
- The taps do not stay where a trim puts them. Clock gates' taps that the
  first round moved by two stages read 60 ps the other way after the
  reroute (``clk_tap_12``: +59.5 ps early, two stages, then -62.3 ps), so
  the second trim's corrections were as large as the first's. Each trim
  rebuilds the clock nets that it touches, and their new routes differ
  by as much as the stage it adds.
- The tile pins came to 45 ps apart (summed) after one round, against
  78 ps before it; the second trim set stage counts that would have left
  about 23 ps.

The detailed router's crash was not traced: the database of that moment
was lost with the stage's, and a rerun of the same commit would take over
an hour to reach it.
