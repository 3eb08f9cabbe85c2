Patch trial on the fourth pass's routed top
===========================================

``flow/npu_cluster/patch.tcl`` is a last-fix stage for the top's routed
database, tried here on the fourth pass's ``final.odb`` and ``final.spef``
(``runs/cluster_fourth_pass.rst``) in a separate checkout of commit
``b2265d9`` with its own build folder. It is not yet a stage of the
Makefile, so nothing that ``make`` builds and no figure of the README's
table comes from it. It ran at 8 threads:

    PATCH_DB=.../npu_cluster/final.odb PATCH_SPEF=.../npu_cluster/final.spef \
      PATCH_OUT=build/npu_cluster/final openroad -threads 8 flow/npu_cluster/patch.tcl

followed by ``flow/common/gds.sh npu_cluster`` in that checkout.

What it did
-----------

Each fix answers one of the fourth pass's misses, judged on the extracted
parasitics of the routed database::

    Patch, before: setup 9.7 ps, hold 6.9 ps
    Patch: clock leaves split 3
    Patch: leaf clk_split_4, 3 registers at 517.0 to 517.2 ps against a mean of 573.0 ps, one stage
    Patch: 1 early leaves delayed by a stage
    Patch: slew 420.0 ps at u_tile3/scan_in[1]
    Patch: slew 398.6 ps at u_tile3/scan_in[2]
    Patch: slew 303.9 ps at u_tile3/scan_in[3]
    Patch: 3 nets over 288 ps of slew
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0046] Found 124 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 127 hold buffers.
    Patch: 263 nets touched
    Patch, after: setup 9.3 ps, hold 7.2 ps

- The three clock leaves over 55 ps of slew at SS were split in two, the
  leaf buffer kept where it was routed. Two were the leaves of mouth
  station 3 with the 94.5 ps clock pins of sign-off.
- The three port registers that sign-off read 53.4 ps ahead of the mean
  (``u_ingress/act_addr``) hang on one leaf of their own (``clk_split_4``),
  56 ps ahead of the mean of the top's registers at SS in the flow's late
  measure; that leaf got one BUFx4 stage.
- The nets into tile 3's scan inputs read 304 to 420 ps of slew at the
  tile pins in the flow (sign-off judges the driver pin, 329 ps); the
  repair resized one driver.
- Hold was repaired with 10 ps of clock uncertainty at the tiles' clock
  pins (the SDC's 8 ps plus 2 ps) and the ECO's 8 ps margin: 127 buffers
  on 124 endpoints.

Only new and resized cells moved; the 263 touched nets were rerouted.
The detailed route took four iterations (328, 198, 197, 0 violations) and
about 45 minutes, the first iteration 16 minutes.

Sign-off on the patched database
--------------------------------

``signoff run signoff/npu_cluster.toml --only clocks,electrical,slack -j 12``
in that checkout, with the committed ``signoff/pending``::

    FAIL  electrical   13 of 14 items passed, 298 s
            fail pending/slew/*: nothing fails under the pending row npu_cluster:electrical:slew/*: remove the row
    PASS  slack        45 of 45 items passed, 298 s
    FAIL  clocks       10 of 12 items passed, 437 s
            fail pending/port_skew/*: nothing fails under the pending row npu_cluster:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row npu_cluster:clocks:slew/*: remove the row
    figures: period_ns=0.9434 setup_slack_ns=0.009306 hold_slack_ns=0.007156

Every item under the three pending rows of the top passes on the patched
database: data slew, port register skew and clock pin slew. Setup is
+9.3 ps at SS and hold +7.2 ps at FF.

Flat timing of the patched top (``scripts/flat_timing/run.sh`` with both
routed netlists and the parasitics of that partial sign-off run and of the
tile's whole run)::

    FLAT TIMING FAIL: func fast hold -0.1 ps at 1 endpoints; ...
      worst hold at FF  -0.1 ps  u_mouth2/tile_act_data[58]$_DFF_P_/QN -> u_tile2/act_data_q[58]$_DFF_P_/D
    Earliest input change at each tile after its registers' mean (at least 20 ps), FF
      u_tile0 -7.4 ps, u_tile1 6.0 ps, u_tile2 -8.6 ps, u_tile3 -8.0 ps

Setup meets in every session (+9.3 ps at SS in func), and hold meets at SS
and in shift. At FF one endpoint of tile 2 misses hold by 0.1 ps, against
20 endpoints and -1.3 ps before the patch: the 2 ps of extra uncertainty
at the tile pins was not quite enough for that path. The launch check still
fails at FF in func (as early as -8.6 ps against 20 ps), and also in the
func SS and shift FF sessions (as early as 9.1 ps and 4.2 ps), because the
mouth stations' registers still launch ahead of the tiles' registers; the
patch does not move the clock of the mouth stations.

Whole sign-off run of the patched top, in the trial checkout with the
three rows removed from its ``signoff/pending``
(``signoff run signoff/npu_cluster.toml -j 12``, 33 minutes)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  electrical   13 of 13 items passed, 519 s
    PASS  slack        45 of 45 items passed, 522 s
    PASS  clocks       10 of 10 items passed, 711 s
    PASS  lvs          7 of 7 items passed, 866 s
    PASS  routing      5 of 5 items passed, 1061 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 1957 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail npu_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       21 of 22 items passed, 0 s
            fail power_mw: 29.89, recorded as 282.85 (within 5.66)
    SIGNOFF FAIL npu_cluster (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Every group that judges the patched layout passed (27 in all, among them
DRC, LVS, routing, clocks, electrical and slack). The two failures come
from the trial checkout, which had no folder of the tile's own sign-off
run: without it the run could not see that the tile's GDS was judged, and
it counted no power for the tiles (29.89 mW against 282.85 mW), so this
run's power and IR figures leave the tiles out and do not count.
The lock check had no locked limits to compare in that checkout.

With the tile's own sign-off folder linked into the trial checkout, a
partial run of the groups that need it
(``--only levels,record,power,ir -j 12``)::

    PASS  power        3 of 3 items passed, 277 s
            note: each npu_tile counts with the 63.24 mW of its own run
    PASS  ir           2 of 2 items passed, 995 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       2 of 2 items passed, 0 s
    figures: power_mw=282.85

IR drop reads 1.757% (VDD) and 1.635% (VSS), as in the fourth pass. Across
the two runs every group that the top's configuration holds passed on the
patched layout, but the lock comparison could not run in that checkout,
and no single whole run in the project's own checkout has judged a
patched top. The next step is to make the patch a stage of the flow, after
the ECO stage and before the fill, with a little more uncertainty at the
tile pins for the one flat hold endpoint, and to sign off what make
builds.
