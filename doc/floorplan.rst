Floorplan
=========

The cluster is built in two levels. The tile is placed and hardened once and
then used four times as a block of the top, which adds the weight store, the
bus strip and the control logic. Both floorplans are Tcl scripts that find
their memories and tiles by master name, so a renamed instance needs no edit.
The sizes below are the ones the scripts produced on the current RTL
(``LANES`` = 12).

Tile
----

Outline
~~~~~~~

The core height is fixed and the width follows from the cell area.

* **Height.** A memory column holds two banks (42 um each) and two regfiles
  (28 um each), 140 um with 0.96 um between them. The core has 592 rows
  (159.84 um), which leaves about 17 um of logic below the columns and puts
  the cluster near 3:1 (see below).

* **Width.** Utilization is counted as sign-off counts it: standard cells,
  taps and memories over the core. Synthesis gives 4,702 um2 of cells. Scan
  flops, the clock tree, timing repair and hold buffers then add to them: 19%
  in the second pass, with the tree builder's tree, and 14% in the third,
  with our own tree and fewer hold buffers (5,360 um2 with taps). We plan for
  14%. With 3,745 um2 of memories, 48% gives 18,970 um2, and at 159.84 um
  that is 118.7 um. The script rounds the width up to a multiple of 8 sites,
  which keeps the die on the 0.048 um M5 pitch, and takes 2,200 sites
  (118.80 um).

* **Die.** The core has a margin of 1.08 um (4 rows) on every side, so the
  die is 120.96 x 162.00 um.

The script repeats this sum on every run, so a change of ``LANES`` or of the
RTL moves the width and, through the tile's abstract, the top.

Memories
~~~~~~~~

The memories stand in two columns along the west and east edges of the core,
the feature banks to the north beside the crossbar and the staging regfiles
below them. Instances are sorted by name: banks 0 and 1 and regfiles 0 and 1
go west, the others east. Bank ``j`` takes bytes ``8j`` to ``8j+7`` of an
activation word and regfile ``j`` the same bytes of a filter word, so the
west column serves the lower half of both words.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``g_bank[0]``, ``g_bank[1]``
     - (1.08, 118.90), (1.08, 75.94)
     - MY
   * - ``g_stage[0]``, ``g_stage[1]``
     - (1.08, 46.94), (1.08, 17.95)
     - MY
   * - ``g_bank[2]``, ``g_bank[3]``
     - (101.84, 118.90), (101.84, 75.94)
     - R0
   * - ``g_stage[2]``, ``g_stage[3]``
     - (110.21, 46.94), (110.21, 17.95)
     - R0

A fakeram has all its pins on its west edge on M4, so the west column is
mirrored and every pin edge faces the centre. Each memory's y is a multiple
of 0.048 um, which puts every pin on an M4 track. Rows stop 2 um from every
memory, and that strip is the memories' keep-out.

Every memory input needs about five hold buffers. During global placement a
6 um strip beside each pin edge is filled to half density at most, so the
logic stays back from the pins. The strip is removed before legalization,
because the detailed placer takes every blockage as full, and the room is
then free for the buffers of the hold repair.

Pins
~~~~

All 640 pins are on the north edge on M5, three tracks (0.144 um) apart. The
clock is at the middle of the edge. West of it, going outwards, are the scan
inputs, layer control, the weight and activation control bits and then
bytes 15 to 0 of the weight and activation words, which feed the west
column. East of it are ``rst_n``, ``test_mode``, the scan outputs, status,
the result beat, and bytes 16 to 31 of both words for the east column. Both
rows end 12 to 15 um short of the die corners.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018, 0.54
   * - M5
     - vertical straps over the whole core
     - 0.12, 2.88
   * - M6
     - horizontal straps, the tile's supply pins
     - 0.288, 4.32
   * - M4 to M5
     - memories' supply bars
     - vias under the M5 straps

The M5 straps take about one track in eight and the M6 straps one in six.
The script chooses the M5 offset so that no strap lies on a memory's pin
edge or on a row end beside a memory, where pdngen would drop vias.

Routing
~~~~~~~

Signals use M2 to M6 and the clock M4 to M6. The abstract for the top blocks
M1 to M6 over the whole core, so the top crosses a tile on M7 only.

Top
---

Outline
~~~~~~~

The tiles stand in a row on the south edge, with the weight store bay to
their west and the bus strip above them.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - West bay
     - 75 x 203
     - link ingress at the west edge, the four store macros, broadcast read
       logic
   * - Tile row
     - four tiles of 119.66 x 162.00, 10.08 um channels
     - ``u_tile0`` to ``u_tile3`` west to east
   * - North strip
     - 513 x 40
     - buses, mouth stations, AXI4-Lite registers and clock entry at
       mid-length, result egress at the east end
   * - East edge
     - 4.32 wide
     - room for the result pins' wires

