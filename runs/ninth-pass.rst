Ninth pass: the sensor's supply routes routed, the ECO reading as sign-off
=========================================================================

The partitions' databases of the seventh pass (lane variant eco, node store
variant eco2) stood in the build folder with their views; they were not
rebuilt. The top's run of this pass is run t (run s of the eighth pass was
stopped in detailed routing and not kept).

Why the eighth pass's ECO read 80 ps better than sign-off
---------------------------------------------------------

Run r's ECO had read setup +1.27 ps after its edits; sign-off then read
-81.9 ps on the counters' carry, and the tree-data port hold -52.8 ps at FF
where the ECO had read it met. Two causes, both read on run r's databases
with ``probe/`` scripts in the build folder (one corner a session, the
sign-off parasitics):

* The port budgets count from the register whose clock arrives nearest the
  mean (``at_mean_arrival``). The database's own SDC, which the ECO read,
  held the register chosen at the tree, ``u_tree_load.beat_q[14]``; on the
  routed top that register arrives 80 ps after the mean (it is the port
  skew check's worst). Read with the committed SDC on the routed tree, the
  reference moves to a register near the mean (``u_counters.counts[118]``)
  and the hold at ``u_tree_load.beat_q[61]`` goes from +60.1 ps to -2.4 ps
  at SS; sign-off read -9.1 ps. Fix (commit 2e05051): the ECO reads the
  parasitics first and then the committed SDC, as sign-off does.
* The one clock leaf over the slew limit (``load_slew15772``, 52 loads,
  registers of the counters, the tree load and the dispatcher among them,
  193.7 ps at SS) was split by the ECO on the routed top, and its new nets
  were timed with placement estimates. The hold cells that the ECO then put
  on the counters' carry (three HB4 cells, 395 ps at SS on the path) were
  judged against a clock that routing changed. Fix (commit 5449551): the
  tree stage splits such a leaf before its hold repair
  (``flow/scripts/clock_split.tcl``, shared with the ECO), so hold repair,
  both routers and the ECO see the final tree. In run t it split the same
  leaf twice, 193.7 ps to 44.2 ps at SS, by placement estimates.

Reading run r's ECO database with the sign-off parasitics in the ECO's own
way (three corners in one session) gave sign-off's figure exactly (setup
-81.92 ps), so the corners in one session were not a cause here.

The gate-level bench from a random start
----------------------------------------

