Tenth pass: the strip and sensor supply drops, the span drivers, the dispatch loop
==================================================================================

The partitions are those of the seventh pass (lane variant eco, node store
eco2), unchanged, and both passed a whole run with ``--release`` in this
pass. The top's plan changed four times and ran three times from the
floorplan (runs v, w and x).

Run v: strip stubs, a second sensor VSS strap, INVx13 span drivers
------------------------------------------------------------------

Commit f977911 put into the plan every change that the ninth pass had
traced and left:

* the M7 pairs between the kept ones in the pass band stay as stubs over
  the north strip and the top 8 um of lanes 0 and 1, from the M8 stripes
  there to the strip's M6 pair (VDD had dropped 2.02% midway between two
  kept pairs);
* the sensor's VSS pin takes every cut M8 VSS strap that meets its M7
  strap over 1 um, two instead of one (VSS had dropped 1.51%);
* the stage 1 span inverters are INVx13 in the free row above each flop
  (236 spans over the slew limit with INVx4 against 87 with INVx13 in the
  ninth pass's probe on run r's wires);
* the control wires shared by all four lanes reach lanes 2 and 3 through an
  anchor midway down the lower spine (181 wires), where a repair buffer at
  the spine junction had driven 150 um to the pins of both;
* the ECO's hold margin is 13 ps (10 had left -0.04 ps at FF).

Run v placed the 552 INVx13 within 1.9 um of their flops and the lower
anchors at y = 249 to 269 um. CUGR overflow was 167 (top logic M3 as
before), and detailed routing reached 0 violations in 28 minutes at 12
threads (17 GB). Its sign-off reading before the ECO
(``--only parasitics,slack,clocks,electrical,ir``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run u (ninth pass)
     - Run v
   * - VDD drop at the top
     - 2.02% (north strip)
     - **1.32%** (9.23 mV at x = 285.6 um in the strip)
   * - VSS drop at the top
     - 1.51% (sensor)
     - **1.11%**
   * - VDDA drop
     - 0.71%
     - 0.72%
   * - pins over the slew limit at SS, before the ECO
     - 593
     - 558 (187 at stage 1, 179 at stage 2, 76 crossing ends)
   * - setup at SS, before the ECO
     - -22.4 ps
     - -166.7 ps (``u_result.space``), -131.5 ps (stage 1)

The ir check passed on every supply, so the pending row went. Two faults
came with it:

* ``u_result.space`` stood beside the result port (the east flop grid),
  while the dispatcher's push reads it and feeds back into it through a
  small adder in the same cycle. Placement put the push logic in the top
  logic and the adder beside the port's count, so the loop crossed the die
  twice, each way on about 220 um with a 62 to 74 fF single segment (260
  to 460 ps). In run u the same loop had happened to fall on one side.
* 123 of the 552 ``fabric_in`` spans ran without any M7 (86 in run t): east
  along the north strip, down the east column and back along the center
  channel, up to 1.03 ns of slew at their stage 1 flops.

Run v's ECO (hold margin 13 ps) read hold -3.1 ps at FF on ``fabric_in``
and left setup at -354.8 ps on the space flag and the port skew at 74.5
ps (23 of 447 tree-load port registers, on leaves with no pad that the
ECO's step could take out). Its drc was not read.

Run w: the dispatch loop and the pins over their columns
--------------------------------------------------------

Commits 2a96502 to 17ec528:

* the space flag joins the dispatch loop's flop block at the top logic's
  north east corner, and the gates that feed only it (12, its exclusive
  fan-in cone) move beside it after global placement
  (``flow/scripts/pull_cones.tcl``). With the flop moved alone, the tree
  stage still read -210.5 ps on it, since the adder stayed at the port; with
  the cone it read -24.2 ps;
* each ``fabric_in`` pin takes the free M5 track nearest the middle of its
  stage 1 flop's column (``column_pins``, run at pin placement after the
  flops are placed): 513 of 552 within 1 um, none beyond 1.54 um. A first
  attempt that also skipped the stubs' columns left 33 columns, and the
  stage 2 block no longer fitted the south channel's rows (``place_grid: no
  free slot``); it was taken back before routing.