The strip's height comes from the buses. At its widest the strip carries
about 800 bits. M4 has 20.8 tracks per um and M6 15.6, so at 60% use the two
layers carry 21.8 bits per um and 800 bits need 37 um. We take 40 um, which
leaves the mouth stations their rows under the tracks.

The tile pitch is the tile's width plus 10.08 um, rounded to the M5 pitch, so
every copy's pins land on the top's M5 tracks. The die is then
590.38 x 204.39 um (2.9:1). The channels between tiles carry power only.
Their rows are removed before the taps go in, and the row under each
channel is split into the parts west and east of it.

Weight store
~~~~~~~~~~~~

The four ``fakeram_256x128`` macros stand in two columns of two. Each row is
one store half (``u_macro0`` and ``u_macro1`` hold half 0 and stand in the
lower row). All four are mirrored, so their pins face east towards the read
logic and the strip. The west column starts 12 um in from the core's edge,
which leaves the link ingress its room, and a 10 um channel without rows
between the columns takes the west column's pins. Their wires cross the east
column on M5 and M6, since the macros block M1 to M4 only.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Placement
   * - ``lnk_*``
     - west, M4
     - spread evenly over the core's height
   * - ``res_valid``, ``res_data``
     - east, M4
     - three tracks apart, within the strip's height
   * - AXI4-Lite, ``axi_clk_en``, ``clk``, resets, scan
     - north, M5
     - four tracks apart, the clock at mid-length

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch (um)
   * - M1, M2, M5, M6
     - the top's own cells, as in the tile
     - as in the tile
   * - M7
     - vertical straps over the whole die, onto the tiles' M6 pins
     - 0.544, 0.128, 5.4
   * - M8
     - horizontal mesh
     - 1.6, 2.0, 7.2
   * - M9
     - vertical mesh, the top's supply pins
     - 1.6, 2.0, 7.2

Each tile draws about 90 mA over its 20,000 um2, so nearly all of the
cluster's current comes down through M9, M8 and M7 onto the tiles' M6 pins.
The M7 straps take a fifth of M7, which over the tiles carries no signals,
and M8 and M9 carry no signals at all, so they are as dense as the kit's
spacing rule for wide metal allows at 1.6 um (44% of each layer; the rules
cap both layers at 2 um wide). With M7 at a 10.8 um pitch and M8 and M9 at
21.6 um, the third pass read 4.6% (``VDD``) and 6.7% (``VSS``) of drop at
the tiles' centres, most of it along single M9 and M8 straps away from each
bump. pdngen's default via arrays break the kit's via spacing
above M6, so the M6 to M7 vias have a cut pitch of 0.078 um and the M8 to M9
vias one of 0.114 um. The platform gives M8 and M9 no resistance, so the
flow gives them the extraction rules' 8.4e-3 and 8.9e-3 ohm per um.

Routing
~~~~~~~

Signals use M2 to M7. Over the tiles only M7 is free, in the north-south
direction.

Flow
----

The flow runs from the repository's root. Synthesis uses the ORFS make flow
with our own Yosys script (``flow/common/synth.tcl``), and the later stages
are our own OpenROAD scripts. Each stage reads the previous database and
writes its own under ``build/<level>/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make tile``
     - ``build/npu_tile/synth.v``, then the databases ``floorplan``,
       ``pdn``, ``global``, ``placed``, ``cts``, ``groute``, ``droute``,
       ``eco`` and ``final`` (``.odb``), ``final.def``, ``final.v``,
       ``final.spef``, ``final.gds``, the layout pictures, and the views
       ``npu_tile.lef``, ``npu_tile_{slow,fast,typical}.lib`` and
       ``npu_tile.gds``
   * - ``make cluster``
     - the same stages of the top in ``build/npu_cluster/``, its GDS with the
       tile's
   * - ``make`` (``all``)
     - both levels
   * - ``make bumps``
     - ``signoff/npu_cluster.power.toml``, the bump feed points, from the top's
       grid
   * - ``make ci-flow``
     - the tile through global placement, then the CI checks below
   * - ``make check-floorplan``, ``make check-final``
     - ``scripts/check_floorplan.tcl`` on both placed, or both final, levels
   * - ``make ci``
     - ``ci-flow``, sign-off's lock, design and bench checks, and the early
       sign-off runs of both levels
   * - ``make signoff``
     - both levels, ``signoff run`` on each, and the project's own checks
       (``scripts/signoff.sh``)

