ECO routes and the clock tree's routing rule
===========================================

The top of the second 1.1 build (``make cluster THREADS=8`` at
``1b4a7a1``, from an empty folder, ``runs/hold_recovery_rebuild.rst``)
routed its ECO stage's three rounds, but the first round took 64 repair
iterations and still left 336 violations for the second round to clear.
Per round (``build/npu_cluster/logs/eco.log``), the violations after each
router iteration were::

    round 1, attempt 1   1653 347, then DRT-1231 at u_broadcast/filter_index[0] SI
    round 1, attempt 2   2027 685 674 341 336 336 ... 336 (64 iterations, 34 min)
    round 2               524 186 183 0
    round 3               217 156 156 1 0

Of the 336 left by the first round, 296 were metal spacing violations on
M1 and M2 between a net of the clock tree and a supply rail, at the pins
of the local trees' BUFx12 and the taps' BUFx8. All 296 were on the 108
nets that carry the tree's non-default rule (``CTS_NDR_*``, double
spacing): the taps' nets and the first level of each local tree. Only 13
of the 336 lay within 0.3 um of a cell that the round had added, and no
cell had moved.

Cause
-----

A detailed route of the routed top with nothing changed shows it. On
``droute.odb``, which the detailed route stage had left with no
violation, ``detailed_route`` at 6 threads (``-or_seed 1``, the stage's
layers) found 296 violations after its first iteration (13 min 12 s).
That run was stopped in its second iteration, before it wrote its
report, so the kinds of those 296 were not read; their count equals that
of the first round's spacing violations on the rule's nets. The same run
with the rule taken off those 108 nets found none (9 min 45 s). Read back from a routed database, the tree's wires break the
rule that they were routed under, at the buffers' pins, so every ECO
route at the top starts with about 300 violations that only the router's
repair iterations can clear. In the second and third rounds they cleared
them in three to four iterations; in the first round's second attempt,
which ran in the same session as the attempt that had stopped on
DRT-1231, they never did.

Fix
---

``detailed_route_reroute`` (``flow/common/reroute.tcl``) takes the rule off
every net that carries one before an ECO route (``release_clock_rules``).
The wires that were routed under it stay where they are, and only the
clock nets that the round touches are routed again, at the default
spacing. The tree stage and the detailed route stage keep the rule.

The ECO stage was run again on the same ``droute.odb`` with both fixes
below, at 6 threads in a scratch folder beside the build's patch stage
and sign-off run. Its rounds inserted the same 972 hold cells in the
first round and touched the same 1,900 nets::

    round 1              1368 41 26 1 1 0   (no stop)   setup -60.5 ps, hold -1.3 ps
    round 2               333 6 2 0         24 hold cells, setup +28.5 ps, hold -11.6 ps
    round 3                69 1 1 0         64 hold cells, setup +15.5 ps, hold +8.0 ps

The build's rounds took 51, 25 and 26 minutes, and the rerun's 22, 24 and
23 minutes on a busier machine. Sign-off's routing check holds nets with
a non-default rule to the LEF's spacing, not to the rule's (its note in
the top's run of ``runs/hold_recovery_rebuild.rst``), so the rule is the
router's own and no sign-off limit.

Memory of the ECO sessions
--------------------------

The top's ECO rounds after the first run in OpenROAD sessions of their
own, since the router crashed in a second detailed route in one session
(``runs/cluster_launch_lag.rst``). Each session started the next and
waited for it, so that the third round's session ran beside two waiting
ones that still held their databases, about 44 GB with the two
experiments above beside them, and the kernel killed the second session
(``Out of memory: Killed process 14033 (openroad.bin)``). The third
round's session had already started and ended normally, writing
``eco.odb`` (setup +13.2 ps, hold +7.9 ps), so the build went on from
it; make had reported the stage failed, and was started again from the
patch stage. ``flow/common/eco_rounds.sh`` now runs the sessions one after
another: a session that leaves ``eco_next`` behind is followed by another
that resumes from ``eco.odb`` and ``eco_state.tcl``, so no more than one
session of a level's ECO stage is alive at a time.

Not shown here: a whole build with both changes, and whether taking the
rule off also keeps the router from losing access points (DRT-1231). The
rerun did not stop, but a single run does not show that.
