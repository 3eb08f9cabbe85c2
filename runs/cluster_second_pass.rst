Second routed top
=================

The top was built again from synthesis at 6 threads on the views of the
second tile's tree stage, with the tree stage of
``runs/cluster_clock_tree.rst`` (third run): tile pins hung on the tree to
meet the tiles' registers, memories given earlier taps, and the register
subtrees, gates and leaves moved to the tiles' registers. The routed tile
came too late for the top's stages, so the top is balanced to a tile
insertion of 364 ps at SS, while the routed tile's view gives about 40 ps
less (``runs/tile_second_pass.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - tree, after repair
     - placement estimate
     - -63.1
     - +14.9
     - 8,586 hold buffers; the two setup misses are in the broadcast's
       ``read_half`` cone
   * - global route, after repair
     - global route
     - +5.7
     - -59.6
     - no overflow
   * - detailed route
     - extracted, SS and FF
     - +16.7
     - -35.2
     - 5 iterations (8340, 870, 453, 10, 0), 46 minutes, no antenna
       violation
   * - first ECO round
     - extracted
     - +11.7
     - -5.1
     - 47 hold buffers for 501 failing endpoints, 2,776 nets rerouted
   * - second ECO round
     - extracted
     - +12.2
     - +1.5
     - 6 hold buffers, 139 nets rerouted

Before the ECO the hold misses were the store memories' write data
(249 endpoints, down to -31.2 ps), the ingress into the first mouth station
(58, -29.2 ps) and the lockup latch of chain 1 (-35.2 ps). In the first
round the repair's own legalization moved cells under existing wires, which
is why 2,776 nets were rerouted for 47 buffers.

29,727 cells before fill (0.1% SLVT), 73% of the top's free area.

Sign-off
--------

The first whole run of ``signoff run signoff/npu_cluster.toml`` on this
database found 32 nets without parasitics and could not run power and IR,
for the same bracketed names of the scan port buffers as in the tile; it
was stopped, the fill stage was run again with the renaming step, and the
second whole run (48 minutes at 7 threads, most of it DRC on 252 of 1,260
windows) ended in SIGNOFF OPEN: every failing item is one of
``signoff/pending``. Power reads 30.1 mW, and IR drop 2.04% against the
top's 2.4% share, with the bump sites on the 14 x 5 grid (3.02% on the
first top with 13 x 4). Routing, DRC, LVS, the testbench on the routed
netlist with the tiles' RTL, parasitics, crossings and mutants pass.

The setup miss of that run, -211.9 ps from the lockup latches into the
tiles' scan inputs, was made a func false path afterwards (in func scan_en
holds every tile flop on its D input); ``signoff run --only
slack,sdc,exceptions,constrained`` on the same database then reads +17.0 ps
of setup at SS. The open items are the hold from the tiles into the mouth
stations (-39.8 ps at SS, -26.6 ps at FF), port-register skew at the egress
(91.1 ps against 47.2 ps), clock slew at five store register pins (114 ps
at TT against 60 ps), data slew at the far mouth station (406.7 ps against
320 ps at SS), and the lockup latches that the equivalence and RTL checks
see at the tiles' scan inputs.
