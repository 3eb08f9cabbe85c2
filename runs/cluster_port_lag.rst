Top with the port registers on the mean, ECO rounds in sessions of their own
============================================================================

The top was built again from its floorplan at 8 threads, at commit
``f98bda6``, on the tile of ``runs/cluster_launch_lag.rst`` (unchanged).
Three things changed against that build:

- The tree runs the port registers late by their share of the tile-launch
  lag (``port_register_lag`` in ``flow/npu_cluster/trunk_procs.tcl``). In
  the last build the 2,240 tile-launch registers, run 60 ps late on
  purpose, moved sign-off's all-register mean 34 ps later, and 260 of the
  613 port registers were up to 72.2 ps ahead of it against 47.2 ps. Port
  registers are found as sign-off counts them, as registers that a data
  input reaches or that reach a data output through logic. A probe on that
  build's routed top gave the same 613, and their least setup slack was
  123 ps at SS, so a lag of 40 ps costs no path.
- Each ECO round after the first routes in an OpenROAD session of its own
  (``eco_round_sessions``), since the second detailed route of one session
  crashed the router in pin access in both earlier builds. The tile takes
  the old path: its ECO stage, rerun with the new ``eco.tcl`` in a
  separate folder, gave an ``eco.odb`` byte for byte the same
  (md5 ``3d6f6377...``), so its stage hash was written anew.
- The patch stage judges only port register leaves against the mean, and
  its launch rule reads each tile pin at the driver of its net, as flat
  timing does. On the last build's ECO database the old launch rule read
  73 leaves short where flat timing found one, because it timed the
  register's output and missed the hold buffers between it and the pin;
  the new one reads 29.

Tree stage
----------

``build/npu_cluster/logs/cts.log``::

    Clock trunk: 2240 registers launch into the tiles' data pins, 60 ps late at SS
    Clock trunk: 600 of 3936 registers are port registers, 40.3 ps late at SS
    Clock trunk: tiles' registers at 477.4 ps at slow, 329.8 ps at fast, 25 shared delay buffers,
      163 delay buffers in all, 80 taps -17.4 (clk_tap_92) to +17.3 ps early
    [INFO RSZ-0032] Inserted 5739 hold buffers.

The first attempt of this stage found only 4 of the port registers: the
procedure keyed them by the timer's names, whose brackets the database
escapes. It was stopped at global route, and the procedure now takes the
database's names. The egress (260 registers, free), the ingress beat
registers (262, one clock gate) and the AXI registers (60, one gate) now
sit on taps with a lead of -40 ps.

The tree stage added 5,739 hold buffers, 1,159 more than the last build.
With the port registers on the mean, the input ports' paths (minimum input
delay 0 ps from that mean) and the paths into the output registers lost
the 40 to 60 ps by which those registers used to be early, and now need
their own delay. The top's 2,500 hold buffer target is further off.

Global route: no overflow, setup +11.2 ps after repair. Detailed route:
29 minutes, no violations left.

ECO stage
---------

``build/npu_cluster/logs/eco.log``::

    Routed before ECO: setup 41.7 ps, hold -60.2 ps
    Clock trim: target 496.9 ps at slow, 347.6 ps at fast, 67 taps -178.2 (clk_tap_37) to +32.1 ps early
    Clock trim: 3 delay stages added, 27 removed, 36 taps late with none to shed
    [INFO RSZ-0032] Inserted 2187 hold buffers.
    ECO round 1: 4095 nets touched
    Routed after ECO round 1: setup 39.2 ps, hold -7.8 ps
    ECO resumed after round 1: setup 39.2 ps, hold -7.8 ps
    [INFO RSZ-0032] Inserted 76 hold buffers.
    ECO round 2: 153 nets touched
    Routed after ECO round 2: setup 39.3 ps, hold 2.1 ps

Round 2 ran in a new session and routed without a stop. The stage took
59 minutes under make. As in the last build, the routed taps came out
later than the tree stage's estimate, most of all the tile-launch taps
along the strip (``clk_tap_37`` 178 ps late, summed over SS and FF), and
the trim has no stage to shed there.

First patch and whole sign-off
------------------------------

The patch stage (``f98bda6``) split 3 clock leaves, delayed 5 leaves of
early port registers and 2 short launch leaves, repaired 6 nets over
288 ps of slew (among them the four scan inputs of tile 3, 385 to 457 ps)
and added 23 hold buffers: setup +42.0 ps and hold +1.7 ps on the flow's
extraction. Whole run, ``signoff run signoff/npu_cluster.toml -j 12
--record``::

    fail port_skew/func/SS/clk: 0.075159 ns (at most 0.04717), u_store/pending_data[176]$_DFF_P_/CLK
      at 0.4555, mean 0.5307; 6 of 613 port registers over
    fail port_skew/func/TT/clk: 0.052254 ns (at most 0.04717), u_store/pending_data[176]$_DFF_P_/CLK
      at 0.3721, mean 0.4244; 3 of 613 port registers over
    SIGNOFF OPEN npu_cluster (not signed off): 28 passed; open: clocks; not applicable: frozen,
      antenna, rebuilt, faults, record

The port skew at FF passed, and the other 28 groups passed: setup +42.0 ps
(SS), hold +10.7 ps (SS) and +1.7 ps (FF), clock pin slew 46.5 ps, IR drop
1.76%, DRC, LVS. The sign-off mean fell from 541.8 ps to 530.7 ps at SS.

