Scan shift simulation, placed stand-in netlists
===============================================

``scripts/scan_shift/run.sh`` shifts a random pattern through every chain
of a gate-level netlist and measures each chain from the response. It was
run on **placed stand-in netlists**, not on the routed netlists, which do not
exist yet: ``scripts/scan_shift/standin.sh`` wrote them from
``build/npu_tile/placed.odb`` (sha256 ``8167a73ea551...``) and
``build/npu_cluster/placed.odb`` (``078190d1faf2...``), both placed with the
flow of commit ``771d07c``, into ``build/scan_shift/standin/``. The
cluster's database holds the tiles as black boxes, so the cluster run takes
the tile's stand-in as the ``npu_tile`` module. The same commands run on
``build/npu_tile/final.v`` and ``build/npu_cluster/final.v`` once the flow
writes them::

    scripts/scan_shift/standin.sh
    scripts/scan_shift/run.sh build/scan_shift/standin/npu_tile.v
    scripts/scan_shift/run.sh build/scan_shift/standin/npu_cluster.v build/scan_shift/standin/npu_tile.v
    scripts/scan_shift/run.sh --self-test build/scan_shift/standin/npu_tile.v
    scripts/scan_shift/run.sh --self-test build/scan_shift/standin/npu_cluster.v build/scan_shift/standin/npu_tile.v

How it works
------------

* Cell models are generated at run time from the kit's SS Liberty files
  (AO, INVBUF, OA, SEQ and SIMPLE, LVT, RVT and SLVT) with Yosys
  ``read_liberty``. The macros and ``ICGx1_ASAP7_75t_L``, which
  ``read_liberty`` leaves out, come from ``macros/``. Other ICG sizes, if
  the clock tree brings any, are simulated as ``ICGx1``. Cells that have no
  pins in the netlist (tap cells, fillers) get empty models. Any other cell
  without a model is an error.
* ``scan_shift.py`` parses the netlists (an unparsed line is an error) and
  traces each chain back from ``scan_out[k]`` through buffers, inverters,
  latches, scan flops (``SI``) and the tile's own chains to ``scan_in[k]``.
  It checks that every scan flop lies on exactly one chain and that chain
  ``k`` of the cluster passes ``u_tile{k/4}`` at ``scan_in[k%4]``.
* The bench holds ``scan_en``, ``test_mode`` and the resets (inactive) from
  a run-time argument, so the simulator cannot fold the functional logic
  away, and gives every other input a new random value each cycle. Each
  cycle it drives a random bit into every scan input and logs the scan
  outputs in the low clock phase, where a lockup latch open while the clock
  is low has passed its data.
* Verilator builds the level with two threads and unoptimized C++, and runs
  it twice side by side from two different random initial states. Each run
  lasts one cycle for every scan flop of the level (the flush, as no chain
  can be longer) plus 256 cycles.
* The check fits ``scan_out[t] = scan_in[t - N]``, inverted or not, on the
  256 cycles after the flush, for every ``N`` up to the flush. ``N`` is the
  chain's length. Every bit from cycle ``N`` on must then match, both runs
  must agree (Verilator has two states, so an X shows up as a difference
  between runs), and length and inversion must equal the trace's. The sum
  of the lengths must equal the number of scan flops in the level.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length (flops)
     - Inversion
     - Lockup latches
     - Scan flops, all on chains
     - Cycles
     - Time (build, runs)
   * - ``npu_tile``
     - 4
     - 1,243 each
     - inverted (odd length)
     - none
     - 4,972
     - 5,228
     - 97 s (87 s, 2 x 2.4 s)
   * - ``npu_cluster``
     - 16
     - 245 top + 1,243 tile = 1,488 on chains 0, 4, 8, 12; 246 + 1,243 =
       1,489 on the others
     - not inverted on the 1,488 chains, inverted on the 1,489 chains
     - one per chain, at the tile's scan input (8 ``DLLx1``, 8 ``DLLx2``)
     - 3,932 top and 4 x 4,972 in the tiles, 23,820
     - 24,076
     - 316 s (246 s, 2 x 56 s side by side)

Every chain passed at both levels: each length equals the traced flop count,
each inversion equals the parity of the length, no bit differed from the
pattern after the flush and the two runs agreed. The lockup latches add no
cycle, as expected for latches open while the clock is low. The four
reset-synchronizer flops (``DFFASRHQNx1``) of the cluster are off the chains,
as the plan has it. Most of the time is Verilator's conversion of the
netlist (140 s of the cluster's 246 s build).

Failing on bad input
--------------------

``--self-test`` copies the level's netlist with the ``SI`` pin of the middle
flop of chain 1 left unconnected and passes only if the check then fails on
chain 1 in simulation while the other chains pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Flop cut
     - Check's line for chain 1
     - Result
   * - ``npu_tile``
     - ``g_group[2].u_group/tree_sum_q[0][18]``, flop 622 from the chain's
       end
     - ``FAIL run 1: length unknown, scan_out stuck at 0; run 2: length
       unknown, scan_out stuck at 0; trace: ... has no scan input after 622
       flops``
     - ``SCAN SHIFT FAIL: chain 1, 3729 flops on the chains of 4972``, so
       the self-test passed (104 s)
   * - ``npu_cluster``
     - ``u_store/pending_data[219]``, flop 1,367 from the chain's end
     - ``FAIL run 1: length unknown, scan_out stuck at 0; run 2: ... stuck
       at 1; 256 bits differ between the runs from two initial states (X
       after the flush); trace: ...``
     - ``SCAN SHIFT FAIL: chain 1, 22331 flops on the chains of 23820``,
       so the self-test passed (322 s)

Further cases were run once on throwaway inputs in ``build/scan_shift/``:

* A copy of the placed tile with a ``DLLx1`` inserted after ``scan_in[1]``
  and one before ``scan_out[0]``: passed, with the same lengths.
* A five-flop netlist with one flop's clock tied low, a chain that is only
  a buffer, and a chain of flop, inverter and latch: the first chain failed
  as stuck and differing between the runs (X), the second as ``length
  zero`` and ``no scan flop on the chain``, the third passed as not
  inverted.
* Run time limit set to 1 ms: ``SCAN SHIFT FAIL: simulation run 1 timed
  out``. A missing netlist, a missing ``verilator``, and the cluster
  without the tile's netlist (``no model for cell npu_tile``) each failed
  with their own line.
* The tile's binary run with the mode inputs low (``scan_en``,
  ``test_mode`` and ``rst_n``): every chain failed, so the functional logic
  is live in the simulation.

Limits
------

The simulation is zero-delay: it shows that every chain is connected,
clocked and complete, and how long it is, but not that the shift meets
setup and hold at 100 MHz. The lockup latches and the skew between the top's
and the tiles' clock trees are for shift-mode timing on the routed netlists.
Only the shift is simulated, not capture. Verilator has no X: an undriven
net reads as 0 or as a random value of the run, so a floating net shows up
as a stuck chain or as runs that differ, never as an X proper.

Routed netlists
---------------

Run on the routed netlists of the first full pass (``build/npu_tile/final.v``
and ``build/npu_cluster/final.v``, flow of commit ``f295905``). Both
pass. The tile's four chains hold 1,243 flops each and
invert (141 s). The top's sixteen chains hold 245 or 246 top flops, one
lockup latch and one tile chain each, 1,488 or 1,489 stages, and all 23,820
scan flops of the cluster shift through (384 s). That tile netlist fails
the functional testbench (``runs/tile_routed.rst``), which the shift does
not exercise.
