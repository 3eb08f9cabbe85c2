First routed tile
=================

The tile went from its clock tree (``runs/tile_clock_tree.rst``, third run)
through global route, detailed route, the ECO stage, fill and GDS at 8
threads. Global route found no overflow (23% of the resources used), and
detailed route converged in nine iterations::

    Number of violations: 11816, 1743, 1254, 60, 11, 9, 7, 7, 0
    [INFO DRT-0267] cpu time = 09:06:20, elapsed time = 01:13:51
    [INFO ANT-0001] Found 0 pin violations.

Signal wire by layer: M2 61,374 um, M3 129,166 um, M4 50,278 um, M5 28,227
um, M6 1,206 um (270,254 um in all, 428,868 vias).

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - tree, after repair
     - placement estimate
     - -29.6
     - -1,235.7
     - +14.8
   * - global route, after repair
     - global route
     - -199.8
     - -581.9
     - -23.2
   * - detailed route
     - extracted, SS and FF
     - -4.0
     - -8.2
     - -13.7

At global route, the five worst paths were input ports whose hold buffers
had been legalized far from their registers along the crowded north edge
(``hold8228`` drove 171 fF of wire into ``act_data_q[86]``). Extracted
after detailed routing the same paths read at most -4.0 ps, so the estimate
was the cause. The setup misses that remain are two input paths
(``act_data[0]`` and ``act_data[218]`` into their registers, 5 to 8 cells
with their hold buffers). Every input port gets about 45 ps of hold
padding, because the port budgets count from a reference register at the
mean arrival and the 5% derates act on its clock path and the capture
register's separately.

ECO stage
---------

The first round of the ECO stage (setup and hold repair with the unchanged
cells locked, 64 nets touched, their wires removed) started an incremental
detailed route that reported 894,336 violations at 60% after ten minutes,
so it was stopped. Repair rounds are off in ``flow/common/eco.tcl`` until
the incremental reroute is understood, and the stage now only extracts and
reports. The misses above stay in ``signoff/pending``.

Two changes followed this run. ``final.tcl`` stopped on ``DPL-0050`` (no
fillers for the SLVT implant), so fillers of every flavour are now placed.
Global route no longer repairs hold (it ran over an hour at the top without
finishing a pass), and its setup repair keeps the hold buffers
(``-skip_buffer_removal``). The tile's routed database predates that
change, so the next build reruns the tile from global route.

Sign-off run
------------

``signoff run signoff/npu_tile.toml`` ran whole on this database (23
minutes at 8 threads). Timing, routing, DRC on the sampled windows, LVS,
the grid and the antenna check passed or missed by the figures in
``signoff/pending``. The gate-level runs of the testbench failed on the
final netlist in all twelve tests, with results saturated to ``7f``::

    BENCH FAIL cycle 867: tile 2 beat 0 (round 0 channel 0 output row 0 beat 0):
    got 007f00001069007f, expected 001e00001069007f

and the equivalence check found one register apart from the synthesized
netlist (``u_requant.sum_q[21]``). Databases saved between the steps of the
tree stage and judged with ``signoff run --only equiv,gatesim -D
stage=...`` placed the fault:

.. list-table::
   :header-rows: 1

   * - Database
     - Equivalence
     - Gate-level runs
   * - ``placed``
     - equal
     - not run
   * - after the tree and the memory hook-up
     - equal
     - 24 of 24 pass
   * - after the chains were stitched again in tree order
     - ``u_requant.sum_q[21]`` differs
     - 12 of 24 (all final-netlist runs fail)

Between the last two the netlists differ only in scan inputs, two cells
that were left without loads and removed, and the scan ports' buffers. One
fault was found there: a scan output's buffer that repair had shared with
other loads (``wire5264``) was moved onto the new chain end, which rewired
those loads. With that fixed (``connect_scan_out`` now gives such a port a
buffer of its own) the register still differed, and the cause was not
found in this run. The restitch is out of the flow, and this database is
not a valid tile. Its timing, layout and views are still recorded here
because the top was built on them.
