Bus plan from the cluster database
==================================

The long buses of ``npu_cluster`` run in the strip north of the tiles, from
the west bay to the four mouth stations and from the mouth stations to the
east egress. ``scripts/bus_plan/run.sh`` reads a cluster database with
OpenROAD and measures every bus stage between two register stations. It
follows each bit from its launching register (or port, or tile pin) through
buffers and inverters to the next station, sums the routed wire of the
stage's nets by layer, looks for wires over the tiles, and takes the
stage's worst setup and hold slack from the flat timing run. It writes
``build/bus_plan/bus_plan.csv`` and a list-table for the documents,
``build/bus_plan/bus_plan.rst``.

Stages
------

The stages are those of ``scripts/flat_timing/flat_timing.tcl``, with the
same names and stations, and are kept in ``scripts/bus_plan/stages.tcl``.
Each stage is split by bus, which is told by the source: ``u_ingress``
launches the activation bus, ``u_store`` the weight bus and ``u_control``
the layer control, and on the way back the tile pins and mouth registers
named ``res_*`` carry the result slots and ``sts_*`` the status lines. That
gives 42 rows.

A bit is counted when its launching register reaches a data pin of the next
station (``CLK``, ``SI`` and ``SE`` are left out, as in the flat timing).
Repeaters are the ``BUF*``, ``INV*`` and ``HB*`` cells on the way. Inside a
destination station the trace may pass the station's own logic, such as the
reset gating in front of the mouth's result registers, but cells there are
not counted. ASAP7 flops have a ``QN`` output only, so the inverter right
after a flop is counted as a repeater. Registers and repeaters are told by
the master name, so no Liberty is read.

Wire lengths are taken along the centre lines of each net's routed wire
(``dbWireDecoder``), M1 to M7. A wire below M7 inside a tile's outline is a
fault and fails the run, except within 0.25 um of the tile pin that the net
ends on. M7 over a tile is allowed and reported in um, nets and share of the
stage's wire. A net of the stage that reaches a tile pin outside the stage
is counted as a feedthrough. The tile master is also checked for pins that
are not tile ports, and has none.

The slack is the worst over the sessions in ``build/flat_timing/summary.csv``
(or the per-session CSV files when the summary is missing). The flat timing
does not split a stage by bus, so all buses of a stage show the same slack.

Commands
--------

::

    scripts/bus_plan/run.sh --no-wires build/npu_cluster/placed.odb
    scripts/bus_plan/run.sh --self-test

Without a database argument the script reads
``build/npu_cluster/final.odb``. ``--no-wires`` is for a database without
routing. The layer, M7 and fault columns then read "not measured", and the
verdict says ``NO WIRES``. Without it, any stage net without a wire fails
the run. ``--no-slack`` lets a run without flat timing results pass with the
slack marked missing. OpenROAD runs with two threads.

Run on the placed database
--------------------------

The routed database did not appear in time. The cluster layout run wrote
``placed.odb`` at 21:37 and spent the next 70 minutes in global routing and
its repair, then built the clock tree again at 22:48 and started a new
global route, which was still running when we stopped waiting at 22:53. So
``droute.odb`` was never read, and the wire columns were never measured on
a real route. The run on ``build/npu_cluster/placed.odb`` ended in
``BUS PLAN PASS (NO WIRES: layers not measured)``, with every stage found
and no feedthrough.

The slack comes from the flat run on stand-in netlists without SPEF and with
ideal clocks, written at 20:46 from the placed databases of that time, so it
is older than the database measured here.