The stages after placement are these:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``cts``
     - ``flow/common/cts.tcl``
     - memory clock pins detached, clock tree, at the top the tile pins
       hung on the tree to meet the tiles' registers, memories hung about
       100 ps ahead of the registers, gates and leaves moved to the mean
       arrival, setup and then hold repair at SS and FF
   * - ``groute``
     - ``flow/common/groute.tcl``
     - global route, repair on its parasitics, antenna repair
   * - ``droute``
     - ``flow/common/droute.tcl``
     - detailed route
   * - ``eco``
     - ``flow/common/eco.tcl``
     - extraction, and for any setup or hold miss up to two rounds of repair
       with the unchanged cells locked, the touched nets' wires removed and
       routed again; at the top, a clock trim ahead of the repairs in the
       first two rounds, a third round and, for a miss left, a fourth
   * - ``final``
     - ``flow/common/final.tcl``
     - fillers, supplies, DEF, netlist and SPEF
   * - GDS
     - ``flow/common/gds.sh``
     - DEF to GDS with the kit's cells (and the tile's GDS at the top)

A stage reruns when the contents of its inputs change, not their dates.
``scripts/stage_hash.sh`` hashes the stage's inputs and scripts into
``build/<level>/<stage>.hash`` and rewrites that file only when the hash
differs, and each database depends on its hash file. A rebuilt netlist that
comes out identical therefore stops the rebuild there.

Synthesis keeps every module, maps to LVT only at the slow corner and bars
``DFFHQx4``, which has no scan twin. Registers that share an enable over 16
bits get an inferred ICG in addition to the RTL's own gates, and the
floorplan stage moves every gate's test enable from its tie to
``test_mode``. SLVT is left to the setup repair in placement, where its share
is counted.

The flow reads the SDC with ``NPU_SDC_USE=flow``, which leaves ``scan_en``
and ``test_mode`` free, so that one run repairs the shift paths' hold too.
Both change only in shift, at 10 ns, so the flow gives their setup ten
functional cycles. The tile's timing views are written with
``NPU_SDC_USE=view``, without port drivers, each corner in an OpenROAD run
of its own.
``VIEW_SOURCE`` names the tile database they come from (``final`` by
default), and a stage with a SPEF of its own is timed with it.

Checks
~~~~~~

``flow/common/ci_check.tcl`` fails on an SDC that matches nothing, any
``check_setup`` warning (unconstrained endpoints or ports), a cell that does
not legalize, a supply pin without a net, a supply net that
``check_power_grid`` finds open, and any warning or error in the stage logs
that is not on its list of expected messages. ``scripts/check_floorplan.tcl``
holds a level to these targets:

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Utilization (cells, taps and memories over the core)
     - 42 to 52% before the tree and hold repair, 48% planned at the end
     - not held
   * - SLVT share of the standard cells
     - at most 25%
     - at most 25%
   * - Macros
     - fixed, inside the core, apart, pins on their layer's tracks
     - the same
   * - Orientation
     - west column MY, east column R0
     - store MY, tiles R0
   * - Keep-out
     - no row, and after legalization no cell, within 2 um of a macro
     - the same
   * - Pins
     - all north, on M3 or M5
     - ``lnk_*`` west, ``res_*`` east, the rest north
   * - Routing layers of the flow
     - M6 at most
     - M7 at most
   * - Scan
     - 4 chains' ports, every clock gate's SE from ``test_mode``, no
       ``DFFHQx4``
     - 16 chains' ports, the same

Results
-------

Measured at the slow corner with ideal clocks and placement parasitics,
before scan insertion, the clock tree and hold repair. Memory timing rests on
the kit's single typical-corner view and the top's on the placed tile's
abstract, so these are estimates. Placed cells include taps and endcaps.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Placed cells
     - Utilization
     - WNS before, after setup repair (ps)
     - TNS after (ps)
     - SLVT cells
   * - Tile
     - 37,355
     - 38,591
     - 44.9%
     - -25.7, +13.8
     - 0
     - 6
   * - Top (own logic)
     - 9,463
     - 18,287
     - 71.5% with the tiles
     - -25.7, +11.3
     - 0
     - 27

The tile's 44.9% should end near 48% once its cells have grown by the planned
12%. A trial global route of each placed level (not a flow stage) found no
overflow on any layer. Over the whole top, M4 and M6 were 22% used and M7 1%.
With global-route parasitics the tile read -4.6 ps and the top -34.5 ps.

Before repair, the top's worst paths all start at ``lnk_valid`` and
``lnk_kind`` and reach ``u_broadcast`` and ``u_store`` through 11 to 15
cells, so the link inputs are decoded before the ingress register.
``runs/`` has the details.
