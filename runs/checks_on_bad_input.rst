Flow checks on damaged input
============================

Each check of ``flow/common/ci_check.tcl`` and ``scripts/check_floorplan.tcl``
was run once on a copy of the sized tile (``tile_first_placement.rst``) with
one fault planted, to show that it fails. The copies and the throwaway
script that damaged them lived in ``build/`` only. Both scripts passed on the
undamaged copy.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - Script
     - Tool's line
   * - West bank 0 turned from MY to R0
     - check_floorplan
     - ``FAIL orientation/g_bank\[0\].u_bank/u_ram: R0, expected MY``
   * - Bank 0 moved down by 0.024 um
     - check_floorplan
     - ``FAIL macro_on_track/g_bank\[0\].u_bank/u_ram: 139 signal pins off their layer's tracks``
   * - Bank 1 moved onto bank 0
     - check_floorplan
     - ``FAIL macro_overlap/g_bank\[0\].u_bank/u_ram/g_bank\[1\].u_bank/u_ram``
   * - ``act_data[5]`` moved to the south edge
     - check_floorplan
     - ``FAIL pin_sides: 1 of 640 pins off their side``
   * - ``act_data[5]`` redrawn on M4
     - check_floorplan
     - ``FAIL pin_layers: 1 pins off M3 M5``
   * - A cell moved next to bank 0
     - check_floorplan
     - ``FAIL keep_out_cells: 1 cells within 2.0 um of a macro``
   * - Every second standard cell deleted
     - check_floorplan
     - ``FAIL utilization: 31.2% (...), target 42 to 52%``
   * - One clock gate's SE disconnected
     - check_floorplan
     - ``FAIL gate_test_enable: 1 of 53 clock gates off test_mode``
   * - A ``DFFHQx4`` added
     - check_floorplan
     - ``FAIL scan_twins: 1 flops without a scan twin``
   * - Two thirds of the cells swapped to SLVT
     - check_floorplan
     - ``FAIL slvt_share: 66.7% of 46227 cells``
   * - ``max_signal_layer`` set to M7 in a copy of the settings
     - check_floorplan
     - ``FAIL routing_layers: signals up to M7, target M6``
   * - ``set_false_path -from [get_ports no_such_port]`` added to a copy of
       the SDC
     - ci_check
     - ``FAIL sdc_matches: 2 warnings while reading ...``
   * - Input delays of ``act_*``, ``wgt_*``, ``cfg_*`` removed from a copy of
       the SDC
     - ci_check
     - ``FAIL check_setup: 2 warnings``
   * - One cell's VDD pin disconnected
     - ci_check
     - ``FAIL supply_pins: 1 supply pins without a net``
   * - A ``PDN-0110`` warning added to the grid's log
     - ci_check
     - ``FAIL log/pdn: 1 unexpected warnings or errors``
   * - The scan input of one flop disconnected in the placed tile
     - check_floorplan
     - ``FAIL scan_chains: 4 chains, 1 broken, 3898 flops on chains of 4972``

Two of the faults showed more than the check aimed at. Turning bank 0 also
moved its rows' cut off the memory, so ``keep_out_rows`` and
``keep_out_cells`` failed with it, and deleting half the cells took nine
clock gates' test-mode buffers along.

``check_power_grid`` passed on the copy with the disconnected VDD pin,
because it only follows the cells that are on the net. The supply check in
``ci_check.tcl`` counts supply pins without a net for that reason. An
overlap of two memories also passed ``check_placement``, which judges the
standard cells, so illegal macros are left to ``check_floorplan.tcl``, and
``make ci-flow`` runs both.

Later checks
------------

The own checks of the sign-off pass were each run once on a bad input.
Their records hold the details; the IR split, which has no record of its
own, was given a sign-off report without an IR figure. The sign-off's
reports give each figure as a plain number, which the first IR split read
as an object and crashed on, so that the pass's IR split failed by the
crash; it now takes either form, and was given a report whose figure is
text.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - Report of a run without ``ir``
     - ``scripts/ir_split/ir_split.py``
     - ``IR SPLIT FAIL: ... no ir_drop_pct figure``
   * - Report whose IR figure is text
     - ``scripts/ir_split/ir_split.py``
     - ``IR SPLIT FAIL: /tmp/bad.json: no ir_drop_pct figure``
   * - Cut scan chain
     - ``scripts/scan_shift/run.sh --self-test``
     - chain 1 fails (``runs/scan_shift.rst``)
   * - One control register without its reset
     - ``scripts/reset_x/run.sh --self-test``
     - ``lnk_credit X or Z at edge 4`` (``runs/reset_x.rst``)
   * - Missing and wrong SPEF, tight clock
     - ``scripts/flat_timing/run.sh --self-test``
     - ``FLAT TIMING FAIL`` each (``runs/flat_timing.rst``)
   * - Renamed probe pin
     - ``scripts/latency/run.sh --netlist``
     - ``LATENCY FAIL`` (``runs/latency_netlist.rst``)
   * - Missing station, unrouted database, wires over a tile
     - ``scripts/bus_plan/run.sh --self-test``
     - ``BUS PLAN FAIL`` each (``runs/bus_plan.rst``)
   * - A tile chain without its lockup latch
     - ``check_floorplan`` on the top
     - ``FAIL lockup_latches`` (the first cluster placement with latches, when
       resized latches were not yet recognized)
   * - Unknown level, unknown stage
     - ``scripts/hold_census/run.sh``, ``hold_slacks.tcl``
     - ``HOLD CENSUS FAIL: no level npu_bad``; ``STAGE must be cts or
       droute, not placed`` (exit 1)
   * - Slack file with a line of one field, empty slack file
     - ``scripts/hold_census/hold_drift.py``
     - ``HOLD DRIFT FAIL: /tmp/bad.txt:2: can't parse 'b'``; ``HOLD DRIFT
       FAIL: /dev/null is empty``
