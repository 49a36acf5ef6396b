Twelfth pass: the result transfer crossing, spans off M7
=========================================================

The partitions are those of the seventh pass (lane variant eco, node store
eco2), unchanged; their whole runs with ``--release`` of the tenth pass
stand (``runs/tenth-pass-partition-release.txt``). The top started from run
z of the eleventh pass (plan 20c3b24), whose first ECO round had met every
reset path but missed setup by 197.0 ps at SS where the counters' result
transfer registers, beside the result port, reached the counters' adders in
the west logic across the node store.

Top runs of this pass run from the floorplan with 6 threads to global
routing and 7 threads in detailed routing; ECO rounds with 7 or 8 threads;
partial sign-off runs (``--only parasitics,slack,clocks,electrical``) with
``-j 4``.

Run aa: transfer registers over the west logic (stopped)
--------------------------------------------------------

Plan 152c4f4 put the two transfer registers in the south channel over the
west logic's north east corner, so that their path to the adders stays in
the west logic and the ready, with its 400 ps input delay, takes the way
from the port. Global routing: CUGR overflow 435. The clock tree stage's
repair started at -513.9 ps on ``u_counters.sent_collision_q`` and ended at
-117.6 ps on ``u_result.space``. A probe of the global routing database at
SS (placement estimates) read the transfer register's worst path:

