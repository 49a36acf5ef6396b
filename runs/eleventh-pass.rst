Eleventh pass: the port registers' clock leaves, the reset crossing
=====================================================================

The partitions are those of the seventh pass (lane variant eco, node store
eco2), unchanged; their whole runs with ``--release`` of the tenth pass
stand (``runs/tenth-pass-partition-release.txt``). The top started from run
x of the tenth pass (plan c9f55db): its first ECO round, a second ECO round
written in this pass, and run y, a plan change.

Run x, first ECO round: whole run
---------------------------------

The database that the tenth pass had read only in part (variant ``ecox``
then; variant ``eco`` of the build folder from here on, since it is what
``make cde_top-eco`` makes from run x's base) went through a whole run with
``--record`` at c53f979 (``runs/eleventh-pass-top-signoff-x.txt``, 8 cores,
about 65 minutes): **SIGNOFF OPEN**, 26 checks pass, among them routing,
lvs, drc, ir, gatesim, mutants, equiv and rtl. Open, each on its pending
row: slack (setup -137.3 ps at SS on the core reset synchronizer's path to
``u_counters.sent_collision_q``, -24.8 ps at TT on ``fabric_in[92]``, hold
-0.7 ps at FF on ``fabric_in[25]``), clocks (port skew 51.9, 54.0 and
57.5 ps at SS, TT and FF against 50) and electrical (498 pins over the slew
limit at SS).

Port skew: two groups of leaves
-------------------------------

A probe read the sign-off measure (each register's clock latency midway
between early and late, against the mean of core_clk's registers, one
corner a session) on each of the 447 port registers of that database:

* late: 16 registers of the tree load and counters on four leaves in the
  south west (``clkbuf_leaf_133``, ``137``, ``138``, ``139``), +44.2 to
  +48.5 ps at SS, +49.8 to +54.0 at TT, +53.4 to +57.5 at FF. The leaves
  hang 81 um from their parent ``wire20297`` (BUFx16f, 32 loads, 59 fF),
  whose wire took 53 ps at FF and left a 160 ps edge at the leaves;
* early: 30 registers on ``wire20299_split``, its two splits and leaves 9,
  142 and 146, -45.7 to -51.9 ps at SS (``u_tree_load.beat_q[99]``), within
  the limit at TT and FF.

The ECO's port-skew step of the ninth pass takes out a clock-balance pad
fed by another pad; none of these leaves has one.

The ECO's second round
----------------------

``flow/scripts/eco.tcl`` (cee8cc7) gained a step for leaves whose port
registers are more than ``ECO_PORT_BRANCH_LIMIT`` (45) ps from the mean,
read at every corner of the ECO's session with the registers behind the
AXI clock gate left out of the mean (the flow mode times them as core_clk
sinks, the functional mode does not):

* an early leaf takes a slower twin, higher threshold first, then less
  drive, while its sinks' slew stays within 55 ps at TT; each candidate is
  timed with the extracted parasitics, since a resized cell keeps its
  nets. Seven leaves: ``clkbuf_leaf_1``, ``9``, ``142``, ``146`` BUFx12 L
  to R, ``wire20299_split1`` BUFx16f SL to L, ``wire20299_split`` and
  ``wire20299_split_split`` SL to R;
* late leaves of one parent get a BUFx16f repeater of their own, 40% of
  the way from the parent to them: one between ``wire20297`` and leaves
  115, 133, 137, 138 and 139 at (43.2, 48.4) um, one between
  ``clkbuf_leaf_51`` and two pads of the result port's ``report_tag``
  registers.

Two dry runs (``ECO_DRY_RUN=1``) decided the form. A pad before each early
leaf, timed with the sign-off SPEF, read the leaves 26 ps earlier still
(-78.2 ps), since the leaf's extracted net had no wire to the pad's pin;
with the changed nets taken out of a copy of the SPEF (their estimates
kept, as the step now does), the pads read 46 ps early (-97.7 ps), since
placement estimates of these long tree nets come far under extraction.
Resizing keeps every net; the ECO read the resized leaves' port registers
at -41.2 to -2.1 ps, and after routing sign-off's earliest at SS was
-41.2 ps. The flow mode also counts registers
that the functional mode does not (``report_tag``, ``counts[158]``), and
its three-corner session read ``report_tag`` 53.8 ps late at SS where no
port register of the one-corner reading was over 48.5 ps; lateness is
judged at TT and FF only (``ECO_PORT_LATE_CORNERS``).

``make cde_top-eco2`` runs the round on the first round's database with
the parasitics of a sign-off run on it (``make signoff`` runs that
parasitics check first); ``flow/final_variants.txt`` now names eco2 for
the top. The round resized 14 cells for setup, added 24 slew buffers and
4 hold buffers, and routed 116 of 188 touched nets into the database:
860, 87, 84, 9, 9 and 0 violations in six iterations, 40 minutes at 6
threads (16.7 GB).

Its partial run (``--only parasitics,slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First round (whole run)
     - Second round (variant eco2)
   * - port skew at SS, TT, FF (limit 50 ps)
     - 51.9, 54.0, 57.5 ps
     - **41.2, 43.6, 47.2 ps** (clocks check passes)
   * - setup at SS
     - -137.3 ps (30 endpoints)
     - -175.8 ps (27 endpoints), the same reset path
   * - setup at TT
     - -24.8 ps (``fabric_in[92]``)
     - -29.3 ps (``fabric_in[92]``)
   * - hold at FF
     - -0.7 ps (``fabric_in[25]``)
     - -5.2 ps (``tree_data[158]``, 8 endpoints)
   * - pins over the slew limit at SS
     - 498
     - 497

The clocks check passed and its pending row went. The whole run of this
database (``runs/eleventh-pass-top-signoff-eco2.txt``, ``--record``, 8
cores, 62 minutes) gives **SIGNOFF OPEN**: 27 checks pass, clocks, drc,
lvs, routing and ir among them (VDD 1.37%, VSS 1.05%, VDDA 0.72%), the
sensor's outputs load 4.4 fF at most, and slack and electrical stay open
on their rows. It is the top's final database of this pass (variant eco2
in the build folder; ``flow/final_variants.txt``). Two costs came with the
second round:

* the core reset synchronizer's flops sit on ``clkbuf_leaf_4``, behind
  ``wire20299_split``, which the step slowed: their clock came 43 ps later
  (0.581 to 0.624 ns at SS), on the worst setup path;
* the tree load's registers behind the new repeater were timed by the ECO
  with placement estimates of the repeater's nets, which came under
  extraction; after routing their ``tree_data`` inputs missed hold by up to
  5.2 ps at FF with the 13 ps margin.

The reset crossing
------------------

The worst setup path of both rounds starts at the core reset
synchronizer, beside its pin at the west edge (3.6, 42.7 um). A probe on
the second round's database read every setup path through the root of the
reset tree at SS: 648 endpoints in the west logic, 47 in the east, 5
partition pins and 4 in the channels. The tree's branch to the east logic
leaves the west at x = 62 um and reaches ``wire20238`` at x = 273 um over
the node store, 211 um with no site for a repeater: 45.2 fF, 332 ps of
wire. Two west endpoints (a counter whose enable gate the placer put in
the east logic, beside the result port that drives it, so the reset goes
east and comes back: -175.8 and -148.1 ps) and 13 east ones (up to -45.8
ps, ``u_result.word_east_q[0]``) missed; the other west reset paths had at
least 200 ps to spare (13 under 250 ps). In run v the same crossing had
read -346.5 ps.

Commit cec7357 puts the synchronizer's two flops at the junction of the
south channel and the lower spine (167.0, 151.2 um), so that both branches
run along the south channel, where repair can repeat them.

Run y: the synchronizer at the junction
---------------------------------------

Run y (cec7357) reached the clock tree stage with global routing overflow
184. When the tree stage's repair began, its worst endpoint was still
``u_counters.sent_collision_q`` (-355.6 ps on placement estimates; the
repair left -95.0 ps on ``u_result.space``). The counters register each
result transfer (``result_valid``, ``result_ready`` and the collision bit)
so that the ready, which arrives 400 ps into the cycle at the east pins,
stops at a flop; global placement had taken those two flops to the
counters in the west while their gates stayed by the result port, so the
late ready and the reset still crossed the node store in one cycle. Run y
was stopped in detailed routing, and commit 20c3b24 puts the two flops
with the result port's registers.

Run z: both changes
-------------------

Run z (20c3b24: the synchronizer at the junction and the transfer
registers by the result port) routed with CUGR overflow 140 (242 in run x)
and reached 0 violations in detailed routing in 46 minutes at 7 threads
(16.1 GB). When the tree stage's repair began, its worst endpoint was
``u_lane_3/stall`` (-347.7 ps on placement estimates; -50.9 ps on
``u_result.space`` after it).

Its partial run before the ECO (``--only
parasitics,slack,clocks,electrical``, ``build/signoff_base_z``) reads setup
-184.5 ps at SS, -89.3 ps at TT and -20.1 ps at FF, all on
``fabric_in[13]`` at the end of its span (17 endpoints at SS), hold -9.7
ps at FF (37 endpoints, scan shift paths into the dispatcher), 492 pins
over the slew limit at SS, and the clocks check fails on clock slew at TT
(74.0 ps against 60 on 22 counter registers; the ECO splits such leaves)
while port skew passes. The probe of the reset tree's paths at SS reads
every one met: the worst +103.6 ps in the west logic (646 endpoints),
+153.9 ps in the east (49, ``sent_collision_q`` among them, now by the
result port) and +105.4 ps at the partitions' ``rst_n`` pins, where run
x's second ECO round had read -175.8 ps.

The first ECO round (``make cde_top-eco``'s arguments, variant ``ecoz1``)
changed 555 cells and routed 569 of 1,106 touched nets into the database:
2,264, 138, 127 and 0 violations, about 90 minutes at 7 threads. Its
partial run (``runs/eleventh-pass-top-signoff-z1.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run x, second round (whole run)
     - Run z, first round (partial run)
   * - clocks (port skew, clock slew)
     - pass
     - **pass**, without the second round
   * - setup at SS
     - -175.8 ps (reset paths)
     - -197.0 ps, 15 endpoints: ``sent_collision_q`` to the counters
   * - setup at TT, FF
     - -29.3 ps, met
     - -72.3 ps, -12.7 ps (``fabric_in[13]``)
   * - hold at FF
     - -5.2 ps (8 endpoints)
     - -11.3 ps (``job_data[113]``, 35 endpoints)
   * - pins over the slew limit at SS
     - 497
     - 470

The reset paths are met, but the crossing moved: with the transfer
registers by the result port, their path to the counters' adders in the
west logic crosses the node store (48.6 fF, 368 ps of wire) before a
ripple of eight OR gates (about 370 ps). Of the two halves of that
transfer, the ready's 400 ps input budget and the counters' adder, neither
can take the crossing whole; the next plan puts the two registers at the
junction, beside the reset synchronizer, so that each half takes about
half the crossing's detour through the south channel. The second ECO round
of run z was not run: the session's time ran out, and run z stopped after
this reading. Its databases (base, ``ecoz1``) stay in the build folder.

Own scripts and hand-off
------------------------

* The own scripts ran on the final database (``runs/eleventh-pass-*.txt``):
  targets miss only the top's cell count (19,446 against 12,000, ratio
  1.62); IR totals 1.63% (lane) and 1.64% (node store); flat timing misses
  func setup by 175.8 ps at SS (the reset paths) and by 39.9 ps on the
  pose registers into lanes 2 and 3, and hold by 2.5 ps at FF; the lane
  budgets miss on ``disp_pose`` into lanes 1 to 3 (up to 788.3 ps) and
  ``rst_n`` into lanes 2 and 3 (673.1 ps), and fail the scan groups in
  func mode as before; the partitions' register means lie -24.4 to 44.1 ps
  from the top's; every sensor pin is met.
* ``make handoff`` ran on the final database (35 files, manifest passes).

Not done in this pass
---------------------

* Release 1.0 is not declared: the top's slack and electrical checks are
  open.
