Both levels placed with scan flops
==================================

This run put the scan swap and stitching into the flow: every plain flop is
replaced by the scan flop of the same drive and flavour at the end of the
floorplan stage (after the tile core has been sized), and chains are stitched
by location right after global placement. The tile has four chains of 1,243
flops. The top has sixteen, each a segment of about 229 top flops from
``scan_in[k]`` into scan input ``k mod 4`` of tile ``k/4``, whose chain then
drives ``scan_out[k]``. Lockup latches at the tile boundary are not in yet.

Timing at the slow corner with ideal clocks, the 5% derates and 28 ps of
uncertainty (``scan_en`` and ``test_mode`` free, as in the flow):

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before setup repair (ps)
     - WNS after (ps)
     - TNS after (ps)
     - Utilization
   * - ``npu_tile``
     - -42.2
     - +14.2
     - 0
     - 46.9% (cells 5,062 um2, memories 3,745 um2, core 18,782 um2)
   * - ``npu_cluster``
     - -118.0
     - -12.4
     - -53.9
     - 71.8% with the tiles as blocks

Every failing path of the top starts at a link pin and runs through 13 to 15
cells into the store's full flags and the broadcast's counters, because the
store arbitration decodes the beat before the ingress register::

    slack_ps  cells  startpoint   endpoint
      -12.4     14   lnk_kind[1]  u_store/half_full[0]$_SDFF_PN0_/D
      -11.0     15   lnk_kind[1]  u_broadcast/channel[8]$_SDFFE_PP0P_/D
       -5.8     13   lnk_kind[1]  u_broadcast/read_address[6]$_SDFFE_PP0P_/D

Both levels are within the goal of 5% of the period (-47 ps). The fix for
the top, if the clock tree eats the margin, is to decode from the ingress
register instead of the pins. ``scripts/check_floorplan.tcl`` passes on both
placed levels, including the new chain trace (4,972 and 3,665 scan flops,
every one on exactly one chain).

Not run: clock tree, hold repair, routing, extracted timing. The tile views
that the top uses come from the placed tile.
