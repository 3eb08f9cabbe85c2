Tile scan chains ordered by clock arrival
=========================================

The tile's four chains of 1,243 flops are cut at global placement, from a
walk over the 44 clock nets of that time (the RTL's clock gates and the
free clock), before the tree exists. The tree then splits each gate into
copies of at most 24 registers and leaves of at most 20, so a chain steps
between leaves whose clocks differ. In release 1.0's tile 232 steps went
to a clock more than 5 ps later, and scan shift carried 947 hold cells
(``runs/tile_hold_census.rst``).

Fix
---

``restitch_by_clock`` (``flow/common/restitch.tcl``), which the top has
used since ``982a00f``, now runs in the tile's tree stage too, once the
tree is built and timed. Each chain keeps its flops, its start (the
``scan_in`` port) and its end (the ``scan_out`` port's buffer), and runs
through its leaves from the latest clock to the earliest, each leaf's
flops in the walk's order. The last flop stays last at both levels: at
the top it is a port register of the ``scan_out`` path, which the tree
clocks with the other port registers. The tree stage's log of the 1.1
tile (``make tile THREADS=8`` at ``b55b85d``)::

    Scan restitch: 10 buffers left without loads removed
    Scan restitch: 4 chains, 4972 flops, steps to a clock more than 5 ps later: 232 before, 2 after

The two steps left are into the kept last flops.

Results
-------

At the tree stage alone, with ``BUFx2`` and the 15 ps margin, the new
order took the repair from 2,913 to 2,011 cells
(``runs/tile_hold_census.rst``). In the 1.1 tile the scan paths carry 28
hold cells after routing, against 947 in release 1.0.

The scan shift simulation (``scripts/scan_shift/run.sh
build/npu_tile/final.v``) shifted all four chains of the 1.1 tile's
routed netlist, 1,243 flops each, and ended with ``SCAN SHIFT PASS``
(4,972 flops shifted, 4,972 scan flops in the netlist).
