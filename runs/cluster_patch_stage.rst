Patch stage in the flow: sixth top build
========================================

Commit ``40e1c3a`` makes ``flow/npu_cluster/patch.tcl`` a stage of the
Makefile between the top's ECO and final stages. ``make cluster THREADS=8``
ran on the build folder of the fourth pass.

What make rebuilt
-----------------

- Top: global route, detailed route (52 min), ECO (three rounds,
  2 h 30 min), patch (about 60 min), final and GDS. The global route did not
  come out byte for byte as the fourth pass's, so the detailed route reran.
  The ECO stage ended at setup +9.7 ps and hold +6.9 ps (1,411, 402 and 18
  hold buffers in its three rounds), the fourth pass's figures.
- Patch stage (``build/npu_cluster/logs/patch.log``)::

    Patch, before: setup 9.7 ps, hold 6.9 ps
    Patch: clock leaves split 3
    Patch: leaf clk_split_4, 3 registers at 517.0 to 517.2 ps against a mean of 573.0 ps, one stage
    Patch: 3 nets over 288 ps of slew
    [INFO RSZ-0032] Inserted 306 hold buffers.
    Patch: 617 nets touched
    Patch, after: setup 9.3 ps, hold 4.6 ps

  0 router violations (``reports/patch_drc.rpt`` empty).
- Tile: its ECO and final stages reran as well. The stored hash of its ECO
  stage still held the content of the fifth pass's ECO code. The ECO output
  has the fourth pass's figures (setup +20.4 ps, hold +9.2 ps), but the
  database is not the same byte for byte: final.odb is ``eeebbcca...``
  against ``4c28ef29...``, and the GDS is ``ea27a5a7...`` against
  ``71771bff...``, the one that the tile's whole run judged. The tile's views
  were not rewritten, so the top was built on the fourth pass's tile views.

Sign-off (partial)
------------------

``signoff run signoff/npu_cluster.toml --only clocks,electrical,slack -j 12``
on the new top, with its own ``--out``::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row npu_cluster:electrical:slew/*: remove the row
    PASS  slack        45 of 45 items passed
    FAIL  clocks       10 of 12 items passed
            fail pending/port_skew/*: nothing fails under the pending row ...: remove the row
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
    figures: period_ns=0.9434 setup_slack_ns=0.009291 hold_slack_ns=0.004633

Every item under the three pending rows of the top passes on what make
built, so the three rows are removed from ``signoff/pending``. This is a
partial run. No whole run judged this top, and none judged the rebuilt
tile. The design is not signed off.

Not done in this build
----------------------

The whole sign-off of either level, flat timing, the own checks, the
hand-off and release 1.0 did not run. The next step is to bring back a tile
that a whole run has judged: either rerun the tile's whole sign-off and its
views (then the top rebuilds on them), or restore the fourth pass's tile.
After that come the whole runs of both levels.

Launch check analysis (read, not yet fixed)
-------------------------------------------

A probe on the patch trial's top read the earliest change at each tile data
pin's driver against the tile registers' mean (tile clock pin arrival plus
the tile view's insertion, 183.0 ps SS and 126.0 ps FF). Mouth station
register leaves spread about 373 to 408 ps at FF against a tile mean of
about 373 to 403 ps. The derivation of the tile's 20 ps in
``constraints/npu_tile.sdc`` leaves out the 5% early derate on the top's
clock path to the mouth station (about 19 ps at FF on a 390 ps path). That
derate, together with the leaf spread, explains the -9 ps that flat timing
reads. The two ways to fix it are a derivation that counts the derate, with
the tile closed again against it, or mouth station leaves delayed in the
patch stage, paid for with hold buffers on the bus-to-mouth hops. Neither
has been tried.
