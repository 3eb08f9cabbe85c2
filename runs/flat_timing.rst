Flat timing across the tile boundary
====================================

The tile and the top are each signed off alone, and the top sees the tile
only through its Liberty view. ``scripts/flat_timing/run.sh`` times the
cluster flat instead: it links the tile's netlist under the cluster's as all
four copies, reads the top's SPEF and the tile's SPEF once for each copy
(``read_spef -path u_tileN``), sources ``constraints/npu_cluster.sdc`` with
``SIGNOFF_MODE`` set, propagates the clocks and reports setup and hold. It
runs one OpenSTA session for each of ``func`` and ``shift`` at the slow (SS)
and fast (FF) corners, two at a time with one thread each.

The routed netlists and their SPEF do not exist yet, so every figure below
comes from stand-ins written from the placed databases
(``build/npu_tile/placed.odb`` and ``build/npu_cluster/placed.odb`` after
commit ``771d07c``). They have no clock tree, so the clocks were left ideal.

Commands
--------

::

    scripts/flat_timing/run.sh --stand-in --no-spef
    scripts/flat_timing/run.sh --stand-in --out build/flat_timing/estimated
    scripts/flat_timing/run.sh --self-test

``--stand-in`` writes ``build/flat_timing/tile_placed.v`` and
``cluster_placed.v`` with OpenROAD, together with SPEF estimated from the
placement (``estimate_parasitics -placement``), and leaves the clocks ideal.
The first run reads no SPEF at all, and its reports say so at the top. The
second reads the estimated SPEF, which exercises the per-copy SPEF reading
and the annotation check on the full design. Without options the script
takes the routed netlists and SPEF of the sign-off command or the flow and
fails if any of them is missing.

Bus stages
----------

A stage runs from one rank of registers to the next. The stages are found by
hierarchy and register names, and scan inputs are left out so that a chain
passing a bus register is not counted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Launch
     - Capture
   * - ``link_to_west_bay``
     - ``lnk_*`` input ports
     - first registers in the west bay
   * - ``bus_to_mouthN``
     - ``u_ingress``, ``u_store`` and ``u_control`` registers
     - data and gate-enable pins of ``u_mouthN``
   * - ``mouthN_to_tileN``
     - ``u_mouthN/tile_*`` registers
     - any register, through the ``act_*``, ``wgt_*`` and ``cfg_*`` pins of
       ``u_tileN``
   * - ``tileN_to_mouthN``
     - any register, through the ``res_*`` and ``sts_*`` pins of ``u_tileN``
     - data and gate-enable pins of ``u_mouthN``
   * - ``mouthN_to_strip``
     - ``u_mouthN/bus_*`` registers
     - ``u_control``, ``u_broadcast`` and ``u_egress`` registers
   * - ``egress_to_port``
     - ``u_egress`` registers
     - ``res_*`` output ports

Results
-------

Worst slack in ps, with the failing endpoints in parentheses where there are
any:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup, no SPEF
     - Hold, no SPEF
     - Setup, estimated SPEF
     - Hold, estimated SPEF
   * - ``func`` slow
     - 74.6
     - 5.7
     - 14.2
     - 11.0
   * - ``func`` fast
     - 376.8
     - -19.1 (3,135)
     - 220.6
     - -13.9 (765)
   * - ``shift`` slow
     - 4,899.9
     - -10.6 (4)
     - 4,774.4
     - -3.7 (2)
   * - ``shift`` fast
     - 4,933.8
     - -15.3 (68)
     - 4,844.0
     - -9.3 (6)

Both runs end in ``FLAT TIMING FAIL``, on hold only. Setup is met in every
session, and the worst setup paths lie inside the tiles (the multiplier tree
without parasitics, the lane FIFO counts with them). The hold failures are
of three kinds, and none of them crosses the tile boundary:

* At FF the memory inputs that registers drive directly miss their 50 ps of
  hold, in the store and in the tiles' banks and regfiles. Hold repair has
  not run on the placed databases::

      -19.1  u_store/pending_data[122]$_DFF_P_/QN   u_store/u_ram/u_macro2/wd_in[122]
      -13.9  u_tile0/act_data_q[188]$_DFF_P_/QN     u_tile0/g_bank[2].u_bank/u_ram/wd_in[60]

* In ``shift`` the resets are timed as plain inputs with 0 ps of minimum
  input delay, so the clear pins of the reset synchronizers get a removal
  check against the port, which fails by a few ps::

      -10.6  axi_rst_n   u_axi_reset/sync_stage[0]$_DFF_PN0_/RESETN

* At FF the link data reaches the ingress beat register just too early
  with 0 ps of minimum input delay and ideal clocks, by 1.1 ps without
  parasitics and by less than 0.05 ps with the estimated wires::

      -1.1  lnk_data[0]   u_ingress/beat_data[0]$_DFF_P_/D

