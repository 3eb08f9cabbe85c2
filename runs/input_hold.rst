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

The inputs now carry 362 cells against 1,832. Each input chain is one
``HB4xp67``, whose 32.9 ps at FF is more than most inputs lack, so their
mean slack stays at 34.5 ps; the smaller delay cells would take area and
setup back, not cells.
