Layers and repeaters of the top's long buses
============================================

The long buses of ``npu_cluster`` run in the strip north of the tiles, and
the plan puts their runs on M4 and M6. The second routed top missed the
signoff slew limit of 320 ps at SS on 16 load pins of the long stages (worst
406.7 ps). We looked at both the layers and the repeaters of these stages
at global route, on copies of ``build/npu_cluster/cts.odb``, with the
stage's commands of ``flow/common/groute.tcl``. Detailed routing and
extraction were not run.

Cause
-----

The 16 pins are the D pins of the far mouth stations' registers (and the
inputs of three repeaters before them), so they are the ends of the
``bus_to_mouth`` stages. The hops from the mouth stations to the tile pins
are not among them. The worst pin is fed by ``place8511`` (``BUFx3``),
which drives the weight bit 208 of two mouth stations over 206 um of wire,
125 um of it on M6. Its net has 47.6 fF in the flow's extraction, 34.3 fF of
it coupling to the neighbouring bus wires, against about 37 fF from the
layer values of ``setRC.tcl``.

Global route gave this pin 271.2 ps on the same wires, so repair at global
route, which aims at 288 ps, left it alone. Over the 3,447 load pins of the
long stages with more than 100 ps in the global-route estimate
(``groute.odb``), extraction (``final.odb`` with ``final.spef``) reads
1.10 times the estimate at the median, 1.38 at the 90th percentile, 1.62 at
the 99th and 1.90 at most. So the slew misses come from the repeater
spacing, which was set against an estimate that does not see the coupling
of a dense bus. The layers are a second matter: the worst nets are mostly
on M6 already.

The hops from the mouth stations to the tile pins pass signoff, because
the tile view gives its pins no slew limit, but the same extraction reads
325.8 ps at ``u_tile3/act_data[243]`` and 303.2 ps at
``u_tile0/cfg_width[1]`` (173.4 and 214.7 ps at tiles 1 and 2).

Layers
------

Global routing in this release has no layer range for a chosen signal net.
``set_routing_layers`` sets one range for all signals and one for the clock
nets that drive other clock buffers. A non-default rule on a net only
widens it in the router's capacity count: with M2, M3 and M7 widened 40
times, ``global_route`` stopped with GRT-0228. A net's signal type is not
read, since the router takes its clock nets from timing (652 before and
after setting the bus nets to ``CLOCK``). ``global_route
-resistance_aware`` moves nets on critical paths up. It took the worst
slack before repair from -201.6 to -37.4 ps but left the bus stages' share
of M2 and M3 in the strip at 38%.

What works is a region adjustment that takes M2 capacity out of the strip,
``reserve_strip_layers`` in ``flow/npu_cluster/buses.tcl``. The region must
leave out the west bay. With the whole strip width, the adjustment gave the
M2 edges over the store macros their capacity back, and the resource
report read M2 at -207.7% derated.

.. list-table:: Bus stages in the strip, global route before repair (um)
   :header-rows: 1

   * - Stage
     - Bus
     - M2
     - M3
     - M4
     - M5
     - M6
     - M2 and M3 share
     - Setup (ps)
   * - ``bus_to_mouth2``, as built
     - activation
     - 32,775
     - 10,548
     - 37,710
     - 3,163
     - 28,205
     - 39%
     - 2.5
   * - ``bus_to_mouth2``, M2 reduced 0.6
     - activation
     - 12,753
     - 20,216
     - 51,998
     - 7,156
     - 33,733
     - 26%
     - 128.2
   * - ``bus_to_mouth3``, as built
     - activation
     - 34,980
     - 11,193
     - 40,856
     - 3,539
     - 30,698
     - 38%
     - 13.2
   * - ``bus_to_mouth3``, M2 reduced 0.6
     - activation
     - 13,486
     - 21,608
     - 56,773
     - 7,627
     - 36,045
     - 26%
     - 82.4
   * - ``bus_to_mouth3``, as built
     - weight
     - 37,873
     - 14,602
     - 45,914
     - 4,635
     - 33,278
     - 38%
     - 289.4
   * - ``bus_to_mouth3``, M2 reduced 0.6
     - weight
     - 16,205
     - 28,405
     - 60,093
     - 12,128
     - 40,981
     - 28%
     - 254.0

Lengths count whole stage nets inside the strip (east of the west bay and
north of the tile row), from ``write_global_route_segments``. Setup is the
worst slack at the stage's mouth registers at SS before repair. With M2
reduced by 0.6, M2 in the strip falls by 60%, but M3 doubles and the total
wire grows from 635,145 to 692,369 um. The router then reaches M4 over
short M3 jogs. The worst slack of the whole top before repair went from
-201.6 to -129.1 ps, and neither run had overflow.

Repeaters
---------

``repair_bus_slew`` repairs the long stages and the mouth hops to a slew
margin of 45% (176 ps at global route), with every other net held by
dont_touch. At the worst ratio of 1.7 seen on pins near the limit, that
stays below 300 ps after extraction.

On the layers as built, the stage's own repair left the worst load of every
long stage at 284 to 286 ps. After it, ``repair_bus_slew 45`` found 555
nets over 176 ps and added 700 buffers on 553 of them, and the worst load of
every long stage then read 181.3 ps or less at global route. That run
covered the long stages only. The version that also covers the mouth hops
was started but had not finished, so the hops (up to 272.8 ps at tile 3 at
global route) and the setup slack after ``repair_timing`` with the extra
buffers were not measured. Neither change has been taken through detailed
routing, extraction or signoff.

Commands
--------

In ``flow/common/groute.tcl``, for the top only::

    source $flow_dir/npu_cluster/buses.tcl
    reserve_strip_layers 0.6
    pin_access
    global_route ...
    ...
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_bus_slew 45
    repair_timing ...

The region adjustment stays in force for ``global_route -end_incremental``.