Worst stage slack in ps, setup at SS in ``func`` and hold at FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, no SPEF
     - Setup, estimated SPEF
     - Hold, no SPEF
     - Hold, estimated SPEF
   * - ``link_to_west_bay``
     - 317.8
     - 151.4
     - -1.1
     - -0.0
   * - ``bus_to_mouth0``
     - 744.5
     - 447.9
     - 22.4
     - 34.4
   * - ``bus_to_mouth1``
     - 719.1
     - 353.8
     - 23.7
     - 40.4
   * - ``bus_to_mouth2``
     - 666.7
     - 226.6
     - 23.7
     - 70.2
   * - ``bus_to_mouth3``
     - 649.4
     - 177.1
     - 32.0
     - 118.8
   * - ``mouthN_to_tileN``, worst of four
     - 749.3
     - 506.3 (tile 3)
     - 30.3
     - 35.8
   * - ``tileN_to_mouthN``, worst of four
     - 753.6
     - 602.5 (tile 2)
     - 38.5
     - 47.4
   * - ``mouthN_to_strip``, worst of four
     - 757.3
     - 442.6 (tile 0)
     - 21.3
     - 23.5
   * - ``egress_to_port``
     - 365.9
     - 301.7
     - 40.2
     - 42.3

With the estimated wires the long hops order themselves by length as the
plan expects. The hop from the ingress register to tile 3's mouth station is
the tightest at 177.1 ps, and among the result paths the hop from tile 0's
mouth station to the east egress is the tightest at 442.6 ps. Every session
of the estimated run had 39 drivers without parasitics, none of them with a
load (unused AXI data bits and a few buffers without loads).

Time
----

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Per session
   * - four sessions, no SPEF
     - 55 s
     - 25 to 29 s
   * - four sessions, estimated SPEF
     - 137 s
     - 63 to 72 s
   * - self-test, three cases
     - 99 s
     -

Self-test
---------

``--self-test`` runs three bad cases on the stand-ins, one session each, and
passes only if each ends in ``FLAT TIMING FAIL`` with a non-zero exit for the
expected reason. It passed:

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict line
   * - tile SPEF missing
     - ``FLAT TIMING FAIL: missing file build/flat_timing/self_test/no_such.spef``
   * - the cluster's SPEF given as the tile's
     - ``... net _00_ not found. and 248475 more; func_slow: 150673 loaded
       nets without parasitics ...``
   * - setup uncertainty raised from 28 to 600 ps
     - ``FLAT TIMING FAIL (IDEAL CLOCKS, NO PARASITICS): func slow setup
       -497.4 ps at 13843 endpoints``

Not checked
-----------

Propagated clocks were tried once, on the placed netlists with the estimated
SPEF (``func`` slow, 244 s). The session ran through, including the SDC's
mean-arrival reference, but with no clock tree the clock net drives every
register straight from the port, so its -27.9 ns says nothing. The clock
path and the extracted SPEF will first be seen with the routed views.

In the flat session the SDC picks the port reference among all registers,
the tiles' included, while the top's own sign-off sees only the top's. The
two should be close because the top's boundary registers are balanced to the
tile's insertion delay, but they are not the same register.

The flow writes one ``final.spef`` per level for both corners, which the
script takes when the sign-off command's corner files are absent. Taps,
fillers and decaps have no Liberty view and link as black boxes with no
pins, which the script accepts. Any other black box fails the run.

Routed netlists
---------------

On the routed netlists of the first full pass with their extracted SPEF
(the tile's from its sign-off run, the top's from the flow), in 384 s::

    FLAT TIMING FAIL: func slow setup -33.3 ps at 13 endpoints; func slow hold -121.6 ps
    at 153 endpoints; func fast hold -61.7 ps at 265 endpoints; shift slow hold -72.4 ps
    at 67 endpoints; shift fast hold -56.4 ps at 111 endpoints

The tightest bus stages are ``bus_to_mouth3`` (setup -20.8 ps at SS) and
``link_to_west_bay`` (hold -80.3 ps at SS), both in ``doc/plan.rst`` under
the bus plan. Flat hold is worse than either level's own run, because the
top's port registers and the tile's are checked against each other's real
clock arrivals rather than the mean. That tile netlist is not a valid tile
(``runs/tile_routed.rst``), so these are a first reading.

Second pass
-----------