==========  ====================  ============  =====================  ====  =======  =========  =====  ====
Bus         Stage                 From          To                     Bits  Per bit  Repeaters  Setup  Hold
==========  ====================  ============  =====================  ====  =======  =========  =====  ====
link        ``link_to_west_bay``  lnk_* ports   u_ingress u_store      272   1-3      284        317.8  -1.1
activation  ``bus_to_mouth0``     u_ingress     u_mouth0               263   1-4      660        744.5  22.4
activation  ``bus_to_mouth1``     u_ingress     u_mouth1               263   2-5      988        719.1  23.7
activation  ``bus_to_mouth2``     u_ingress     u_mouth2               263   3-7      1298       666.7  23.7
activation  ``bus_to_mouth3``     u_ingress     u_mouth3               263   3-8      1375       649.4  32.0
activation  ``mouth0_to_tile0``   u_mouth0      u_tile0 pins           263   1-1      263        749.3  30.3
activation  ``mouth1_to_tile1``   u_mouth1      u_tile1 pins           263   1-1      263        749.3  30.3
activation  ``mouth2_to_tile2``   u_mouth2      u_tile2 pins           263   1-1      263        749.3  30.3
activation  ``mouth3_to_tile3``   u_mouth3      u_tile3 pins           263   1-2      314        749.3  30.3
weight      ``bus_to_mouth0``     u_store       u_mouth0               265   1-3      457        744.5  22.4
weight      ``bus_to_mouth1``     u_store       u_mouth1               265   1-4      749        719.1  23.7
weight      ``bus_to_mouth2``     u_store       u_mouth2               265   2-6      1131       666.7  23.7
weight      ``bus_to_mouth3``     u_store       u_mouth3               265   3-7      1282       649.4  32.0
weight      ``mouth0_to_tile0``   u_mouth0      u_tile0 pins           265   1-1      265        749.3  30.3
weight      ``mouth1_to_tile1``   u_mouth1      u_tile1 pins           265   1-1      265        749.3  30.3
weight      ``mouth2_to_tile2``   u_mouth2      u_tile2 pins           265   1-1      265        749.3  30.3
weight      ``mouth3_to_tile3``   u_mouth3      u_tile3 pins           265   1-1      265        749.3  30.3
control     ``bus_to_mouth0``     u_control     u_mouth0               32    2-3      68         744.5  22.4
control     ``bus_to_mouth1``     u_control     u_mouth1               32    1-3      54         719.1  23.7
control     ``bus_to_mouth2``     u_control     u_mouth2               32    1-4      81         666.7  23.7
control     ``bus_to_mouth3``     u_control     u_mouth3               32    2-5      102        649.4  32.0
control     ``mouth0_to_tile0``   u_mouth0      u_tile0 pins           32    1-1      32         749.3  30.3
control     ``mouth1_to_tile1``   u_mouth1      u_tile1 pins           32    1-1      32         749.3  30.3
control     ``mouth2_to_tile2``   u_mouth2      u_tile2 pins           32    1-1      32         749.3  30.3
control     ``mouth3_to_tile3``   u_mouth3      u_tile3 pins           32    1-1      32         749.3  30.3
status      ``tile0_to_mouth0``   u_tile0 pins  u_mouth0               3     0-0      0          767.2  38.5
status      ``tile1_to_mouth1``   u_tile1 pins  u_mouth1               3     0-0      0          767.1  38.5
status      ``tile2_to_mouth2``   u_tile2 pins  u_mouth2               3     0-0      0          753.6  39.8
status      ``tile3_to_mouth3``   u_tile3 pins  u_mouth3               3     0-0      0          767.1  38.5
status      ``mouth0_to_strip``   u_mouth0      u_broadcast u_control  3     1-2      4          757.3  21.3
status      ``mouth1_to_strip``   u_mouth1      u_broadcast u_control  3     1-1      3          757.3  21.3
status      ``mouth2_to_strip``   u_mouth2      u_broadcast u_control  3     1-2      4          795.5  21.3
status      ``mouth3_to_strip``   u_mouth3      u_broadcast u_control  3     2-3      7          776.5  21.3
result      ``tile0_to_mouth0``   u_tile0 pins  u_mouth0               65    0-0      0          767.2  38.5
result      ``tile1_to_mouth1``   u_tile1 pins  u_mouth1               65    0-0      0          767.1  38.5
result      ``tile2_to_mouth2``   u_tile2 pins  u_mouth2               65    0-1      64         753.6  39.8
result      ``tile3_to_mouth3``   u_tile3 pins  u_mouth3               65    0-0      0          767.1  38.5
result      ``mouth0_to_strip``   u_mouth0      u_egress               65    4-4      260        757.3  21.3
result      ``mouth1_to_strip``   u_mouth1      u_egress               65    3-4      201        757.3  21.3
result      ``mouth2_to_strip``   u_mouth2      u_egress               65    1-1      65         795.5  21.3
result      ``mouth3_to_strip``   u_mouth3      u_egress               65    1-1      65         776.5  21.3
result      ``egress_to_port``    u_egress      res_* ports            260   2-2      520        365.9  40.2
==========  ====================  ============  =====================  ====  =======  =========  =====  ====