``gatesim`` failed from the third random start on both netlists of the top,
at 3 ns, on lane 2's (synthesized) and lane 0's (final) assertion "credit
returned with all credits held". The lane's reset comes through three
registers (the top's two synchronizer stages and the lane's input
register), four for lanes 0 and 1 (the reset copy beside them). Their
random first values can give the lane a reset of one to three cycles that
ends before the real one arrives; the assertions' ``reset_seen`` gate armed
on it and judged random state. Every module's gate now arms only after four
consecutive reset cycles (commit 9f09455; the bench's first reset lasts 16).
``signoff run signoff/cde_top.toml --only gatesim`` on run r's netlists: 24
of 24 items pass (they failed 0 of 24).

The pass-through spans' slew
----------------------------

Read from the sign-off parasitics of run r's ECO database at SS: the span
``fabric_middle[153]`` (stage 1's INVx4 at y = 350 um to stage 2's D at y
= 155 um, 195 um of M7) has 7,638 ohm and 54.0 fF of wire, 39 ohm/um and
0.28 fF/um (the flow's estimate for M7 is 12.5 ohm/um and 0.15 fF/um). The
wire alone gives a far-end slew near 0.9 RC = 370 ps, over the 320 ps
limit, so no driver mends the longest spans. With the drivers swapped in the
extracted database (``probe/spansize.tcl``, wires as routed):

.. list-table::
   :header-rows: 1

   * - Spans
     - Driver
     - Worst slew (ps)
     - Over 320 ps
   * - ``fabric_in`` to stage 1 (552)
     - BUFx4f (as built)
     - 733.8
     - 192
   * -
     - BUFx16f
     - 667.4
     - 54
   * -
     - BUFx24
     - 660.2
     - 52
   * - stage 1 to stage 2 (552)
     - INVx4 (as built)
     - 842.1
     - 236
   * -
     - INVx8
     - 782.8
     - 217
   * -
     - INVx13
     - 762.0
     - 87

Larger drivers take most spans under the limit; the rest are the spans that
leave the band or detour (run p: 100 of 552 left the band over lane 1). An
INVx13 (0.81 um) does not fit beside its flop in the stage's 1.728 um
column, where the INVx4 (0.324 um) does, so the plan would put it in the
free row beside the flop. Not changed in this pass.

Run t
-----

Run t is the committed plan at commit 5449551 (the eighth pass's three
sensor-grid fixes and the tree stage's leaf split), from the floorplan to
global routing at 8 threads on the partitions' final views (synthesis of
the eighth pass kept):

* the tree stage split ``load_slew15772`` twice (193.7 ps to 44.2 ps at SS,
  placement estimates) and its hold repair put in 153 hold cells;
* CUGR overflow 34 (run r 37);
* global-route parasitics, one corner a session (``probe/paths.tcl``): SS
  setup -81.7 ps (``result_ready`` to ``u_result.space``, read against the
  database's port reference), hold -35.3 ps (dispatcher shift paths); FF
  setup met, hold -52.3 ps on 192 endpoints (shift paths).

Detailed routing at 12 threads: **0 violations** after 29 minutes (2,626
markers after the first pass).

The assertion change (commit 9f09455) was committed while run t routed. The
flow's own make then took the top's RTL as newer than its synthesis, and
the finish step rebuilt the top from synthesis; it was stopped in the tree
stage. Run t's databases from the tree stage on had not been touched (kept
in the build folder), and its finish was run from them with the flow's
``do-finish`` and ``do-gds``. The new synthesis is of the same synthesized
source (the change is inside ``ifndef SYNTHESIS``; 10,905 cells), and the
scan chain record that its placement rewrote equals run t's chains (traced
from run t's routed database by a throw-away script: the same 3,208 flops
in the same order).

Run t: sign-off before the ECO
------------------------------

``signoff run signoff/cde_top.toml -D variant=base --only
parasitics,slack,clocks,electrical,ir`` on run t's routed database:

* slack: setup -22.4 ps at SS (``fabric_in[277]`` to stage 1; 4
  endpoints), hold -33.1 ps SS and -56.1 ps FF (296 endpoints, the
  dispatcher's shift paths the worst). Run r before its ECO: setup -1.9 ps,
  hold -89.1 ps SS and -82.8 ps FF;
* clocks: clock slew passes (the tree stage's split); port skew 70.2 ps at
  SS on 5 of 447 port registers, all on the tree load's leaf 58, which two
  clock-balance pads feed: the wire from its 49-load parent net into the
  first pad reads 154 ps at SS;
* electrical: 593 pins over the slew limit at SS (the spans, as before);
* ir: VDDA **0.71%** (4.87% in run r, on the grid with the swapped straps);
  VSS 1.51% at the sensor; VDD 2.02% in the north strip.

The ECO
-------

``make cde_top-eco`` (12 threads; placement estimates for its edits; the
committed SDC read after the parasitics) on run t: 1 clock-balance pad
taken out (``clock_balance_delay_186`` before leaf 58; three single pads at
35.9 to 36.5 ps were left), 15 buffers in 43 nets for slew, 4 cells resized
for setup, 29 hold insertions; by its own reading setup +7.14 ps and hold
+2.84 ps. 425 cells new, resized or moved, 424 nets unrouted and routed
again incrementally to **0** violations.

The first attempt of this ECO, with the global routes' estimate, stopped
when it timed its first edit: RSZ-0074, a net whose guides reached 2 of its
3 pins (``_00410_``, an AXI register's output). Run r's ECO had not met it,
since its clock split had sent it to placement estimates.

Sign-off of run t's ECO database
--------------------------------

``signoff run signoff/cde_top.toml -j 10 --record`` (the whole run, 65
minutes; ``runs/ninth-pass-top-signoff-t.txt``)::

    SIGNOFF FAIL cde_top (not signed off): 22 passed; failed: clocks, record;
    open: routing, ir, drc, lvs, slack, electrical

* slack: setup met at every corner in both modes (+4.9 ps at SS; run r's
  ECO -81.9 ps); hold met at SS and TT, **-2.9 ps at FF** on 20 endpoints
  (``job_data`` to the job queue's port registers, TNS -28.4 ps);
* clocks: every item passes (port skew within 50 ps; run r 80.0 ps); the
  check failed only on its pending row, now removed;
* gatesim: 24 of 24 (the assertion change);
* routing and lvs: 2 shorts on M9, VDD to VDDA and VDDA to VSS at y = 360
  um. The grid's M9 supply pins (``define_pdn_grid -pins M9``) run the
  straps' full height, and the sensor script cut the straps at the bump
  column but not the pins, which crossed two of the three VDDA straps.
  Fixed in commit ef86ece (see run u);
* drc: M8.L.1 (56) and M9.L.1 (44) at x = 175.4 to 176.8 um, y = 346 to 353
  um, on the VDDA strap that the VDD pin crossed; whether the pins cause
  them is read from run u's check;
* ir: VDD 2.02% (north strip), VSS 1.51% at the sensor, VDDA 0.71%;
* record: the figures were written to ``runs/signoff.csv``; the check failed
  only on its pending row, now removed.

Flat timing of run t's ECO database
-----------------------------------

``make flat-timing`` (4 threads): func setup **-42.4 ps** at SS, on the
dispatcher's pose register to lane 3 (``disp_pose[109]``; -16.7 ps to lane
2); hold met at SS (+14.9 ps) and -6.0 ps at FF (TNS -48.2 ps); shift mode
setup met, hold -6.0 ps at FF. The pose path reaches lane 3's pin at 1,289
ps (launch 561 ps): its M7 crossing between the control anchors takes 194
ps of wire at 586 ps of slew, and a repair buffer before the pins of lanes
2 and 3 drives 37 fF with 131 ps of wire to lane 3's pin (398 ps of slew).
The top alone meets it against the lane's timing view.

The ECO with a 15 ps hold margin
--------------------------------

A trial of the same ECO with a hold margin of 15 ps (variant eco3, from run
t's base) changed 1,167 cells (425 at 6 ps) and still read hold -12.2 ps
itself after placement; it was stopped in its detailed routing to free
memory for run u. The committed margin is 10 ps.

Run u: the grid's M9 pins cut at the sensor
-------------------------------------------

Run u is run t's plan with the M9 supply pins cut at the sensor's window
and bump column (commit ef86ece; the grid stage reported 2 pins cut at
each, and no VDD or VSS pin box in the column after it), from the floorplan
on, at 6 threads to global routing and 12 for detailed routing. The figures
up to routing repeat run t's: the tree stage's split of the same leaf, 153
hold cells, CUGR overflow 34, detailed routing to **0** violations (37
minutes, 19.7 GB, beside a sign-off run). Sign-off
before the ECO (``--only parasitics,slack,clocks,electrical,ir``) read run
t's slack, clock and slew figures to the picosecond, and VDD 2.03%.

``make cde_top-eco`` (hold margin 10 ps): the same pad taken out, by its
own reading setup +7.14 ps and hold +2.84 ps (its hold repair stopped short
of the margin, RSZ-0064); 623 cells new, resized or moved, routed
incrementally to **0** violations.

Sign-off of run u's ECO database (``signoff run signoff/cde_top.toml -j 10
--record``, ``runs/ninth-pass-top-signoff-u.txt``):

* routing and lvs: **pass** (the shorts are gone; every net traces clean);
* slack: setup met at every corner in both modes; hold met at SS and TT,
  **-0.04 ps** at FF on one endpoint (``tree_data[166]``);
* clocks, gatesim, bench, coverage, mutants, equiv, rtl, structure,
  crossings, placement, grid, macros, power, sdc, constrained,
  exceptions, corners, parasitics, size and lock pass;
* ir: VDD 2.02% in the north strip, VSS 1.51% at the sensor, VDDA 0.71%;
* electrical: 582 pins over the slew limit at SS (the spans);
* drc (42 minutes, 374 of 1,870 windows): M8.L.1 (56) and M9.L.1 (44), at
  the same places as in run t, so not the pins. Cause: the sensor script
  steps its M8-to-M9 via arrays 0.228 um from each strap's low edge and
  keeps only the via's centre below the high edge, so the last via's 40 nm
  enclosure stood up to 16 nm past the 1.6 um strap on both layers. Fixed
  in the plan (the via keeps 60 nm inside; commit below); the grid stage
  run alone (variant gridcheck) gives 540 VDDA VIA89 cuts, none outside an
  M8 or M9 strap, where run u's grid had 105 of 735 outside (a throw-away
  probe script). Not rerun to routing or DRC in this pass.

The north strip's VDD drop: the strip (y = 540 to 543.8 um) holds the
552 ``fabric_in`` port buffers and has one M6 pair; in the pass band the M7
straps are kept only in pairs 17.28 um apart and M8 VDD runs at y = 536
um, over the lane. Binned along the strip, the drop is already 12 mV at the
kept pair (x = 272.7 um) and 14.2 mV midway (x = 281.5 um), so most of it
lies before the strip's own M6, in the path from the M9 straps through the
kept M7 pairs. The sensor's VSS: its nearest VSS bump site (x = 180 um, y =
380 um) is one of the two that the VDDA column takes, so the sensor's
ground comes from bumps 40 um away. Neither was changed in this pass.

Flat timing of run u's ECO database (``runs/ninth-pass-flat-timing.txt``):
func setup -42.0 ps at SS (the pose registers to lane 3, as in run t),
hold +14.9 ps at SS and -5.9 ps at FF on 20 paths from the node store's
crossbar to lane 2's return registers; shift setup met, hold -5.9 ps at
FF.

Lane budgets and clock arrivals on run u
----------------------------------------

``scripts/lane_budgets.sh`` (``runs/ninth-pass-lane-budgets.txt``): at SS
``disp_pose`` reaches lanes 2 and 3 at 687.5 and 714.7 ps of outside delay
and ``stall`` at 694.8 and 722.6 ps, against 650 ps; every other group is
within its budget in all four placements. At FF ``ret_data[61]`` and
``req_credit`` into lane 2 miss hold by 14.9 and 9.5 ps. On the worst pose
path the wire between two control anchors takes 194 ps at 586 ps of slew,
and a repair buffer drives the pins of lanes 2 and 3 (see the flat timing
above); the path was read, its fix not tried.

``scripts/clock_arrivals.sh`` (``runs/ninth-pass-clock-arrivals.txt``): the
top's own ``core_clk`` registers' mean arrival is 555.1 ps at SS and 357.5
ps at FF; the partitions' register means lie 6.8 to 64.1 ps after it at SS
and -21.0 to 49.5 ps from it at FF.

Hand-off
--------

``make handoff`` at commit 061a09a (clean tree) wrote the views of the three
levels from their final databases (node store eco2, lane eco, top eco of run
u), each corner's timing view in a session of its own::

    PASS handoff manifest: 35 files, commit 061a09a (clean), build/handoff/manifest.json

Not done in this pass
---------------------

* a rerun of the top with the sensor's via fix (commit 08ee587), which the
  drc figure waits for;
* the last 0.04 ps of hold at FF (the ECO's reading of port hold in flow
  mode);
* the pass-through spans' slew (larger span drivers in the free rows, and
  the spans that leave the band), the north strip's VDD drop, the sensor's
  VSS drop, the pose and stall wires into lanes 2 and 3, the top's cell
  count;
* the sensor pins' slacks on run u, release 1.0.
