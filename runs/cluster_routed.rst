First routed top
================

The top was built from its synthesized netlist to GDS at 6 threads with the
tile's views from the tile's tree stage (``runs/cluster_clock_tree.rst``,
second run), since the routed tile came later. Global route no longer
repairs hold at this point: in the first attempt its hold repair ran for
over an hour at the top without finishing its first pass, so hold is left to
the tree stage and the ECO stage. With that, global route took a few
minutes and read +4.3 ps of setup after repair. Detailed route converged in
five iterations::

    Number of violations: 8462, 824, 436, 22, 0
    [INFO DRT-0267] cpu time = 07:16:17, elapsed time = 01:21:07

Signal wire by layer: M2 152,603 um, M3 120,527 um, M4 149,410 um, M5
56,207 um, M6 113,214 um, M7 8,461 um.

Extracted at SS and FF, the routed top reads -19.7 ps of setup (TNS -133.1
ps) and -68.2 ps of hold::

    -19.7   5  u_ingress/act_valid[3]$_SDFF_PN0_/QN   u_mouth3/u_act_gate/u_icg/ENA
    -17.3   0  scan_lockup_7/Q                        u_tile1/scan_in[3]
    -14.2   0  scan_lockup_9/Q                        u_tile2/scan_in[1]

The first is the mouth station's clock gate enable at the far tile, 450 um
from the ingress. The lockup latch paths meet the tile's scan input budget
of 55% of the period in the functional clock, which the flow times although
the chains only shift at 10 ns. The ECO stage reported and kept the
database, as on the tile (``runs/tile_routed.rst``). The GDS, with the
tile's, is 181 MB.

The top carries 7,246 hold buffers from its tree stage, about a third of its
own cells. ``runs/cluster_clock_tree.rst`` gives the cause.

Sign-off run
------------

``signoff run signoff/npu_cluster.toml`` ran whole on this database in 44
minutes at 10 threads (DRC, on 252 of 1,260 windows, took most of it).
Routing, LVS, DRC, the grid, power (29.9 mW) and the mutants passed. It
read -19.7 ps of setup and -68.2 ps (SS) and -41.4 ps (FF) of hold, VSS
drop 3.02% against 2.4% at the first store macro, and port-register skew
up to 73.5 ps. All its gate-level runs failed from two random start states
on the tiles' RTL checks, which fired before the first reset reached the
tiles. With the checks made to wait for a reset, ``--only
bench,gatesim,coverage,mutants`` passed all 24 gate-level runs. The AXI
outputs that are constant and the inputs that are unread are now listed
with their reasons, and ``--only structure`` passes.
