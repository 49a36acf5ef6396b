Sixteenth pass: the lane signed off again, the top laid out on the mended RTL
============================================================================

The build folder of the fifteenth pass came back with the node store's
final database and views and the lane's routed base. This pass ran the
lane's ECO round and whole run, and laid the top out from its synthesis
on the RTL of 529ea61 (the AXI handshake and the completion order).

Lane
----

``make PIN_CORES=1 .../cde_lane/eco/cde_lane_typical.lib`` (8 threads): the
round resized 3 cells and inserted 15 hold buffers (18 cells new, resized
or moved; the tenth pass's round on the old machine changed 28), and its
detailed routing from the guides took 1 h 30 min (peak 29.8 GB) to 0
violations. Views in one session a corner, as before.

Whole run (``make PIN_CORES=1 SIGNOFF_FLAGS="-j 4" .../signoff/cde_lane.exit``
at b5d16ce, 65 minutes beside the top's flow;
``runs/sixteenth-pass-lane-signoff.txt``): **SIGNOFF PASS**, 29 checks,
record among them; setup +4.9 ps at SS, hold +5.8 ps at FF (+8.3 and
+6.2 ps in the tenth pass), port skew 26.8 ps, utilization 54.2%, 78,854
cells placed, 75,209 synthesized.

Own checks on the rebuilt partitions and the mended RTL: ``scan_shift_sim.py``
node store 4 of 4 chains (2 minutes), lane 8 of 8 (15 minutes);
``four_state_sim.py`` on the top's RTL: PASS, no unknown control output in
611 cycles after reset (609 before the mend).

Top: synthesis to the routed base
---------------------------------

The top was built alone on the machine after the lane's views, so its
pinned thread counts went from 6 (7 in routing, 7 and 8 in the ECO rounds)
to 10 to global routing and 14 in detailed routing and the ECO rounds
(b5d16ce). The third ECO round now also takes the balance pads out before
the partitions' clock pins with the counts of the fourteenth pass's trial
(``ECO_PARTITION_PADS``, see that record's Trial of the partition pads).

* synthesis (the flow's count): 11,222 cells (10,638 before the mend);
* floorplan to detailed placement about 15 minutes; the tree stage's hold
  repair inserted 1,237 cells;
* global routing: CUGR overflow 364 (1,023 on run ad); detailed routing at
  14 threads: 42.8 minutes to 0 violations, peak 17.8 GB.

The base's partial run (``--only parasitics,slack,clocks,electrical``):

* setup -641.1 ps at SS, -544.6 ps at FF, on the sensor's ``TEMP[0]`` into
  ``u_sensor_if.temp_sample_q[0]``; then ``TVALID`` (-109.0 ps), fabric_in
  spans (-121.6 ps on ``[78]``), ``result_ready`` to ``u_result.space``
  (-93.6 ps) and a completion-order path into the result word (-12.1 ps);
* hold -15.1 ps at FF;
* clocks pass: port skew 43.1 ps at SS, clock slew 22.4 ps;
* 523 pins over the slew limit at SS, and 11 over the sensor's 8 fF load
  limit (``TEMP[0]`` 94.2 fF, ``TVALID`` 75.1 fF).

The sensor's outputs
--------------------

The floorplan places the flops on the sensor's pins in one column west of
its halo, where its pins are, and leaves free the gates before their D
inputs (each synchronous reset's AND). On this layout global placement put
the twelve gates (``TEMP[9:0]``, ``TVALID``, ``DROOP``) 110 um east, with
the reset buffer that feeds them, across the sensor. The sensor's keep-out
closes every layer below M8 over the sensor and 2 um round it, which leaves
2.3 and 3.6 um of the center channel south and north of it, so routing took ``TEMP[0]``'s
net from the pin west up the spine, east along the die's north edge, down
the east column and back west along the channel: about 650 um, 93 fF and
19 kohm, 1.18 ns of wire.

The ECO now moves such gates (``ECO_SENSOR_GATES``, dba606c): each gate
that a sensor output reaches through buffers alone, more than 30 um from
the sensor while every load of its output lies within 30 um, moves to the
mean of its loads, the sensor's net meets it directly and the buffers
between go; a buffer whose loads are all moved gates (here the reset's
``place12841``, fed up the spine from 70 um south) moves with them. A dry
run on the base moved the 12 gates, took out 24 buffers and moved the
reset buffer from (283.9, 338.0) to (171.9, 345.2). The top's second round
applies it, since the first had already started.

The floorplan's own placement of the gates, which would keep them there
from the start, is not changed in this pass: it would rebuild the base.

ECO rounds
----------

First round (``make cde_top-eco``'s arguments, 14 threads): 399 cells new,
resized or moved, 420 of 787 touched nets unrouted; its own view before and
after its edits read setup -641.1 and -585.0 ps (the sensor's route, which
it cannot see on placement estimates), hold -10.1 and -0.03 ps. Routing
2,957, 138, 121, 1 and 0 violations in 37.2 minutes (peak 19.6 GB).

Second round (``ECO_SENSOR_GATES`` added, dba606c): the 12 gates and the
reset buffer moved as in the dry run, 336 repeaters on 167 span parts, 92
span inputs held from hold repair; 386 cells new, resized or moved, 237 of
607 touched nets unrouted. Its own view after the edits: setup -64.0 ps on
``result_ready`` to ``u_result.space``, hold -27.4 ps on the held span
inputs (placement estimates; the extracted figures follow). Routing 1,297,
86, 75, 9, 9 and 0 violations in 41.7 minutes (peak 20.4 GB).

Its partial run (``--only parasitics,slack,clocks,electrical``,
``runs/sixteenth-pass-top-eco2.txt``):

* setup -72.0 ps at SS on ``result_ready`` to ``u_result.space`` and -12.2
  ps on ``fabric_in[160]``; met at TT (+56.6 ps) and FF (+115.5 ps);
* hold -0.3 ps at FF on ``fabric_in[39]``, met at SS and TT;
* the sensor's paths met, its outputs' load 3.1 fF at most (8 allowed);
* clocks pass: port skew 38.8 ps, clock slew 22.3 ps;
* 334 pins over the slew limit at SS (357 on run ad's third round), the
  worst ``_09989_/A`` (1.03 ns, on the core reset's path) and the node
  crossings' far anchors.

The third round's first start stopped at its hold pads (signal 11 in
OpenSTA's ``Properties::getProperty``) after its first pad; the second
start, with the pads inserted only after the whole path list was read,
stopped in that reading, which also read each end pin's setup slack. So a
setup query (or an inserted pad) leaves the remaining path ends of the hold
query stale, as read from the two stops; in the fourteenth pass the list
held one path, so the loop never came back to it. The round
now reads every short path's end pin and hold slack first, and each pin's
setup slack afterwards. Both restarts used ``make PIN_CORES=1
cde_top-eco3``: the file target would have rebuilt the partitions' ECO
rounds first, since the Makefile judges stages by date and ``eco.tcl`` is
an input of every level's first round (the partitions' rounds use none of
the new settings). A start by the file target was stopped within a minute,
having rewritten only the node store's ECO log.

The third round with the fix (started 08:07 UTC): 7 balance pads taken out
before the partitions' clock pins (three each before lanes 2 and 3, one
before the node store; lanes 0 and 1 have no pad of their own left on this
tree, where the trial took one each), one span input under 5 ps (19
repeaters on 10 span parts, 9 of them node store crossings), 12 single-load
wires on the other failing paths, and 4 hold pads; 33 cells new, resized or
moved, 32 of 67 touched nets unrouted. Its own view before the edits read
setup -88.3 ps and hold -0.28 ps (with the second round's sign-off
parasitics), after them setup -48.8 ps on ``result_ready`` to
``u_result.space`` (placement estimates for the changed nets) and hold
+2.7 ps. Its detailed routing was at 309 violations in its first pass, 15
minutes in, when it was stopped at the pass's end, so the top's final
database of this pass is the second round's, with no whole run.

State at the pass's end
-----------------------

* Lane and node store: signed off on this machine (whole runs SIGNOFF PASS).
* Top of the mended RTL: routed through its second ECO round with no
  routing violation; partial run: setup -72.0 ps SS, hold -0.3 ps FF,
  clocks pass, 334 slew pins. Next: ``make PIN_CORES=1 cde_top-eco3`` (the
  phony target; the file target would rebuild the partitions' ECO rounds
  by date), its partial run, then the whole run with ``--record`` and the
  own scripts.
* The ``result_ready`` path to ``u_result.space`` holds 145 ps in one
  30 fF wire between two placement wire buffers (``wire23203`` to
  ``wire16126``) after a 0.4 ns input budget; the third round's repeater on
  it was not yet timed by sign-off.
