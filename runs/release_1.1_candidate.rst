Release 1.1 candidate
=====================

A candidate for release 1.1, built in a fresh clone of ``396e541`` with
an empty ``build/``, on one 15-core machine at 8 threads, from 02:47 UTC
on 2026-12-24. A second clone built the same commit at 6 threads beside
it. It is not the release: the patch stage changed four times while the
candidate was built (below), and ``signoff run --release`` has not run.

Builds
------

``make all THREADS=8``: the tile from 02:47 to 03:22 (35 min), the top
from 03:22 to 05:05 (1 h 43 min: detailed route 35 min in 6 iterations,
6,910 to 0 violations; ECO stage 37 min in two rounds).

- The tile's ``final.odb`` has the same md5 (``0e04faad``) as the second
  1.1 build's (``1b4a7a1``, ``runs/hold_recovery_rebuild.rst``), whose
  figures therefore hold for it. HEAD's ECO changes left the tile as it
  was.
- The 6-thread clone gave the same tile ``final.odb`` (md5 equal) and the
  same top through its first candidate's final stage: equal violation
  counts in every route, equal stage slacks, and byte-identical
  ``final.def`` and ``final.v``. The top's ``droute.odb`` and ``eco.odb``
  differ in md5 but not in the DEF that the final stage writes. A second
  thread count therefore showed that the result does not depend on it,
  and did not give a different detailed route. The 6-thread clone was
  stopped once that was seen.
- The top's ECO stage ran HEAD's rules (``runs/eco_clock_rules.rst``):
  round 1 routed in 6 iterations (1,637 to 0 violations) and round 2 in
  4 (330 to 0), with no DRT-1231 stop. Routed setup and hold went from
  +38.6 / -83.5 ps to -77.6 / -8.5 ps after round 1 and +36.8 / +0.4 ps
  after round 2.

The patch stage
---------------

The clones moved on to later commits before the top's patch stage, which
is the only stage whose inputs those commits change:

- ``30bbdec``: the input hold step against the flat reference
  (``runs/flat_input_hold.rst``). 22 pins, 25 stages, setup +1.4 ps in
  the flow; sign-off's slack check failed at -2.8 ps
  (``lnk_valid`` to ``u_store/pending_address[4]``). The tile's whole run
  in the same ``make signoff`` gave SIGNOFF PASS.
- ``17c27de``, ``492bafa``, ``8116272``, ``9573413``: the stage counts
  and the reference of that step. Each was started and stopped once its
  log showed the same two stages on ``pending_address[4]``.
- ``c48475f``: the setup room of a stage is read in the timer's units
  (before, it never bound). ``pending_address[4]`` was held to one stage
  (setup 42.8 ps, hold -7.4 ps against the reference at FF); 10 pins took
  10 stages. The patch stage read setup +23.4 ps and hold +4.0 ps.

The results below are of ``c48475f``'s patch and final stages on the
build above. ``make signoff`` was not run again as a whole: its steps ran
one by one, by the same commands, in the clone.

Sign-off and own checks
-----------------------

``signoff run`` of each level, whole (the top's from 08:00 to 08:30 UTC), ``-j 8`` at the top and ``-j 4``
at the tile, with ``--record``::

    SIGNOFF PASS npu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's whole run also passed in the clone's ``make signoff`` at
``17c27de`` (the same tile). The top's first whole run on these
databases was started while the tile's run was still writing its report,
and failed one check only::

    FAIL  levels       npu_tile: no run of its own has judged this GDS

Its power check had then counted the tiles without their own run's power
(30.2 mW in place of about 283 mW), which also lowered its IR drop. A
``--only levels`` run after the tile's had ended passed, and the whole run
was repeated after it. In ``make signoff`` the two runs follow each other.

Figures (whole runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``npu_tile``
     - ``npu_cluster``
   * - Setup slack, SS / FF
     - +2.3 / +107.0 ps
     - +19.2 / +245.2 ps
   * - Hold slack, SS / FF
     - +9.2 / +7.9 ps
     - +9.1 / +4.0 ps
   * - Clock pin slew, TT
     - as the second 1.1 build
     - 34.8 ps
   * - Port register skew, SS
     - as the second 1.1 build
     - 43.2 ps (at most 47.2 ps)
   * - Power at TT, leakage part
     - 63.224 mW, 1.090 mW
     - 283.1 mW (tiles counted), 0.592 mW
   * - Cell area
     - 5,160.5 um2
     - 2,888.2 um2
   * - Cells with taps (``scripts/cell_breakdown``)
     - 39,622
     - 23,230
   * - Hold cells
     - 669
     - 1,764 (473 at the tree stage)

The own checks, each by its command in ``scripts/signoff.sh``:

.. code-block:: text

    PASS floorplan_final     utilization 47.2% (tile), SLVT 1.3% (tile) and 4.5% (top),
                             outline 2.91:1, widest channel 10.08 um, 16 chains unbroken
    PASS ir_split            tile 0.478%, top 1.757%, 2.235% in all against 3.0%
    PASS scan_shift_tile     4,972 flops through 4 chains
    PASS scan_shift_cluster  23,820 flops through 16 chains, through both levels
    PASS reset_x_rtl         42 signals
    PASS reset_x_netlist     42 signals
    PASS flat_timing         setup +19.3 ps, hold +9.1 ps (SS) and +4.0 ps (FF), func and shift;
                             earliest tile input change 34.5 ps (tile 2, FF)
    PASS bus_plan            BUS PLAN PASS
    PASS handoff             make handoff
    PASS latency_rtl         west 4 edges, east 2 edges, equal for all four tiles
    PASS latency_netlist     the same, in the routed netlists of both levels

``scripts/clock_taps.tcl`` on the top's ``final.odb`` with sign-off's SS
parasitics: the tiles' registers at 541.9 ps, and 13 of 54 taps within
20 ps of them (-27.3 to +97.6 ps); the 20 ps target stays open.

Not done
--------

- ``make signoff`` from a clean checkout of one commit, and
  ``signoff run --release`` at either level, have not run on 1.1.
- The committed ``runs/signoff.csv`` still holds release 1.0's figures; a
  release run compares against it, so it takes the 1.1 figures with the
  release.

.. image:: cluster_1.1_candidate.png
   :alt: Routed top of the 1.1 candidate (build/npu_cluster/final.png of the clone)
