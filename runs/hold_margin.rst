Hold margins of the tree and ECO stages
=======================================

Both levels repaired hold at the tree stage to 15 ps and at the ECO and
patch stages to 8 ps, on top of the constraints' 8 ps hold uncertainty.
At release 1.0's tree stages the 15 ps margin alone, with no miss, sent
1,005 of the tile's 1,381 short endpoints and 646 of the top's 1,948 to
the repair (``runs/tile_hold_census.rst``, ``runs/cluster_hold_census.rst``).

What each margin is for
-----------------------

- ECO and patch, 8 ps: flat timing across both levels, in which hold
  inside a tile reads 4 to 6 ps worse than in the tile's own timing
  (release 1.0: tile +9.2 ps alone, flat +3.1 ps at FF). Kept.
- Tree stage: the ECO stage's 8 ps, since an endpoint left under it after
  routing costs an ECO buffer and a reroute, and what routing takes from
  the tree stage's estimate. The tile's endpoints near the margin lost
  0.1 ps of hold slack at the median from the tree stage to detailed
  route, 1.4 ps at the 90th percentile and 4.4 ps at the 99th
  (``hold_slacks.tcl`` and ``hold_drift.py``, in
  ``runs/tile_hold_census.rst``). That gives 12 ps, the tree margin of
  both levels from ``b55b85d``. The top's drift was not measured; it takes
  the tile's figure.

Cost
----

With the delay cells and the chains ordered by clock, the tile's tree
stage inserted 763 cells at 15 ps and 587 at 8 ps, about 25 cells for
each picosecond (trials on the release's placed tile, in
``runs/tile_hold_census.rst``). At 12 ps, with the inputs left to the ECO
stage as well, the 1.1 tile's tree stage inserted 133.

Not measured: the top's drift from tree to route, and the number of ECO
buffers that a smaller tree margin would have added.
