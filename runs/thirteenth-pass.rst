Thirteenth pass: the port skew, the result word, the spans' repeaters
=====================================================================

The partitions are those of the seventh pass (lane variant eco, node store
eco2), unchanged; their whole runs with ``--release`` of the tenth pass
stand (``runs/tenth-pass-partition-release.txt``). The top starts from run
ab of the twelfth pass (plan 0992898), whose second ECO round left setup
-69.8 ps at SS on the result word, nine fabric_in spans short by up to
51.6 ps, port skew 73.5 ps against 50 and 384 pins over the slew limit.

Top runs of this pass: 6 threads to global routing, 7 in detailed routing,
7 and 8 in the ECO rounds; partial sign-off runs (``--only
parasitics,slack,clocks,electrical``) with ``-j 4``.

Probes of run ab
----------------

On run ab's second round (variant ``eco2`` of the twelfth pass) with its
sign-off parasitics at SS:

* **Result word.** ``u_result.word_west_q[1]`` stands at (60, 143) um, but
  its inverter at (52, 39): global placement had pulled each bit's
  inverter 100 um south toward the east stage, and the wire then crossed the
  node store at y = 42 um in one 212 um run from a BUFx16f at (62, 42) to
  one at (274, 44), 310 ps of wire and 168 ps at the far buffer; no row over
  the node store can take a repeater. The path read 1,577 ps against 1,507.
* **Port skew.** The 26 late port registers' clock ran from the root at the
  spine junction (165, 182) along the tree's east half to a level 4 node at
  (173, 150), then through three of the clock net repair's wire buffers, at
  (115, 152), (62, 107) and (30, 42), about 300 um, to leaves in the west
  logic's south west corner: 240 ps from the level 4 node to the register
  against about 110 ps elsewhere. A probe on run ab's tree stage database
  (``clock_rehang.tcl`` read only) found 76 leaves hung from level 4 nodes
  of the east half (``clkbuf_4_8`` to ``clkbuf_4_12``) through such chains,
  120 to 300 um from their node.
* **Spans.** The six repeated spans that still missed run west along the
  north strip on M2 (95 to 116 um), down the upper spine on M3 (195 um, the
  repeater midway) and east along the center channel on M2 (95 to 114 um).
  Each fabric_in path also held an HB4xp67 at its pin (113 ps at SS): the
  second round's hold repair had put one on 87 fabric_in pins (2 after the
  first round), because the round timed the repeated spans by placement
  estimates, which read such a wire at about a third of its extracted delay.

Changes
-------

* **Result word** (0673ba0, e6d5ad2): ``cde_top_port_buffers.tcl`` sets
  each live bit's inverter (18 of the word's 32 bits survive synthesis)
  beside its west stage flop and runs each crossing through three BUFx12f
  anchors: the south channel's west mouth, west of the spine junction, and
  the east logic's top rows. The load enable ``u_result.push_west_q``
  crossed the same way (a probe of run ad's first tree stage read 98 ps of
  estimated wire over the node store to its 18 multiplexers, which the
  extraction reads at about three times that), so it is anchored too: 19
  crossings.
* **Clock tree** (02532f1): ``clock_rehang.tcl`` moves each leaf behind such
  a chain, 100 um or more from its level's node, to the nearest node of
  that level (``CLOCK_REHANG_REACH``); the balancing may then give a leaf
  whose every tap within 50 um is late an earlier tap up to 150 um away,
  behind a BUFx12 of its own beside the tap (``CLOCK_BALANCE_FEED_REACH``).
* **Span repeaters** (9790d15): every straight M2, M3 or M4 run over
  ``ECO_SPAN_DETOUR`` um in a span's wire (or in an earlier round's span
  repeaters' wires) gets about one repeater per that length, outside the
  blocks, chained nearest first from the driver; the top's second round
  takes 90 um on M2 to M4. A dry run on run ab's first round placed 314
  repeaters on 155 span parts (162 repeaters, one a span, before).
* **Hold at the spans' ports** (bd6e2c7): in a round that repeats spans,
  their input ports are held from that round's hold repair.

