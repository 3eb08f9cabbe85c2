Latencies on the placed netlists
================================

The cluster has two latencies that must be equal for all four tiles: a west
link beat to its bank write (limit 5 edges) and a tile's result register to
the east edge (limit 4 edges). ``scripts/latency/run.sh`` measures them per
tile in the stream test of ``tb/npu_cluster_tb.sv``, and now does so on the
gate-level netlists as well as on the RTL. The probes and
``measure_latency.py`` are the same in both runs. Every probe sits on a port
or on a macro pin (``clk``, ``ce_in`` and ``we_in`` of the feature banks), so
the binds need no change for the netlists.

Netlists
--------

The routed netlists (``build/npu_tile/final.v`` and
``build/npu_cluster/final.v``) do not exist yet. This run used stand-ins
written by OpenROAD from the placed databases, so it says nothing about
clock tree, hold buffers or the routing ECO.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Written
     - ``placed.hash``
   * - Tile
     - ``build/npu_tile/placed.odb``
     - 20:50 UTC
     - ``e52e5c496597``
   * - Cluster
     - ``build/npu_cluster/placed.odb``
     - 20:37 UTC
     - ``8e421c85e4ce``

The cell models were written by Yosys from the kit's LVT and SLVT SS Liberty
files. Before the build, ``cell_check.sv`` compared every sequential cell
that the netlists use (``SDFHx1``, ``DLLx1``, ``DLLx2``, ``DFFASRHQNx1`` and
the ``ICGx1`` model from ``macros/``) against reference behaviour over 4000
clock phases, and all passed. The same check also passed on all 46
sequential cells of the two libraries, and failed on copies with a latch
made transparent on the wrong phase and with a set pin cut.

Commands and results
--------------------

.. code-block:: sh

   scripts/latency/run.sh
   scripts/latency/run.sh --stand-in

``--stand-in`` writes ``build/latency_netlist/tile.v`` and ``cluster.v``
and then runs as ``--netlist build/latency_netlist/tile.v
build/latency_netlist/cluster.v``. Both runs passed:

.. code-block:: text

   tile 0: west beat to bank write [4] edges over 36 beats, result register to east edge [2] edges over 60 beats
   ...
   LATENCY PASS: west 4 edges, east 2 edges, equal for all four tiles

.. list-table::
   :header-rows: 1

   * - Tile
     - West, RTL
     - West, netlist
     - East, RTL
     - East, netlist
   * - 0
     - 4
     - 4
     - 2
     - 2
   * - 1
     - 4
     - 4
     - 2
     - 2
   * - 2
     - 4
     - 4
     - 2
     - 2
   * - 3
     - 4
     - 4
     - 2
     - 2

All 1146 probe lines of the netlist run carry the same times as those of the
RTL run, and the bench passed on both with 4982 cycles from START to the
last result beat.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
   * - RTL, build and run
     - 2 min 21 s
   * - Netlists, from writing the stand-ins to the verdict
     - 4 min 13 s, of which 249 s for the Verilator build at ``-j 4``
       and ``-O0`` and 3.5 s for the simulation

Writes during reset
-------------------

The first netlist run failed with ``tile 0: 36 beats but 39 bank-write
edges``. The banks were written on the first three edges, at 0.47, 1.42 and
2.36 ns, because the two-state simulation starts every flop with ``QN`` low
and the synchronous reset had not yet reached the tile. The probes now count
events only while the cluster's ``rst_n`` port is high. The RTL log with the
new probes is identical to that with the old ones on the same RTL.

Bad input
---------

.. list-table::
   :header-rows: 1

   * - Input
     - Line
   * - ``--netlist build/npu_tile/final.v build/npu_cluster/final.v``
       (not written yet)
     - ``LATENCY FAIL: netlist build/npu_tile/final.v missing or empty``
   * - Tile netlist with ``we_in`` of bank 2 renamed to ``we_en``
     - ``LATENCY FAIL: npu_tile: fakeram_256x64 g_bank[2].u_bank/u_ram has
       no connection on pin we_in, which a probe reads``
   * - Tile netlist with ``we_in`` of bank 2 tied low
     - ``BENCH FAIL: 20 errors in stream``, then ``LATENCY FAIL: the bench
       run failed``

Every case exited with 1. The measurement itself was tried on edited copies
of the netlist log. Without tile 2's bank writes it gave ``LATENCY FAIL:
tile 2: 36 beats but 0 bank-write edges``, with tile 3's east beats one edge
late ``LATENCY FAIL: latencies differ: west [4], east [2, 3]``, and with all
east beats three edges late ``LATENCY FAIL: over the limit: west 4 (limit
5), east 5 (limit 4)``.

Not checked
-----------

The simulation has no delays and two states, so it checks the edge counts
and the function but not timing or X propagation. Only the stream test was
run on the netlists, with ``scan_en`` and ``test_mode`` low. The run must be
repeated on ``final.v`` once the routed netlists are written.

Routed netlists
---------------

On the routed netlists of the first full pass the stream test fails before
any latency can be read, because the tile's routed netlist is not valid
(``runs/tile_routed.rst``)::

    BENCH FAIL cycle 260: tile 1 beat 0 (round 0 channel 0 output row 0 beat 0):
    got 000033537f004c7f, expected 0000335353004c3a
    LATENCY FAIL: the bench run failed

The figures on the placed netlists above stand until a valid routed tile
exists.