The six registers over the limit at SS are the last flops of six scan
chains (probe on the routed top with sign-off's SS extraction)::

    -75.2 ps  u_store/pending_data[176]       scan_out[1]
    -71.5 ps  u_ingress/credits_owed[1]       scan_out[2]
    -59.6 ps  u_broadcast/half_records[3]     scan_out[5]
    -52.1 ps  u_control/rows_released[19]     scan_out[7]
    +51.5 ps  u_mouth3/tile_wgt_data[48]      scan_out[12]
    +53.4 ps  u_mouth3/tile_wgt_data[165]

``scan_out`` carries an output delay in func too, so sign-off counts the
chains' last flops as port registers, while the tree's procedure left the
scan ports out. The early four sit in the tree's plain bins. The late two
are tile-launch registers of mouth station 3 whose taps came out late after
routing, on top of their 60 ps.

Flat timing of this database (``scripts/flat_timing/run.sh``) passed:
setup +20.4 ps, hold +10.7 ps (SS) and +1.7 ps (FF) in func and shift, and
the earliest tile input change at FF 48.4, 38.6, 44.8 and 35.0 ps after
the tiles' registers' mean (tiles 0 to 3; at least 20 ps), against 18.9 ps
at tile 1 in the last build.

The patch stage now counts the scan chains' last flops as port registers
(``a470c1e``). An early one gets delay stages on its leaf, as any early
port register does. A late one that is also a tile-launch register moves
to the input net of its leaf buffer, which takes about 20 ps off its clock
at SS; the least launch margin at tile 3 (35.0 ps at FF) leaves room for
that. A second patch with the first half of this rule was stopped in its
detailed route in favour of the whole rule.

Final patch and whole sign-off
------------------------------

The patch stage (``a470c1e``), under make::

    Patch: leaf clkbuf_3_4_0_clk_tap_22_net, 11 registers at 485.0 to 485.3 ps against a mean of 563.4 ps, 3 stages
    Patch: 9 early leaves delayed
    Patch: 2 launch leaves delayed
    Patch: chain end u_mouth2/tile_act_data\[19\]$_DFF_P_ at 610.2 ps against a mean of 563.4 ps, moved above clkbuf_3_1__f_clk_tap_50_net
    Patch: chain end u_mouth3/tile_wgt_data\[165\]$_DFF_P_ at 620.8 ps against a mean of 563.4 ps, moved above clkbuf_4_9_0_clk_tap_31_net
    Patch: chain end u_mouth3/tile_wgt_data\[48\]$_DFF_P_ at 617.6 ps against a mean of 563.4 ps, moved above clkbuf_3_6__f_clk_tap_32_net
    Patch: 3 late chain ends moved
    [INFO RSZ-0032] Inserted 62 hold buffers.
    Patch, after: setup 41.8 ps, hold 3.3 ps

(The flow's arrivals carry the 5% late derate, so its mean reads about 6%
above sign-off's.) The first whole run of this database still failed on
the pending row for port skew, since nothing failed under it any more;
the row was removed and the run repeated::

    port_skew/func/SS/clk 0.030776 ns (at most 0.04717), u_mouth2/tile_wgt_data[71]$_DFF_P_/CLK at 0.5623,
      mean 0.5315; 0 of 613 port registers over
    port_skew/func/TT/clk 0.031591 ns (at most 0.04717), ... 0 of 613 port registers over
    port_skew/func/FF/clk 0.036491 ns (at most 0.04717), ... 0 of 613 port registers over
    SIGNOFF PASS npu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of the same netlists and extraction: FLAT TIMING PASS, setup
+20.4 ps (SS), hold +10.5 ps (SS) and +3.1 ps (FF) in func and shift, no
failing endpoint, and the earliest tile input change at FF 48.5, 38.6, 44.8
and 35.0 ps after the tiles' registers' mean (at least 20 ps). The own
checks passed on the routed databases: final floorplan checks of both
levels (top 72.9%, SLVT 2.9% of 29,522 cells; tile 48.0%), scan shift
through the top's 16 chains and the tile's 4 (23,820 flops), the
four-state reset simulation on the netlists (42 signals), the latencies on
the netlists (4 and 2 cycles, equal for all four tiles) and the IR split
(2.235% in all, IR SPLIT PASS).

.. list-table:: Top, last build against this one (whole sign-off runs)
   :header-rows: 1

   * - Figure
     - ``runs/cluster_launch_lag.rst``
     - this build
   * - Verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS
   * - Port register skew, SS / TT / FF
     - 72.2 / 51.2 / 48.3 ps (260, 3, 14 over)
     - 30.8 / 31.6 / 36.5 ps (none over)
   * - Mean clock arrival at SS
     - 541.8 ps
     - 531.5 ps
   * - Setup (SS) / worst hold
     - +27.6 / +6.2 ps
     - +41.8 / +3.3 ps (FF; +10.5 ps at SS)
   * - Flat timing
     - FAIL (launch 18.9 ps at tile 1)
     - PASS (launch 35.0 ps at tile 3)
   * - Hold buffers in the final netlist
     - 6,380 (4,580 at the tree stage)
     - 7,521 (5,739 at the tree stage)
   * - Power, IR drop
     - 283.0 mW, 1.76%
     - 283.6 mW, 1.76%
   * - Top build under make
     - no (ECO crashed in round 2)
     - yes, floorplan to GDS in 2 h 22 min

Not done or not checked: the tile was not signed off again, since its
database is the one that its last whole run passed. No ``make signoff``
from a clean checkout has run on this commit, so the release is not made.
The port registers' lag and the patch's chain-end rules add hold buffers
(the tree stage's 1,159 more than the last build); the 2,500 target stays
missed. The tree's port register procedure still leaves out the scan
chains' last flops, which only the patch stage now handles.
