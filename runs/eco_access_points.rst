ECO detailed route stops on DRT-1231
====================================

Release 1.0's top, built again from an empty folder at 8 threads on
another machine, did not repeat the release's detailed route, and its ECO
stage's first round stopped three times::

    [ERROR DRT-1231] Pin ... does not have access point

at mouth station flops (``u_mouth0/tile_wgt_data[60]`` ``SI``,
``u_mouth2/tile_act_data[26]`` ``SI``, ``u_mouth0/tile_act_data[104]``
``D``). The ECO stage then destroyed the wires of the stopped cell's nets
and routed again, and at the third stop it destroyed every signal wire and
routed all 23,357 nets again, which had not ended six hours after the
build's start.

What was found
--------------

The 1.1 tile's ECO stage (``make tile THREADS=8`` at ``b55b85d``) stopped
once in its first round, which had inserted 345 hold cells and touched
690 nets::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 70% with 3 violations.
    [ERROR DRT-1231] Pin wgt_data_q\[180\]$_DFF_P_/SI does not have access point

- The stop came in the router's second repair iteration, with 3
  violations left, not in its pin access stage. That stage, run inside
  the same ``detailed_route``, had reported no pin without an access
  point (``#stdCellPinNoAp = 0`` over 39,439 instances).
- The round had not touched the flop's nets. Its five signal nets have
  the same pins at the same places in ``droute.odb`` and in ``eco.odb``:
  ``SI`` is driven by the chain's previous flop with no hold cell between,
  and ``D`` by the port buffer.
- No new cell stood beside it. That build legalized every new cell a site
  clear of others (``set_placement_padding``), and in the saved database
  the flop's row neighbours are ``place4446``, 0.22 um to its west, and
  ``input679``, 1.73 um to its east, both cells of the routed tile.

So a pin of an untouched cell lost its access point inside the router's
repair of a nearby violation. The padding did not prevent it and was taken
out again (``7029a38``). Routing the stopped cell's nets again worked: the
second attempt routed clean.

Fix
---

``detailed_route_reroute`` (``flow/common/reroute.tcl``) no longer falls
back to routing every net. After each stop it destroys the wires of every
signal net on the stopped cell and on the cells of the earlier stops, and
routes again on the kept guides, up to seven stops; an eighth, or any
other error, ends the stage. Each attempt repeats the router's pin access
and its iterations on the round's nets, about 3 minutes at the tile.

The first 1.1 top (``make cluster THREADS=8`` at ``7029a38``, the ECO
stage with ``02c9205``'s constraint order) stopped in the same way in its
ECO stage's first round, which had inserted 757 hold cells::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 90% with 321 violations.
    [ERROR DRT-1231] Pin u_mouth3/tile_wgt_data\[70\]$_DFF_P_/SI does not have access point
    Detailed route: no access point at u_mouth3/tile_wgt_data\[70\]$_DFF_P_/SI, 5 nets of 1 cells routed again

again a mouth station flop's ``SI``, in a repair iteration, after a pin
access stage with no pin lacking an access point. The second attempt had
not ended when the session's time ran out, 45 minutes later, and the
build was stopped there, so this record does not show that the top's
round completes.

Not found: why the router loses the access point. The stop depends on the
route, which differs between machines, so a build that runs clean here
does not show that it would run clean elsewhere.