Tree stage trials on run ab's placement
---------------------------------------

Port registers' clock arrival against the mean of the core clock's
registers, placement estimates at SS (``probe/portskew_est.tcl``, the
sign-off measure read on the tree stage's database):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Latest
     - Earliest
     - Note
   * - run ab as built
     - +59.8 ps
     - -19.5 ps
     - routed and extracted, the same registers read +72.5 ps
   * - ctsB: ``-clustering_unbalance_ratio 0.9``, re-hang
     - +50.1 ps
     - -20.9 ps
     - the builder then gave one level 4 node 52 loads; the re-hang
       moved 1
   * - ctsC: the builder's default, re-hang and leaf feeds
     - +27.3 ps
     - -22.4 ps
     - the re-hang moved 48 leaves; hold cells 1,359 against 1,508

Run ad takes ctsC's settings.

Run ad
------

Run ad was started three times from the resized placement of plan 0992898
(the floorplan, global placement and supply grid as run ab's):

* the first start stopped in the placement stage's hook on a Tcl error in
  the new anchor code (``[$lane_2 getBBox] xMax`` without its brackets);
* the second start (0673ba0 to 02532f1) was stopped in detailed routing
  once a probe of its tree stage (placement estimates) found the word's load
  enable ``u_result.push_west_q`` crossing the node store from (62, 63) um to
  (178, 150) um, 98 ps of wire by the estimate; the word bits read +183 ps
  there. It had given CUGR overflow 502 and setup -49.4 ps after the tree
  stage's repair;
* the third start (e6d5ad2, the enable anchored too: 19 crossings of 19
  west stage flops) is run ad.

Tree stage: the re-hang moved 56 leaves and took out 6 idle wire buffers;
the balancing fed 122 leaves from earlier taps (150 moves over its
passes, some taken back), put 3 stages of root delay for the latest block
(+51.4 ps), split 3 leaves, and the hold repair inserted 1,391 cells (1,508
in run ab). Setup after the stage's repair -58.8 ps at SS on placement
estimates (``u_lane_2/disp_pose[128]``; run ab -72.0 ps). Port registers
against the mean on placement estimates: +30.9 / -18.8 ps. The word's
crossings read +323 ps on estimates, through their anchors at (71, 150),
(137, 151) and (276, 149) um.

Global routing: CUGR overflow 1,023 (run ab 321); by the guides, 699 gcells
over their tracks against 705 in run ab, in the same places (the top
logic's M1 to M3 first, the north strip's M4 and M6). Detailed routing:
1,745, 251, 151, 10 and 0 violations in 36.6 minutes at 7 threads (peak
15.8 GB).

Its partial run before the ECO (``build/signoff_base_ad``):

* setup -186.7 ps at SS (21 endpoints): fabric_in spans (``[79]``,
  ``[22]``, ``[93]``, ``[35]``, ``[2]`` and more) and ``u_result.space``
  (-31.6 ps); the result word is met; TT -86.8 ps, FF -17.0 ps on
  ``fabric_in[79]``;
* hold -26.3 ps at FF on ``tree_data[104]`` (23 endpoints);
* **clocks: every item passes**; port skew on the core clock 34.4, 29.2
  and 29.6 ps at SS, TT and FF (75.4, 74.3 and 76.3 ps on run ab's base);
  the check fails only because ``cde_top:clocks`` stands in the pending
  file with nothing failing under it;
* 552 pins over the slew limit at SS (563 on run ab's base).

First ECO round (variant ``ecod1``, ``make cde_top-eco``'s arguments): 464
cells new, resized or moved (39 repair buffers, 3 hold cells), 481 of 923
touched nets routed into the database: 1,992, 126, 123 and 0 violations.
Its partial run (``build/signoff_ad1``): setup -122.7 ps at SS on
``fabric_in[79]`` (13 endpoints: twelve fabric_in spans and
``u_result.space`` -14.5 ps), TT -43.8 ps, FF met; hold met at every
corner (+0.8 ps at FF); clocks pass (port skew 35.4, 29.9, 30.2 ps); 527
pins over the slew limit at SS.

A probe of the first round's wires at SS: the twelve spans that miss each
hold about 190 um of M3 (down the east column, or along lane 1's east edge
at x = 325 um) and 35 to 183 um of M4, from the north strip to their stage 1
registers.

Second ECO round
----------------

The second round (``make cde_top-eco2``'s arguments as of 9790d15:
``ECO_SPAN_DETOUR=90``, ``ECO_SPAN_LAYERS='M2 M3 M4'``; variant ``ecod2``)
repeated 149 span parts with 300 repeaters and held 86 span input ports
from its hold repair. Its routing ended with no violation (946, ..., 6 and
0, 32.5 minutes at 8 threads, peak 18.1 GB), and the script then stopped at
``global_connect`` (STA-0564, "add_global_connection positional arguments
not supported") before writing its database. The same call after the span
step alone (a dry run on ``ecod1``) passes; the cause was not found. The
ECO now connects the supplies by the block's own call (``globalConnect``,
which ``global_connect`` wraps), and the round was run again. That run
also takes 26590ac: a run within 3 um of a block's edge counts as outside
it, since the first attempt passed over spans that ran down lane 1's east
edge (``fabric_in[13]``, ``[183]``, ``[199]``).

The second attempt (5ca7775 with the current Makefile arguments; variant
``ecod2``, the build folder's ``eco2`` from here on) repeated 161 span parts
with 324 repeaters and held 92 span input ports from its hold repair: 350
cells new, resized or moved, 189 of 539 touched nets unrouted; routing
1,240, 74, 71, 6, 6 and 0 violations in 33 minutes at 8 threads (peak 18.5
GB). Its partial run (``build/signoff_ad2``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ad, base
     - First round
     - Second round
     - Run ab, second round
   * - setup at SS
     - -186.7 ps, 21 endpoints
     - -122.7 ps, 13 endpoints
     - -81.4 ps, 1 endpoint
     - -69.8 ps, 14 endpoints
   * - setup at TT, FF
     - -86.8, -17.0 ps
     - -43.8 ps, met
     - -1.3 ps, met
     - met, met
   * - hold at FF
     - -26.3 ps, 23 endpoints
     - met (+0.8 ps)
     - -0.1 ps, 1 endpoint (``fabric_in[16]``)
     - -0.7 ps, 1 endpoint
   * - port skew, core clock, SS, TT, FF
     - 34.4, 29.2, 29.6 ps
     - 35.4, 29.9, 30.2 ps
     - 35.3, 29.9, 30.2 ps
     - 73.5, 72.6, 74.9 ps
   * - pins over the slew limit at SS
     - 552
     - 527
     - 394
     - 384

The one span left, ``fabric_in[52]``, got one repeater in the north strip
from the first round's wire; rerouted, its second part runs 141 um of M2
and 195 um of M3 (a probe of the second round's wires): -74.3 ps at SS by
that probe.

Third round, a trial
--------------------

A third round on the second round's database (variant ``ecod3``, not
taken into the Makefile in this pass): the second round's arguments with
``ECO_SPAN_FAILING=1`` (26590ac), i.e. repeaters only on the spans whose
stage input misses setup on the second round's sign-off parasitics. It
found one, ``fabric_in[52]``, and put two repeaters along the upper
spine's M3 run of its second part, at (173.3, 483.4) and (173.3, 426.9)
um: 14 cells new, resized or moved, 14 of 27 touched nets unrouted; routing
495, 62, 62 and 0 violations. Its partial run (``build/signoff_ad3``):
**setup met at every corner** (worst +3.0 ps at SS), **clocks pass** (no
pending row), hold -0.13 ps at FF on ``fabric_in[16]`` (one endpoint;
the round's hold repair left it), 392 pins over the slew limit. The round
is not the final database of this pass: its whole run and the own scripts
would not have ended within the session. ``make cde_top-eco3`` and the
final variant's change are for the next pass, with the cause of
``fabric_in[16]``'s hold.

Whole run, own scripts and hand-off
-----------------------------------

The second round's database is the top's final one from this pass: the
build folder's variants ``eco`` and ``eco2`` are run ad's rounds (``ecod1``
and ``ecod2`` renamed), which ``make cde_top-eco`` and ``make
cde_top-eco2`` at 5ca7775 make from run ad's base. Run ab's are kept aside
(``eco_runab``, ``eco2_runab``, ``base_runab``).

* Whole run with ``--record`` at cef786b, ``-j 6`` beside the third round's
  trial, 66 minutes (drc 3,961 s;
  ``runs/thirteenth-pass-top-signoff-eco2.txt``): **SIGNOFF OPEN**, no check
  failed, 27 pass, among them clocks (port skew 35.3, 29.9 and 30.2 ps),
  routing, drc (deck clean), lvs, ir (VDD 1.34%, VSS 1.05%, VDDA 0.72%),
  gatesim, mutants, equiv and rtl; slack and electrical open on their
  pending rows; record not applicable (17 figures written to
  ``runs/signoff.csv``, not compared).
* ``make handoff`` at 52b820d (clean tree): 35 files, manifest passes.
* ``make targets`` (``runs/thirteenth-pass-targets.txt``): every layout
  target met; cells 19,122 against 12,000 (ratio 1.59) missed; IR totals
  1.597% (lane) and 1.612% (node store), VDDA 0.716%.
* ``make flat-timing`` (``runs/thirteenth-pass-flat-timing.txt``): func
  setup -81.4 ps at SS (``fabric_in[52]``), +53.2 ps at FF; hold -0.1 ps at
  FF in func and shift; shift setup met; across partitions at SS the node
  store to lane 0 -45.6 ps (-26.3 ps on run ab), every other pair met: the
  pose registers to lanes 3 and 2 +51.6 and +60.4 ps (-19.4 and -5.6 ps on
  run ab).
* ``scripts/sensor_slack.sh`` (``runs/thirteenth-pass-sensor-slack.txt``):
  every sensor pin met, worst setup +650.0 ps (``TEMP`` at SS), worst hold
  +31.7 ps (``CFG`` at FF).
* ``scripts/lane_budgets.sh`` (``runs/thirteenth-pass-lane-budgets.txt``):
  ``disp_pose`` into lanes 3 and 2 667.0 and 658.0 ps against 650 (744.3
  ps on run ab), ``stall`` 654.5 to 687.0 ps, ``ret_data`` into lane 0
  773.5 ps (755.9 on run ab) and lane 1 690.5 ps; hold on lane 1's report
  outputs -16.7 ps, lane 0's -3.3 ps, lane 2's ``ret_data`` -2.9 ps; the
  scan groups fail in func mode (no constrained path), as before.
* ``scripts/clock_arrivals.sh`` (``runs/thirteenth-pass-clock-arrivals.txt``):
  the partitions' register means lie 49.0 to 87.0 ps after the top's at SS
  (20.3 to 51.7 ps on run ab: the top's own mean came 31 ps earlier, 521.5
  ps against about 553) and 19.5 to 72.1 ps at FF.
* Sensor slack, lane budgets and clock arrivals ran on the whole run's
  parasitics while its drc went on; flat timing and targets' layout part
  likewise, targets again after the run for its IR part.

Not done in this pass
---------------------

* Release 1.0 is not declared: the top's slack and electrical checks are
  open, and flat timing misses from the node store to lane 0.
* ``make signoff`` from a clean checkout was not run.
* The third round (setup met) is not wired into the Makefile; the hold of
  ``fabric_in[16]`` (-0.13 ps at FF: its span is short, 24 ps of wire, and
  its capture leaf comes 38.8 ps after the leaf of the register that the
  input budget counts from) was not repaired, and the reason the hold repair
  left it was not found.
* The node crossings' far anchors read up to 1.25 ns of slew
  (``crossing_end_55``) and the node store to lane 0 misses flat setup by
  45.6 ps; not looked at.
* The cause of the second round's first stop at ``global_connect`` was not
  found.
