Second routed tile
==================

The tile was built again from synthesis with the chains walked one clock
gate at a time and the tree's branches moved to the mean arrival
(``runs/tile_clock_tree.rst``, fourth run), and without the restitch that
made the first routed tile invalid (``runs/tile_routed.rst``). All stages
ran at 8 threads.

The tree stage's database passes the equivalence check and all 24
gate-level runs (``signoff run --only equiv,gatesim -D stage=cts``), and
the RTL check on it passes as well, so the four items that the first pass
left in ``signoff/pending`` for function are gone.

Route
-----

Global route found no overflow and read -23.5 ps of setup after repair and
-17.2 ps of hold on its own parasitics. Detailed route converged in seven
iterations in 43 minutes::

    Number of violations: 12257, 1635, 1091, 46, 9, 9, 0
    [INFO ANT-0002] Found 0 net violations.

ECO stage
---------

The ECO stage now extracts each saved database in a session of its own
(``flow/common/extract.tcl``), since extraction drops the detailed router's
patches from the database it reads, which is what made the first pass's
incremental reroute report 894,336 violations. Each round repairs setup and
then hold on the extracted parasitics, legalizes with the unchanged cells
locked, removes the wires of every net whose cells, places or masters
changed, and routes again.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Repair
     - Reroute
   * - detailed route, extracted
     - -28.1
     - -50.7
     -
     -
   * - first round
     - -31.9
     - -32.1
     - 732 cells resized, 175 hold buffers
     - 1,030 nets, 7 iterations, 0 violations
   * - second round
     - -35.7
     - -3.0
     - 14 hold buffers
     - 385 nets, 6 iterations, 0 violations

Hold is nearly met. Setup got worse in each round and misses on the
``act_data`` input registers, whose hold padding is the cause::

    act_data_q[58]$_DFF_P_/D    required 1181.92  arrival 1213.83  slack -31.91

The hold misses after the first round were the chain inputs
(``scan_in[2]`` into the first flop's SI, -32.1 ps, with a reference
register clocked 50 ps before the capturing one) and one staging memory
write data pin (-2.0 ps).

Three attempts of this stage failed before it completed. The first crashed
in the setup repair's buffer-removal move (``Signal 11`` in
``rsz::UnbufferMove``), which is now skipped, as at global route. In the
second, ``eco.tcl`` was edited while the stage was running, the
interpreter read the changed file (``invalid command name "-or_seed"``),
and make deleted the stage's database, so the stage was run again from
the detailed route. The GDS step then stopped on a second ``npu_tile``
macro, the raw abstract that the views step had left beside the DEF; the
raw abstract now goes to its own folder.

Figures
-------

43,933 cells before fill (3.3% SLVT), 50% utilization. The tile's view of
its own tree at SS after routing is ``max_clock_tree_path`` 299 to 335 ps
and ``min_clock_tree_path`` 201 to 220 ps, about 40 ps less than the
tree-stage view on which the top was built (338 to 374 ps).

Sign-off
--------

``signoff run signoff/npu_tile.toml`` ran whole twice on this database.
The first run found 16 nets without parasitics (``scan_out[1]_buffered``
and the others of the eight scan port buffers) and could not run power:
the buffers' names held brackets, which the SPEF writer escapes and the
netlist does not (``instance scan_out\[3\]_buffer:A not found``). The fill
stage now renames them, and the second run passed parasitics, power
(63.3 mW) and hold (+4.1 ps; the -5.9 ps of the first run on
``scan_in[2]`` came from the missing parasitics). The testbench on the
routed netlist (24 of 24), equivalence, the RTL check, port buffers, port
skew, DRC on the sampled windows and LVS all pass. Open: setup -28.1 ps on
17 ``act_data`` input registers, and IR drop of 0.79% (VDD) and 0.76%
(VSS) against the tile's 0.6% share, at the west staging register file::

    fail drop/VDD: 0.79429 % (at most 0.6), 5.56 mV at g_stage[0].u_stage_rf/u_regfile (5.26, 60.864)

Scan shift through all four chains, the netlist latencies (4 and 2 edges
for every tile) and the four-state reset simulation pass on this netlist
(run before the renaming step, which changes names only).