Slack is in ps. The bit counts match the RTL widths of every bus (263
activation bits with one valid per tile, 265 weight bits, 32 control, 3
status and 65 result bits per tile, 260 result ports). The long hops to
tiles 2 and 3 carry up to eight repeaters per bit in the placement, and the
result hop from tile 0's and tile 1's mouth stations to the east egress
three to four. The mouth-to-tile hops have only the inverter after the
flop.

A stage's repeater total counts every repeater on the way to that station,
so the shared trunk of the activation and weight buses is counted again in
each station east of it, and the totals must not be added across stages.
The same holds for the wire lengths, which count each stage net whole,
including its branches to other stations (the ingress beat register also
feeds the weight store, for example).

Bad input
---------

``--self-test`` runs four bad cases from the placed database, and each must
end in ``BUS PLAN FAIL`` with a non-zero exit for the expected reason. It
ended in ``SELF TEST PASS``:

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict line
   * - Stage file with tile 3's mouth station renamed ``u_mouth4``
     - ``BUS PLAN FAIL (NO WIRES: layers not measured): stage bus_to_mouth3:
       no registers or macros match u_mouth4/*; stage bus_to_mouth3 matches
       no nets of the activation bus; ... and 12 more``
   * - Placed database read as routed
     - ``BUS PLAN FAIL: stage link_to_west_bay, link bus: 556 nets without
       wires, such as net110; ... and 40 more``
   * - Placed database with drawn wires, one activation net across tile 1
       on M4 and one result net across tile 2 on M7
     - ``BUS PLAN FAIL: bus_to_mouth2 activation: wires below M7 over a tile
       on 1 of 1561 nets (119.7 um); bus_to_mouth3 activation: wires below
       M7 over a tile on 1 of 1638 nets (119.7 um)``
   * - Flat timing folder missing
     - ``BUS PLAN FAIL (NO WIRES: layers not measured, SLACK MISSING): flat
       timing results missing in build/bus_plan/self_test/no_such_dir``

The drawn wires (``scripts/bus_plan/fake_wires.tcl``) take every signal
net from its driver up on M5 to a track at y = 180 um in the strip, along
it on M4 and down on M5 to each load. This is the only test the wire
measurement has had. It found the planted M4 run over exactly the tile's
width (119.66 um) in both hops that the planted net belongs to, since it
also carries the branch on to tile 3's mouth station. It reported the M7
run as 162 um over tile 2 (the tile's height) in ``mouth3_to_strip``, and
the drops onto the tile pins passed.

Time
----

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
   * - placed database, no wires
     - 5 s (4 s in OpenROAD)
   * - drawn wires on every net
     - 9 s
   * - self-test, four cases
     - 21 s

Not measured
------------

The layer lengths, the M7 share over the tiles and the check for wires
below M7 over the tiles were not measured on a routed database, because
``droute.odb`` did not appear within the 75 minutes we waited. The table for
the documents must be made again with
``scripts/bus_plan/run.sh build/npu_cluster/droute.odb`` (or ``final.odb``)
and with the flat timing of the routed netlists and their SPEF. Hold buffers
added by the routed flow will then show up as repeaters.

Routed top
----------

Run on ``build/npu_cluster/final.odb`` of the first full pass with the flat
timing of the routed netlists. Every stage was found and measured, and the
table went into ``doc/plan.rst``. The run ends in ``BUS PLAN FAIL``: on the
activation and weight hops to the mouth stations, 6 to 10 nets a stage have
wire below M7 inside a tile's outline. The tile abstract blocks M1 to M6
from 1.08 um inside its west, east and south edges, and the router used
those strips beside the tile pins. The tile's own layout has nothing there,
and the top's routing check and LVS pass, but the plan allows only M7 over
a tile, so the abstract's blockages will be taken to the tile's edges.

Second pass
-----------

On the second routed top, whose tile abstract blocks M1 to M6 up to the
tile's edges (``flow/common/abstract_edges.py``), no stage has wire below
M7 over a tile, and the script passes::

    result     egress_to_port     260     2-2   520    1692    975   1542      1     28      0       0/0  0   147.7    69.8
    BUS PLAN PASS

The table in the plan is this run's, with the slacks of the second flat
timing run (``runs/flat_timing.rst``). Every stage meets setup; the hold
misses of the hops from the tiles into the mouth stations are those of the
flat run.