Run w routed with CUGR overflow 232 (top logic M3, 375 gcells over) and
reached 0 violations in 31 minutes. Its reading before the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run w
   * - IR drop, VDD / VSS / VDDA
     - 1.35% / 1.05% / 0.72% (pass)
   * - pins over the slew limit at SS
     - 509 (214 at stage 1, 161 at stage 2, 82 crossing ends, 21 north
       control anchors)
   * - capacitance
     - ``u_sensor/TEMP[7]`` 95.5 fF and ``TVALID`` 79.1 fF against 8 fF
   * - setup at SS
     - -864.9 ps, ``u_sensor/TEMP[7]`` to its sample flop
   * - hold at FF
     - -63.6 ps (counter shift paths, 178 endpoints)
   * - port skew at SS
     - 64.8 ps (31 of 447 tree-load port registers)
   * - clock slew at TT
     - 62.9 ps on 11 tree-load register pins (limit 60)

The pins over their columns did not bring the spans onto M7: 116 of 552
still ran without it. Their routes all turn east along the strip to the
east column (x = 325 to 332 um), so the cause lies in the strip itself,
where each span climbs from its port buffer through M2 to M6 and the strip's
M4 and M6 run over (north strip M4 37 and M6 24 gcells over in run w),
not in the pin order.

Global placement took the sensor interface's sample and drive flops, and
the droop sample, to the top logic beside the registers that read them,
about 300 um from the sensor (in run v they had stood beside it). That is
the -864.9 ps and the two capacitance items.

Run w's ECO (``make cde_top-eco``: placement estimates, hold margin 13 ps)
read setup -796.3 ps and hold -7.9 ps after its edits (723 cells new,
resized or moved) and routed to 0 violations. Its whole sign-off run
(``signoff run signoff/cde_top.toml -j 10 --record``,
``runs/tenth-pass-top-signoff-w.txt``) passes 25 checks, among them
routing, lvs, ir, drc, gatesim, mutants, equiv and rtl:

.. list-table::
   :header-rows: 1

   * - Check
     - Run u (ninth pass)
     - Run w
   * - drc
     - 100 markers (M8.L.1, M9.L.1) at the sensor's VDDA vias
     - **clean** (only the stale pending row failed it)
   * - ir, VDD / VSS / VDDA
     - 2.02% / 1.51% / 0.71%
     - **1.35% / 1.05% / 0.72%**, pass
   * - own IR totals (``make targets``)
     - 2.28% / 2.29% with the lane / node store
     - **1.60% / 1.62%**, pass
   * - setup at SS
     - +4.7 ps
     - -763.8 ps (sensor TEMP[7]), CFG -398.8 ps
   * - hold at FF
     - -0.04 ps
     - -58.2 ps on ``tree_data[200]`` (75 endpoints)
   * - clocks
     - pass
     - port skew 65.2 ps (35 of 447 port registers)
   * - slew over 320 ps at SS
     - 582 pins
     - 501 pins (stage 2: 161 against 231)
   * - top cells after routing
     - 18,465
     - 19,457 (1,262 hold cells in the tree stage)

The tree load's late port registers each hang on a single clock-balance
pad fed from the tree; the ECO's port-skew step takes out only a pad fed by
another pad (a pad fed by a tree net leaves the leaf on that net's
extracted branch with no parasitics to the new pin, which read 130 ps early
in a trial of the ninth pass), so it left all 20 that it found (15 behind
a single pad fed from the tree, 5 with no pad at all). The hold misses on
``tree_data`` follow from the same late clocks.

The project's own scripts on run w's ECO database:

* flat timing (``runs/tenth-pass-flat-timing.txt``): func setup -763.8 ps
  at SS on the sensor paths; the pose registers to lane 2 at -0.8 ps (-42.0
  ps in run u, the lower anchors' gain); hold -36.3 ps at FF;
* lane budgets (``runs/tenth-pass-lane-budgets.txt``): ``disp_pose`` and
  ``kill`` into lanes 2 and 3 still arrive 60 to 92 ps after the 650 ps
  budget, and ``ret_data[221]`` into lane 0 46 ps after it; hold on
  ``ret_data[207]`` into lane 3 -1.1 ps;
* clock arrivals (``runs/tenth-pass-clock-arrivals.txt``): the partitions'
  register means lie -11.8 to 48.2 ps from the top's;
* sensor slack (``make sensor-slack``, new, ``runs/tenth-pass-sensor-slack.txt``):
  the worst slack at the sensor's pin groups in func and shift at SS and FF,
  one session each, from the top's sign-off run; it fails on a sign-off
  folder without parasitics (shown in the same file);
* targets (``runs/tenth-pass-targets.txt``): every layout target passes,
  the IR totals pass, the top's cell count (19,457, ratio 1.62) misses.

Run x: the flops on the sensor's pins
-------------------------------------

Commit c9f55db places those 21 flops in one column at x = 171.9 um, west of
the sensor's halo and beside its pins (checked through the tapcell stage in
a trial variant). Run x is that plan from the floorplan (synthesis not
rerun: the settings changed since are placement settings).

