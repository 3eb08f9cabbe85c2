Reset from an unknown state in four-state simulation
====================================================

``npu_cluster`` was simulated in Icarus Verilog 13, which is four-state,
starting with every register and every input at X. The run shows that the
core reset and the AXI reset bring every control output of the cluster and
every control port of the four tiles to a known value, and that these stay
known through a joint reset, a core reset alone and an AXI reset alone. The
testbench is ``scripts/reset_x/reset_x_tb.sv``. It is compiled and run by
``scripts/reset_x/run.sh`` on the RTL or on gate-level netlists, and its
build files go to ``build/reset_x/``.

Sequence
--------

``clk`` runs at 943.4 ps from time zero, and ``scan_en`` and ``test_mode``
are held low. ``scan_in`` stays X for the whole run. Edges are counted from
the assertion of both resets, which happens a quarter period after an edge.

.. list-table::
   :header-rows: 1

   * - Edges
     - Resets
     - Other inputs
   * - 6 edges before
     - X
     - X
   * - 0
     - ``rst_n`` and ``axi_rst_n`` asserted
     - X, ``axi_clk_en`` starts, high in every second cycle
   * - 4
     - both low
     - valids and readies low, address and data zero
   * - 12
     - both released
     - idle
   * - 92 to 100
     - ``rst_n`` alone low
     - idle
   * - 160 to 168
     - ``axi_rst_n`` alone low
     - idle
   * - 228
     - end of run
     -

Every checked signal is sampled at each falling edge of ``clk``. From edge 4
on, the shortest reset the interface allows, an X or Z on any of them fails
the run. ``lnk_up`` must also be low at the end of each core reset and high
at the end of each release, so that the outputs are seen on both sides of a
reset.

.. list-table::
   :header-rows: 1

   * - Where
     - Checked signals
   * - Cluster outputs
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``,
       ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``, ``lnk_credit``,
       ``lnk_up``, ``res_valid[3:0]``
   * - Tile outputs, ``u_tile0`` to ``u_tile3``
     - ``sts_busy``, ``sts_stage_free``, ``sts_row_release``, ``res_valid``
   * - Tile inputs, ``u_tile0`` to ``u_tile3``
     - ``rst_n``, ``act_valid``, ``wgt_valid``, ``cfg_start``

That makes 42 signals. ``s_axi_rdata`` and ``res_data`` are data qualified
by their valids and may be X, so they are not checked, and neither is
``scan_out``, which carries the chains. The first edge at which ``res_data``
is known is printed for information. With ``+payload_x`` the address, data
and kind inputs stay X after the reset as well, behind their low valids.

Netlists
--------

The RTL run takes the file list of ``design.json`` at commit ``771d07c``
(the RTL in the working tree was equal to it) and the models in ``macros/``.

The gate-level run was made on placed stand-ins, not on final netlists.
``run.sh --placed`` writes ``build/reset_x/placed/npu_tile.v`` and
``npu_cluster.v`` with OpenROAD ``write_verilog`` from
``build/npu_tile/placed.odb`` and ``build/npu_cluster/placed.odb``. They hold
the scan flops and the stitched chains but no clock tree, hold buffers or
fillers.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances
     - Taps
     - Flops
     - Clock gates
   * - ``npu_tile``
     - 38,704
     - 2,106
     - 4,972 ``SDFHx1``
     - 43
   * - ``npu_cluster``, tiles as ``npu_tile`` instances
     - 19,310
     - 5,678
     - 3,932 ``SDFHx1``, 4 ``DFFASRHQNx1``
     - 13

Cell models are written at run time by Yosys ``read_liberty`` from the SS
Liberty files of the LVT, SLVT and RVT cells. ``read_liberty`` leaves out the
clock gate, so ``ICGx1_ASAP7_75t_L`` comes from ``macros/icg_model.v``, and
the pinless ``TAPCELL_ASAP7_75t_L`` gets an empty module. A cell with pins
and no model fails the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Compile
     - Simulation
     - Result
   * - RTL
     - ``scripts/reset_x/run.sh``
     - below 1 s
     - 1 s
     - PASS
   * - RTL, payload X
     - ``RESET_X_PLUSARGS=+payload_x scripts/reset_x/run.sh``
     - below 1 s
     - 1 s
     - PASS
   * - Placed stand-ins
     - ``scripts/reset_x/run.sh --placed``
     - 36 s
     - 31 s
     - PASS, 72 s in all
   * - Placed stand-ins, payload X
     - ``RESET_X_PLUSARGS=+payload_x scripts/reset_x/run.sh --netlist
       build/reset_x/placed/npu_cluster.v build/reset_x/placed/npu_tile.v``
     - 38 s
     - 34 s
     - PASS
   * - Self-test
     - ``scripts/reset_x/run.sh --self-test``
     - below 1 s
     - 1 s
     - mutant fails as expected, PASS

