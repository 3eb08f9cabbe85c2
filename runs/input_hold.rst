Input ports' hold at the ECO stage, at both levels
=================================================

The inputs of both levels have a minimum delay (0 ps at the top, 20 ps at
the tile) from sign-off's mean clock arrival, which the SDC references to
the clock pin of the register nearest that mean. The timer removes no
reconvergence pessimism between that pin and a capture register, and at
the tree stage the placement estimate chose a reference well under the
mean (46 ps at the top). Release 1.0's tree stage repaired these paths on
that estimate:

- tile: 1,832 hold cells on input paths, 37.9 ps of routed hold slack on
  average against the ECO stage's 8 ps margin
  (``runs/tile_hold_census.rst``);
- top: 2,592, 49.7 ps on average (``runs/cluster_hold_census.rst``).

Fix
---

The tree stage leaves the inputs' hold to the ECO stage, which repairs on
extracted parasitics: ``cts_repair.tcl`` sets a hold false path from every
input for its own repair. It is the flow's only, for that repair; every
later stage and sign-off read the SDC without it. The top's trial of this
(``runs/cluster_scan_order.rst``) then lost 1.3 ps of setup on
``lnk_kind[1]``, because the ECO stage's repair, allowed to break setup,
put hold cells on the input's own net ahead of a capture register with
little setup slack. The repair now runs without
``-allow_setup_violations`` (``runs/delay_cells.rst``), so it pads only
branches whose setup can take the delay, and a miss that it leaves is
mended at its capture pin in the next round.

Results at the tile
-------------------

``make tile THREADS=8`` at ``b55b85d``. The routed tile before the ECO
stage read -47.2 ps of hold; the first round's repair found 348 endpoints
and inserted 345 cells::

    [INFO RSZ-0046] Found 348 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 345 hold buffers.

Three scan paths stayed at -34.4, -32.6 and -31.4 ps after the round,
unchanged, as the release's ECO had seen once on ``scan_in[3]``; the
second round mended them at their ``SI`` pins with five ``BUFx2`` each.
The routed census (``build/hold_census/cand_tile/final.log``)::

    Hold census at final: chains of hold buffers, buffers, mean routed hold slack (ps)
      input port -> port register                 345 chains    345 buffers    34.5 ps mean slack
      input port -> port register (scan in)         4 chains     17 buffers    75.3 ps mean slack
      other register -> memory                     12 chains     12 buffers    43.5 ps mean slack
      other register -> other register             37 chains     37 buffers    44.3 ps mean slack
      other register -> other register (scan in)      9 chains      9 buffers    57.4 ps mean slack
      other register -> port register (scan in)      2 chains      2 buffers    55.1 ps mean slack
      port register -> memory                      73 chains     73 buffers    35.3 ps mean slack
    HOLD CENSUS final: 482 chains, 495 buffers

The inputs then carried 362 cells against 1,832, but sign-off of that
tile failed on them::

    FAIL  slack        30 of 36 items passed
        fail hold/func/SS: -0.007645 ns (at least 0), wgt_data[29] to wgt_data_q[29]$_DFF_P_/D; 53 of 10773 endpoints miss

That path has no hold cell. The SDC references the inputs' delay to the
register nearest the mean clock arrival, which it picks on the parasitics
that the timer has when the SDC is read. Sign-off reads the SPEF first.
The ECO stage read the SDC first and the SPEF after it, and so took
another reference (``u_window/g_buffer[0].late_column_q[0][0]`` in place
of ``g_group[2].u_group/g_fifo[3].u_fifo/entry_q[3][12]``), whose clock
read 15.6 ps later at SS. On the same database, the path read +7.99 ps
with the SDC read first and -7.63 ps with it read again after the SPEF.

Fix: the ECO, patch and final stages read the SPEF and then the
constraints again (``read_extracted`` in ``flow/common/setup.tcl``,
``02c9205``). The tile's ECO and final stages were run again on the same
routed tile, by hand at 7 threads (``build/tile_fix``). Before the ECO
stage hold read -63.1 ps; the first round inserted 511 cells, the second
mended the same three scan paths with seven ``BUFx2`` each, and the stage
ended at setup +2.5 ps and hold +8.4 ps. ``signoff run --only
slack,clocks,electrical -D stage=final_fix`` on that database::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

Its routed census (``build/hold_census/tile_fix/final.log``)::

    Hold census at final: chains of hold buffers, buffers, mean routed hold slack (ps)
      input port -> port register                 512 chains    512 buffers    40.2 ps mean slack
      input port -> port register (scan in)         5 chains     23 buffers    86.2 ps mean slack
      other register -> memory                     12 chains     12 buffers    43.5 ps mean slack
      other register -> other register             37 chains     37 buffers    44.3 ps mean slack
      other register -> other register (scan in)      9 chains      9 buffers    57.5 ps mean slack
      other register -> port register (scan in)      2 chains      2 buffers    55.1 ps mean slack
      port register -> memory                      74 chains     74 buffers    35.3 ps mean slack
    HOLD CENSUS final: 651 chains, 669 buffers

The inputs carry 535 cells against 1,832. Each input chain is one
``HB4xp67``, whose 32.9 ps at FF is more than most inputs lack, so their
mean slack stays at 40.2 ps; the smaller delay cells would give back area
and setup, not cells. The chain heads' scan paths from ``scan_in`` keep
being left by the repair and mended at the pin with ``BUFx2``.