Run x routed with CUGR overflow 242 and reached 0 violations (about 40
minutes at 8 threads beside run w's sign-off run). The 20 flops and the
droop sample stood in their column (x = 171.9 um). Its reading before the
ECO (``--only parasitics,slack,clocks,electrical,ir``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run w, before the ECO
     - Run x, before the ECO
   * - capacitance at the sensor's outputs
     - 95.5 fF and 79.1 fF
     - within 8 fF (pass)
   * - setup at SS
     - -864.9 ps (sensor)
     - -231.2 ps, ``u_result.push_west_q`` to the space flag (37 endpoints)
   * - hold at SS / FF
     - -21.3 / -63.6 ps
     - -48.4 / -52.6 ps (tree load shift paths)
   * - port skew at SS
     - 64.8 ps (31 registers)
     - 52.7 ps (14 registers)
   * - pins over the slew limit at SS
     - 509
     - 539
   * - IR drop
     - pass
     - pass

So the sensor's pins are mended at their cause. The space flag missed again
before the ECO, now from the result word's west-stage push register; that
path was not traced in this pass.

Run x's ECO, with the Makefile's arguments for the top but written as
variant ``ecox`` so that run w's ECO database stayed in ``eco``, read
setup -82.0 ps and hold -0.4 ps after its edits (491 cells new, resized or
moved) and routed to 0 violations. A partial sign-off run of it
(``--only parasitics,slack,clocks,electrical,ir``,
``runs/tenth-pass-top-signoff-x.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run w's ECO (whole run)
     - Run x's ECO (partial run)
   * - setup at SS
     - -763.8 ps (sensor)
     - -137.3 ps, ``u_core_reset_sync.stage2_q`` to
       ``u_counters.sent_collision_q`` (30 endpoints, 1.35 ns in all)
   * - setup at TT
     - -727.8 ps
     - -24.8 ps, ``fabric_in[92]``
   * - hold at FF
     - -58.2 ps (75 endpoints)
     - -0.7 ps, ``fabric_in[25]`` (2 endpoints)
   * - port skew at SS / TT / FF
     - 65.2 / 70.0 / 75.9 ps
     - 51.9 / 54.0 / 57.5 ps
   * - slew over 320 ps at SS
     - 501 pins
     - 498 pins; capacitance passes
   * - IR drop, VDD / VSS / VDDA
     - 1.35% / 1.05% / 0.72%
     - 1.37% / 1.05% / 0.72%
   * - worst sensor pin slack, setup / hold
     - -763.8 / +119.7 ps
     - +632.3 / +33.9 ps (``make sensor-slack`` on the partial run)

A second partial run on it passed routing, lvs and placement (same file).
Run x's ECO database is the best of the pass, but only those eight checks
were run on it; the reset path to the counters, the port skew that is
still 2 to 8 ps over, and the last 0.7 ps of hold remain, and drc and the
function checks were not run on it. On the worst setup
path (read, not mended) the core reset leaves its synchronizer through a
chain of repair buffers whose last segment, 48.3 fF before the static
tree's ``static_tree_102``, takes 360 ps at SS; the counters' synchronous
reset then reaches ``sent_collision_q`` over a second 33.6 fF segment.


Not done in this pass
---------------------

* a whole sign-off run of run x's ECO database (variant ``ecox`` in the
  build folder; ``make cde_top-eco`` writes the same as ``eco``);
* run x's setup miss from the core reset synchronizer to the counters
  (-137.3 ps after its ECO), not traced, and the port skew on single
  clock-balance pads (the ECO's port-skew step leaves them);
* the ``fabric_in`` spans that leave M7 in the north strip (86 in run t,
  123 in run v, 116 in run w): their routes turn east along the strip, whose
  M4 and M6 run over where every span climbs from its port buffer;
* ``make handoff`` on run w's database (the views in ``build/handoff`` are
  still run u's of the ninth pass), and release 1.0, since the top's slack
  and clocks are open for reasons that have fixes in hand rather than after
  three attempts.