Each run used one core. The first edge at which each signal was known:

.. list-table::
   :header-rows: 1

   * - Signal
     - RTL
     - Placed netlist
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - 4
     - 4
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - before the reset
     - before the reset
   * - ``lnk_credit``
     - 3
     - 3
   * - ``lnk_up``
     - before the reset
     - 0
   * - ``res_valid``
     - 2
     - 4
   * - Tiles: ``sts_busy``, ``sts_row_release``, ``act_valid``, ``wgt_valid``, ``cfg_start``
     - 4
     - 4
   * - Tiles: ``sts_stage_free``
     - before the reset
     - 4
   * - Tiles: ``res_valid``
     - 0
     - 4
   * - Tiles: ``rst_n``
     - before the reset
     - before the reset

No checked signal was X or Z in any cycle from edge 4 to edge 228, at either
level and with either kind of idle input. Lines from the placed run::

    compile 36 s, simulation 31 s
    CHECK lnk_credit                   known from edge 3
    CHECK res_valid                    known from edge 4
    CHECK u_tile3.sts_busy             known from edge 4
    INFO res_data (not checked) known from edge 4
    checked 42 signals
    RESET X PASS

Self-test
---------

``--self-test`` writes a copy of ``rtl/npu_link_ingress.sv`` to
``build/reset_x/self_test/`` without the line that clears ``lnk_credit`` in
reset, so the register holds its X through the reset, and runs the RTL with
that copy. The run must fail on ``lnk_credit``, and it did::

    mutant: CHECK lnk_credit                   known from edge 17
    mutant: BAD lnk_credit                   X or Z at edge 4, 13 cycles in all
    mutant: RESET X FAIL: 1 signals X or Z after reset, first lnk_credit X or Z at edge 4
    RESET X PASS: self-test, lnk_credit without reset was caught

The script was also seen to fail on a missing netlist, a truncated tile
netlist (compile error), a cluster netlist with no tile model (``no model
for npu_tile``) and a 5 s time limit (compile time-out).

Limits
------

In the RTL, ``if (!rst_n)`` with an X reset takes the ``else`` branch, and
the synchronizer flops treat an X on their clear the same way. Part of the
core therefore leaves "reset" before any reset is applied, which is why some
signals are known before the reset in the RTL column. It is also why the
assertions in ``npu_lane_group`` print 416 messages on X state between the
last edge before the assertion and edge 3, before the tile reset arrives.
``run.sh`` counts these and fails on any assertion message from edge 4 on.
The Yosys model of ``DFFASRHQNx1`` has the same optimism on ``RESETN``, so
the tile ``rst_n`` is known early in the netlist too. Neither affects the
checked window, because it starts four edges after a real 0 on both reset
pins.

In the netlist most checked signals were X until the reset reached them at
edge 3 or 4, so the cell models do carry X. The self-test mutant was run on
the RTL only. The simulation has zero delay, so it cannot show the glitches
that the plain flops after each synchronizer are there to prevent.

Icarus 12, which is also installed on the machine, hung on the RTL and hit
the time-out. ``run.sh`` refuses versions before 13.

Not run yet: the final netlists. Once the flow has written them, the run is::

    scripts/reset_x/run.sh --netlist build/npu_cluster/final.v build/npu_tile/final.v

Routed netlists
---------------

``scripts/reset_x/run.sh --netlist build/npu_cluster/final.v
build/npu_tile/final.v`` on the first full pass ends in ``RESET X PASS``:
all 42 control signals are known from edge 4. That tile netlist fails the
functional testbench (``runs/tile_routed.rst``), which this run does not
exercise beyond the reset.
