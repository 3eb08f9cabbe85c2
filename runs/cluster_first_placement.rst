Top, first placements
=====================

The top was placed five times, each with the tile's abstract and timing
views from the placed tile of that moment. All five reached detailed
placement and came out within the -47 ps goal after setup repair, and the
last meets setup at placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile (um)
     - Die (um)
     - Placed cells
     - WNS before, after setup repair (ps)
     - TNS after (ps)
   * - first
     - 126.36 x 172.26
     - 630.13 x 214.65
     - 19,165
     - -99.1, +12.0
     - 0
   * - second, new top RTL
     - 126.36 x 172.26
     - 630.13 x 214.65
     - 18,921
     - -112.9, -7.4
     - -26.1
   * - third, first sized tile
     - 132.19 x 162.00
     - 640.49 x 204.39
     - 19,088
     - -141.5, -13.2
     - -60.7
   * - fourth, later tile RTL
     - 133.49 x 162.00
     - 645.68 x 204.39
     - 18,716
     - -102.0, +3.7
     - 0
   * - fifth, ``LANES`` = 12
     - 119.66 x 162.00
     - 590.38 x 204.39
     - 18,287
     - -25.7, +11.3
     - 0

In every run the worst paths before repair start at the west link's inputs,
which carry 380 ps of input delay, and end in the broadcast's and the weight
store's control registers through 13 to 15 cells::

    -102.0     13  lnk_kind[1]   u_broadcast/round[4]$_SDFFE_PP0P_/D     (fourth run)
     -68.0     13  lnk_kind[1]   u_store/half_full[1]$_SDFF_PN0_/D       (fourth run)
     -25.7     14  lnk_valid     u_broadcast/read_half$_SDFFE_PP0P_/D    (fifth run)
      11.3     12  lnk_valid     u_broadcast/round[6]$_SDFFE_PP0P_/D     (fifth run, after repair)

The link inputs are decoded before the ingress register, so about 560 ps of
the cycle is left for 11 to 15 levels of logic and a wire across the west
bay.
Registering ``lnk_valid``, ``lnk_kind`` and ``lnk_addr`` at the west edge
before they reach the store and the broadcast would remove these paths. A
trial global route of the fourth run found no overflow (M4 and M6 23% used
over the die, M7 1%), but with global-route parasitics the top read -50.0 ps
(TNS -743.9 ps), just past the goal, on the same paths. The fifth run read
-34.5 ps (TNS -1,058.8 ps) there, again without overflow.

Problems met on the way
-----------------------

The frontend hands the black-boxed tile's localparams and genvars to its
instances as parameters (``npu_tile #(.G(...), .bank(...))``), and
OpenROAD's Verilog reader stopped on them (``STA-0171`` syntax error). The
synthesis script now removes every parameter of a black box's instances. The
top's synthesis also reads the tile memories' Liberty, because the frontend
elaborates the tile's sources before it leaves the tile out.

``tapcell`` cuts rows only around macros, not around placement blockages, so
the channels between the tiles got rows, endcaps and taps (9,294 endcaps).
The floorplan now splits every row that crosses a channel before the taps go
in (4,054 endcaps).

Not run: the clock tree, hold repair, routing and sign-off timing of the top.
The top's own CI checks (constraints, check_setup, legalization, supplies,
logs) were run by hand on its global placement and passed, and
``check_floorplan.tcl`` passed on the placed top.