* the core reset, from the synchronizer at the junction down to the test
  mode multiplexer (``_09676_``, the reset tree's root), which global
  placement had put in the west logic's south west corner at (40, 4) um;
* from there across the node store to the east logic at y = 58 um (one
  212 um wire, 106 ps by the estimate; such a wire read 332 to 368 ps in
  the extracted runs x and z of the eleventh pass), into the transfer gate
  by the port, which takes valid, ready and the reset;
* and back west along the south channel to the register: -109.9 ps.

Run aa was stopped in detailed routing: the estimate reads such a crossing
at about a third of its extracted delay, so the path would have missed by
far more after routing.

Run ab: the reset multiplexer at the junction, transfer registers midway
--------------------------------------------------------------------------

Plan 0992898 places the test mode multiplexer with the synchronizer at the
junction (found through the synchronizer's output, by its AO21 master), so
that the reset tree leaves the junction both ways, and puts the transfer
registers in the south channel midway between the junction and the west
logic (113.6, 151.2 um). From run z's extracted paths the ready half has
about 460 ps for its wire and the adder half about 280 ps; midway each
takes part of the way along the channel, where repair can repeat it.

Global routing: CUGR overflow 321; the tree stage's repair ended at -72.0 ps
on ``u_result.space`` (one endpoint). Detailed routing: 2,585, 323, 168, 19
and 0 violations, 35 minutes at 7 threads (15.2 GB).

Its partial run before the ECO (``build/signoff_base_ab``):

* setup -122.8 ps at SS (20 endpoints): eight fabric_in spans (worst
  ``fabric_in[105]``), ten paths from ``u_exit_combine.report_status[8]``
  to the counters (-69.0 ps; a 225 ps wire from the junction to the west
  logic), ``u_regs.control[1]`` to a counter (-21.3 ps), ``u_result.space``
  (-9.4 ps) and a dispatcher clock gate enable (-5.2 ps); TT -30.4 ps;
* every transfer and reset path met;
* hold -26.2 ps at FF (72 endpoints, counter to counter);
* port skew 75.4, 74.3 and 76.3 ps at SS, TT and FF (26 of 446 port
  registers, counters and tree load on late leaves);
* 563 pins over the slew limit at SS.

First ECO round (variant ``ecob1``, ``make cde_top-eco``'s arguments): 561
cells new, resized or moved (50 repair buffers, 22 resized, 47 hold
buffers), 583 of 1,123 touched nets routed into the database: 2,152, 138,
111 and 0 violations in 35 minutes. Its partial run
(``build/signoff_ab1``):

* setup -119.4 ps at SS on five fabric_in spans (``fabric_in[110]``,
  ``[105]``, ``[148]``, ``[40]``, ``[28]``), then -19.2 ps on the result
  word (west to east stage), -15.2 and -4.9 ps from ``u_regs.control[1]``
  to the counters, -4.5 and -2.1 ps from the report registers, -2.5 ps on
  ``u_result.space``: 11 endpoints, 347.3 ps in all; TT -41.9 ps on
  ``fabric_in[110]``; FF met;
* hold met at every corner in both modes;
* port skew 72.5, 72.2 and 74.7 ps (26 registers): the first round has no
  pad to take out on these leaves; the second round's leaf balancing is
  for them;
* 527 pins over the slew limit at SS.

Spans off M7
------------

Each of the five spans that miss holds about 190 um of M3 and 110 to 205
um of M4 (a probe of ``ecob1``'s wires): from its port buffer in the north
strip east along the strip on M4, down the east column on M3 and back west
along the center channel on M4 to its stage 1 register, instead of one
lane's height of M7. In run z's sign-off parasitics the 552 fabric_in spans
read 2.6 kohm at the median; 104 of them read 4 to 10 kohm, and 77 of
those are among the 202 stage 1 inputs over the slew limit; stage 2 has 90
such spans, 72 of them over the limit. In run z such spans clustered at
the band's ends (20 of the last 24 fabric_in bits, 9 of the first 24).

Run ac (a trial in a separate worktree, not committed) closed the east
column to M3 to M6 beside lanes 1 and 3 after the supply grid (closing it
before the grid broke the grid's M5 and M6 straps there, PDN-0179). Global
routing: overflow 405; detailed routing stayed at 65 violations from its
30th pass (shorts of cells that placement had put in the closed column and
of the fabric clock's net against the closure), and the run was stopped.
A closure would need the column's rows kept free of cells too.

The ECO instead repeats such a span (e9d721d): ``eco.tcl`` finds each
stage input whose routed wire holds a straight M3 run over
``ECO_SPAN_DETOUR`` um and inserts a repeater (``ECO_SPAN_REPEATER``,
BUFx12f) at the middle of that run, in the column's rows; both halves stay
held from repair. The top's second round takes 100 um; a dry run on
``ecob1`` found 162 spans.

Second round with the span repeaters and the leaf balancing
-----------------------------------------------------------

The second round (``make cde_top-eco2``'s arguments with
``ECO_SPAN_DETOUR=100``, variant ``ecob2``, 8 threads) repeated 162
spans and balanced the port registers' leaves: five late leaves' parents
got a repeater of their own (the ECO read the latest port register at
+72.7 ps before and +46.8 ps after, at SS). 402 cells new, resized or
moved, 444 of 822 touched nets routed into the database. Detailed routing
read 1,221 and 83 violations, then stopped on a pin without an access point
(DRT-1231, ``u_counters.counts[51]``'s D input beside moved cells); the
retry placed three cells again and unrouted 6,276 nets around the moved
cells, and routing ended after 64 passes with 80 violations (74 metal
spacing, 4 shorts, 2 cut spacing), most on clock nets against the supply
rails in the west logic. Its partial run (``build/signoff_ab2``):

* setup -52.6 ps at SS on ``fabric_in[18]`` (14 endpoints: eleven
  fabric_in spans, the result word -41.7 ps, two more): of the first
  round's five spans, ``[105]`` and ``[28]`` are met, ``[40]`` reads
  -42.6 ps, ``[148]`` -30.9 and ``[110]`` -14.6; the others are new;
* hold -12.6 ps at FF on ``tree_data`` (15 endpoints), behind the leaves
  that the balancing moved;
* port skew 84.5, 77.0 and 75.6 ps: worse, not better;
* 391 pins over the slew limit at SS (527 after the first round).

A probe of the sign-off measure on ``ecob1`` (SS, the first round's
sign-off parasitics) lists the late port registers: 26 tree load
registers on leaves 148 and 137 (+70 to +72.5 ps), 139, 19, 6 and 138 (+51
to +57 ps), all in the west logic's south west corner and all fed from one
chain of repair's clock wire buffers (``wire19374`` and its splits). The
ECO's round-2 step picked the same leaves but timed its repeaters' new
clock nets by placement estimates; routed, they made the leaves later.
The cause is the tree's chain into that corner, which the next clock tree
plan has to take up; the second round is run again without the balancing.

Second round with the span repeaters alone
------------------------------------------

The same round without the leaf balancing (variant ``ecob2b``, the build
folder's ``eco2`` from here on; ``make cde_top-eco2``'s arguments as of
e0d7882) repeated the same 162 spans: 300 cells new, resized or moved, 307
of 602 touched nets routed into the database, 899, 76, 73, 8, 8 and 0
violations in 38 minutes at 8 threads. Its partial run
(``runs/twelfth-pass-top-signoff-ab2.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ab, base
     - First round
     - Second round
   * - setup at SS
     - -122.8 ps, 20 endpoints
     - -119.4 ps, 11 endpoints
     - -69.8 ps, 14 endpoints
   * - setup at TT, FF
     - -30.4 ps, met
     - -41.9 ps, met
     - met, met
   * - hold at FF
     - -26.2 ps, 72 endpoints
     - met
     - -0.7 ps, 1 endpoint (``fabric_in[16]``)
   * - port skew at SS, TT, FF
     - 75.4, 74.3, 76.3 ps
     - 72.5, 72.2, 74.7 ps
     - 73.5, 72.6, 74.9 ps
   * - pins over the slew limit at SS
     - 563
     - 527
     - 384

After the second round the worst setup path is the result word from its
west stage to its east stage (-69.8 ps, ``word_east_q[1]``; the word crosses
the south channel register to register), then nine fabric_in spans
(``[18]`` -51.6 ps, ``[40]`` -40.5 ps, ``[24]``, ``[148]``, ``[179]``,
``[76]``, ``[110]``, ``[14]``, ``[21]``), ``u_result.space`` (-3.1 ps),
``tree_data[105]`` (-2.2 ps) and ``fabric_in[92]`` (-1.9 ps). A probe of
the second round's wires: six of those spans were repeated and still miss.
``[110]`` runs down the east column as before (about 95 um of M3 and 57 um
of M2 each side of its repeater); ``[18]``, ``[40]``, ``[24]``, ``[148]``
and ``[179]`` run west along the center channel and the strip on M2 (95 to
116 um each way) and down the upper spine on M3, where their repeaters
stand (x = 164 to 171 um). Halved, each part is still some 200 um of M2 and
M3. Detours go both ways from the band, so a repeater a detour is not
enough; keeping the spans on M7 (or a repeater every 100 um of detour) is
the next step.

Whole run, own scripts and hand-off
-----------------------------------

The second round's database is the top's final one from this pass: the
build folder's variants ``eco`` (run ab's first round) and ``eco2`` (the
second round without the balancing) are what ``make cde_top-eco`` and
``make cde_top-eco2`` at e0d7882 make from run ab's base. Run x's
variants are kept aside in the build folder (``eco_runx``,
``eco2_runx``).

* Whole run with ``--record`` at e0d7882, 8 cores, about 57 minutes
  (``runs/twelfth-pass-top-signoff-eco2.txt``): **SIGNOFF FAIL**, 26
  checks pass, among them routing, lvs, drc (deck clean), ir (VDD 1.36%,
  VSS 1.05%, VDDA 0.72%), gatesim, mutants, equiv and rtl; clocks fails on
  port skew; slack and electrical open on their pending rows. The
  ``cde_top:clocks`` pending row was written while the run went and the run
  had read the pending file before it, so it reads clocks as failed;
  ``--only clocks`` afterwards reads it open
  (``runs/twelfth-pass-top-clocks.txt``). The pending texts that the whole
  run printed are the eleventh pass's; the file now holds this pass's.
* The first round's whole run (not recorded, 7 cores,
  ``runs/twelfth-pass-top-signoff-ab1-whole.txt``): SIGNOFF FAIL, 26
  passed, clocks failed and the record check failed (its figures moved from
  those recorded in the eleventh pass), drc, lvs and ir passed.
* ``make targets`` (``runs/twelfth-pass-targets.txt``): every layout target
  met; cells 19,224 against 12,000 (ratio 1.60) missed; IR totals 1.615%
  (lane) and 1.629% (node store), VDDA 0.716%.
* ``make flat-timing`` (``runs/twelfth-pass-flat-timing.txt``): func setup
  -69.8 ps at SS (the result word), +107.0 ps at FF; hold -0.7 ps at FF in
  func and shift; shift setup met; across partitions at SS, the node store
  to lane 0 -26.3 ps, the pose registers to lanes 3 and 2 -19.4 and -5.6 ps
  (-39.9 ps on run x).
* ``scripts/sensor_slack.sh`` (``runs/twelfth-pass-sensor-slack.txt``):
  every sensor pin met, worst setup +650.0 ps (``TEMP`` at SS), worst hold
  +32.4 ps (``CFG`` at FF).
* ``scripts/lane_budgets.sh`` (``runs/twelfth-pass-lane-budgets.txt``):
  ``disp_pose`` into lanes 2 and 3 up to 744.3 ps against 650 (788.3 ps on
  run x), ``stall`` 724.8 ps, ``rst_n`` 691.3 ps, ``ret_data[135]`` into
  lane 0 755.9 ps, hold on lanes 0 and 1's report outputs -1.7 and -6.4 ps;
  the scan groups fail in func mode (no constrained path), as before.
* ``scripts/clock_arrivals.sh`` (``runs/twelfth-pass-clock-arrivals.txt``):
  the partitions' register means lie 20.3 to 51.7 ps from the top's at SS
  and -3.1 to 38.9 ps at FF.
* ``make handoff`` at e0d7882 with the records uncommitted: 35 files,
  manifest passes (marked dirty).
* CI: ``.ci/run`` on a clean clone of e0d7882 with an empty HOME, 13
  passed, 0 failed, 22 minutes.

Not done in this pass
---------------------

* Release 1.0 is not declared: the top's slack, clocks and electrical
  checks are not passed.
* ``make signoff`` from a clean checkout was not run.
* The clock tree's chain into the west logic's south west corner (the port
  skew) and the spans' detours west through the upper spine are left for
  the next plan; the result word's crossing of the south channel (-69.8
  ps) was not looked at.
