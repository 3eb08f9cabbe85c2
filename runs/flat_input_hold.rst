Input hold against the flat reference
=====================================

Flat timing of the second 1.1 build (``runs/hold_recovery_rebuild.rst``,
``scripts/flat_timing/run.sh`` on sign-off's netlists and parasitics)
failed hold at input ports only::

    func  slow  hold  -14.3 ps   3 endpoints  s_axi_awaddr[4] -> u_axi/reg_ochan[8]
    func  fast  hold   -7.0 ps  39 endpoints  lnk_data[64] -> u_ingress/beat_data[64]
    shift fast  hold   -8.6 ps   4 endpoints  lnk_dest, lnk_kind -> u_ingress/act_valid

At SS the three misses are AXI registers (``reg_ochan[8]``, ``reg_relu``,
``reg_pool``), at FF 38 ``u_ingress/beat_data`` registers and
``u_ingress/act_valid[1]``. The same paths had +18.2 ps (SS) and +9.5 ps
(FF) at the top alone.

Diagnosis
---------

Both runs read the same SDC, whose port delays count from sign-off's
``at_mean_arrival``: the register nearest the mean clock arrival. At the
top alone the tiles are block macros, which the mean leaves out; in the
flat netlist their 19,888 registers count. The top's own registers run
late on purpose (the tile-launch registers by 60 ps at SS, the other port
registers by their share of it, ``flow/npu_cluster/settings.tcl``). On the
trial ECO database of ``runs/eco_clock_rules.rst`` the patch stage
measured::

    slow: top's registers 550.4 ps, tiles' registers 509.1 ps
    fast: top's registers 377.6 ps, tiles' registers 352.4 ps

With 3,952 registers at the top (16 of them lockup latches) and 4,972 in
each tile, the flat mean lies 34.5 ps before the top's at SS and 21.0 ps
at FF; the second build's two runs differed by 32.5 ps at SS.

For an input path the two hold slacks differ by that gap whatever the
clock of the capturing register: moving those registers earlier (within
the 47.2 ps port register skew limit) lowers the padding that both need,
but a path repaired to the margin at the top alone still misses flat. The
repair itself has to count from the earlier reference.

Trials
------

All on the ECO database above, at 4 threads in a scratch folder, patch
and final stages only.

1. Every input's minimum delay 33 ps earlier, then ``repair_timing
   -hold`` (previous record): 200 hold cells, setup -113.5 ps. The path
   shows why: the repair put ``HB4xp67`` delay cells at the ports' ends of
   long nets, where each drives 10 to 12 fF and takes 157 to 174 ps at SS
   with 200 ps of slew::

       lnk_dest[0] (in)                         983.2
       hold13431/Y (HB4xp67_ASAP7_75t_L)  157.7  1140.9
       input310/Y (BUFx2_ASAP7_75t_L)       76.0  1226.9
       u_ingress/hold13432/Y (HB4xp67)     167.3  1404.6
       u_ingress/_571_/Y (AND3x1)           48.8  1461.1
       hold13433/Y (HB4xp67)                61.9  1523.1
       slack (VIOLATED)                           -113.5

   The patch stage times on the ECO stage's extraction, in which a new
   net has no parasitics (EST-0027), so the repair saw those cells with no
   load.
2. The inputs' minimum delay counted from the top register nearest the
   tiles' registers (``u_mouth1/bus_res_data[8]``, 510.3 ps at SS and
   351.1 ps at FF), and the repair on placement estimates, so that new
   nets have wire: 587 endpoints under the margin with -63.8 ps at worst,
   against -12.8 ps on the extraction for the same pin
   (``beat_data[64]``). The estimates read these nets up to 51 ps faster,
   150 cells went in, and setup fell to -24.7 ps
   (``lnk_data[120]`` to ``u_ingress/beat_data[120]``).
3. The same reference on the extraction; each register pin whose hold
   from an input is under 4 ps at SS or FF gets BUFx2 stages right at the
   pin, at least 9 ps a stage at FF and 14 ps at SS, as many as its setup
   at SS allows at 20 ps a stage with 20 ps left. 76 pins took 124
   stages, none was short of room. The route took 4 iterations
   (472, 20, 11, 0). The patch stage read setup +13.6 ps and hold +4.2 ps.

Result of trial 3
-----------------

Flat timing on its ``final.v`` and ``final.spef`` with the sign-off tile
netlist and parasitics::

    func  slow  hold  +12.8 ps    func  fast  hold  +4.2 ps
    shift slow  hold  +26.9 ps    shift fast  hold  +0.2 ps
    setup +19.3 ps (SS), earliest tile input change 34.6 ps (tile 2, FF)
    FLAT TIMING PASS

``signoff run signoff/npu_cluster.toml --only clocks,slack,electrical`` on
the same database passed all three groups (setup +11.7 ps, hold +4.2 ps).

The worst shift hold, ``lnk_valid`` to ``u_ingress/beat_stage[0]``, is
the func path's (+5.0 ps) less 4.8 ps: in shift mode the flat reference
comes earlier.

In the release candidate
------------------------

The step as committed in ``30bbdec`` (9 ps margin, reference nearest the
tiles' registers) ran in the release candidate's patch stage
(``runs/release_1.1.rst``): 22 pins, 25 stages, and the patch stage read
setup +1.4 ps. Sign-off's slack check failed::

    fail setup/func/SS: -0.002847 ns (at least 0), lnk_valid to u_store/pending_address[4]$_DFFE_PP_/D

``pending_address[4]`` had taken two stages (23.9 and 21.7 ps at SS,
10.3 and 9.9 ps at FF) where one met hold, because the reference
(``u_mouth2/tile_rst_n``, 358.1 ps at FF) lay 8.2 ps ahead of the flat
mean (366.3 ps at FF, from 3,952 registers at the top and 4,972 in each
tile), and the 9 ps margin came on top of that lead. A reference nearest
the flat mean at both corners was 4.8 ps later than it at FF, which the
margin for shift mode does not cover. The step therefore now:

- computes the flat mean from the register counts (the tile's from its
  routed netlist), and takes the nearest top register that is not later
  than it at either corner;
- repairs to 9 ps against the flat mean less the reference's lead at each
  corner, and to at least 4 ps against the reference (6.2 ps at SS and
  4.0 ps at FF in the candidate);
- counts a stage at 20 ps at SS for hold and at 25 ps for setup room, with
  30 ps to spare.

In the second candidate this padded 10 pins with 11 stages.

Not done
--------

The tile-launch lag that opens the gap stays: without it the tiles' input
hold (20 ps after their registers' mean) is met only by padding each of
the 2,240 tile data pins at the top. The register-meet target of 20 ps
therefore stays open (``signoff/pending``).