The second pass has a valid tile (``runs/tile_second_pass.rst``), so these
are the first flat figures of a design whose netlists pass the testbench.
The run took the routed netlists and the flow's extracted SPEF of both
levels (``build/*/final.v``, ``build/*/final.spef``), each tile copy
annotated by its instance path::

    scripts/flat_timing/run.sh --tile-netlist build/npu_tile/final.v \
      --cluster-netlist build/npu_cluster/final.v --tile-spef-slow build/npu_tile/final.spef ...

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints (setup, hold)
   * - func, SS
     - -261.0
     - -66.1
     - 16, 226
   * - func, FF
     - +73.6
     - -30.7
     - 0, 247
   * - shift, SS
     - +4296.5
     - -54.4
     - 0, 162
   * - shift, FF
     - +4624.3
     - -30.7
     - 0, 183

The setup misses are the sixteen lockup latches into the tiles' scan
inputs, which func timed at the functional period. In func scan_en is low,
so those paths reach no register, and the top's constraints now make them
false there, through the tiles' scan input pins. A ``-to`` those pins gave
warning 1551 here, since they are no endpoints where the tile is a netlist,
and a ``-from`` the latches matched nothing in the synthesized netlist of
CI's early run. Run again, func at SS reads +15.5 ps of setup, with the
same hold. Every bus stage meets
setup. The hold misses are the hops from the tiles into their mouth
stations (-15.8 to -42.8 ps at SS) and the link into the west bay
(-46.6 ps), because the top was balanced to the tile's tree-stage view,
whose registers sit 40 ps later than the routed tile's. The verdict::

    FLAT TIMING FAIL: func slow setup -261.0 ps at 16 endpoints; func slow hold -66.1 ps at 226 endpoints;
    func fast hold -30.7 ps at 247 endpoints; shift slow hold -54.4 ps at 162 endpoints; shift fast hold
    -30.7 ps at 183 endpoints

Third pass
----------

Both levels were built again: the tile with its own clock tree and a 20 ps
earliest input change, the top with its own trunk balanced to the mean
arrival at the tiles' registers that the tile's view session writes
(``runs/tile_third_pass.rst``, ``runs/cluster_clock_tree.rst``). The run
took the flow's netlists and SPEF of both levels (``build/*/final.v``,
``build/*/final.spef``; the kit's one RC set serves both corners)::

    scripts/flat_timing/run.sh --tile-netlist build/npu_tile/final.v \
      --cluster-netlist build/npu_cluster/final.v \
      --tile-spef-slow build/npu_tile/final.spef --tile-spef-fast build/npu_tile/final.spef \
      --cluster-spef-slow build/npu_cluster/final.spef --cluster-spef-fast build/npu_cluster/final.spef

The run now also measures the earliest change at every input pin of every
tile against the tile's registers' mean arrival and holds it to the 20 ps
of the tile's SDC (``data_min_delay``). The self-test shows it failing with
``--min-launch 1000``. On the self-test's stand-in netlists, with ideal
clocks and no parasitics, the earliest change reads about -11,789 ps at
every tile whatever the limit, so that case shows only the failure; the
second pass's routed netlists read 25.4 to 42.9 ps at FF and pass it.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - func, SS
     - +11.6
     - +10.7
     - 0
   * - func, FF
     - +194.6
     - +0.9
     - 0
   * - shift, SS
     - +4611.3
     - +14.6
     - 0
   * - shift, FF
     - +4757.9
     - +3.5
     - 0

Every bus stage now meets setup and hold in all four sessions (bus plan
table in ``doc/plan.rst``), and the hops from the tiles into their mouth
stations, which missed by up to 42.8 ps, read +3.5 ps and more at FF. The
tightest hold is the hop from mouth station 1 into tile 1 at FF (+0.9 ps).

The verdict is still ``FLAT TIMING FAIL``, on the input launch alone::

    func_fast: earliest input change of u_tile0 at 4.3 ps after its registers' mean, under the 20 ps of its SDC (u_tile0/wgt_valid)
    func_fast: earliest input change of u_tile1 at -11.1 ps after its registers' mean, under the 20 ps of its SDC (u_tile1/wgt_data[29])
    func_fast: earliest input change of u_tile3 at 14.1 ps after its registers' mean, under the 20 ps of its SDC (u_tile3/cfg_rounds[4])

Tile 2's earliest change is 20.0 ps. The pins are driven straight from the
mouth stations' flops through their output inverters (``u_mouth1/_0998_``
for ``u_tile1/wgt_data[29]``), so at FF those flops are clocked up to about
45 ps ahead of their tile's registers' mean. The trunk balances each tap on
its error at SS and FF summed, and its taps end within -32.0 to +21.0 ps of
that sum, so a tap can be early at FF and late at SS. The tile's input
budget assumed 10 ps. Flat hold on these hops is met, because the tile's
hold repair kept its 15 ps margin, but the budget is not kept. The next
pass balances the mouth stations' taps at FF on their own, no earlier than
the tile's registers.
