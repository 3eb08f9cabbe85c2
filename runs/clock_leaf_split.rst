Clock leaf split at the widest gap
==================================

The top of the second 1.1 build failed sign-off's clock pin slew at four
pins (``runs/hold_recovery_rebuild.rst``)::

    fail slew/func/TT: 117.95 ps (at most 60), u_mouth0/bus_res_data[42]$_SDFF_PN0_/CLK; 4 of 3952 pins over

All of them hang on ``clk_split_4``, a BUFx12 that the tree stage's slew
split (``split_slow_leaves``, ``flow/npu_cluster/trunk_procs.tcl``) had
added. The split sorted a leaf's pins along its longer side and gave the
second half to a copy at that half's centre. Of ``clk_tap_14``'s leaf,
that half held ``u_mouth0/bus_res_data[42]`` at x = 200.3 um and
``u_store/pending_write`` and ``u_store/pending_close`` at x = 66.0 and
66.3 um, so the copy stood at x = 110.5 um, 90 um from the first (122.6,
89.2 and 89.1 ps at SS). The patch stage runs the same split on leaves
over 55 ps at SS, but skipped every net of fewer than four pins.

Fix
---

The split now cuts at the widest gap between neighbouring pins within the
middle half of their order (any cut for four pins or fewer), and takes
nets of two or three pins too. For ``clk_split_4``'s net it keeps the two
store registers and gives the mouth register a copy of its own.

Check
-----

The patch and final stages were run with the fix on the ECO database of
``runs/eco_clock_rules.rst`` (HEAD's ECO stage on the second build's
``droute.odb``), at 8 threads in a scratch folder. The patch split 6
leaves (4 in the build) and routed in 4 iterations (449, 16, 5, 0). Its
``signoff run signoff/npu_cluster.toml --only clocks,slack,electrical``::

    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed

Clock pin slew is 33.8 ps at TT at worst, port register skew 31.0 ps at
SS against 47.2 ps, setup +11.5 ps (SS) and hold +4.2 ps (FF); the top has
1,547 hold cells and 22,962 cells with taps. The tree stage's own split
takes the same rule in the next build, which has not run, and why one
leaf of ``clk_tap_14`` held registers 134 um apart was not traced.
