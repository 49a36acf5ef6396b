Eighth pass: the dispatch loop held beside the head logic, the top routed
========================================================================

The partitions' databases of the seventh pass (lane variant eco, node store
variant eco2) stood in the build folder, with their views written one
corner a session; they were not rebuilt. The top's runs of this pass
continue the letters of the seventh (run p onward).

Run p: the dispatch loop's flops held beside the head logic
-----------------------------------------------------------

Cause, from runs f to o: global placement set the dispatcher's 32 slot flags
at the spine junction (x = 157 um, y = 353 um, read from run n's placement),
beside the exit combine's report registers, while the rest of the pose
table, the job queue head and the dispatch decision stood in the top logic
(x = 20 to 45 um, y = 40 to 120 um). The dispatch decision went out to the
flags and their reductions came back in the same cycle, and the result moved
by more than 100 ps between placements.

Change (commit 1667a6d, ``flow/floorplan/place.py``): the flags, their three
registered reductions, ``thread_available``, the lane turn and the dispatch
valid and thread registers (43 flops) are set before global placement in a
16-row block at the top logic's north east corner, west of the result
word's west stage (x = 52.3 um, y = 142.3 um). The loop is then local; what
crosses the die is registered on both sides (the reports from the exit
combine's registers, and the dispatch registers to the lanes' control pins
at the spine).

Run p is the committed plan with that change, from synthesis to global
routing on the partitions' final views, at 8 threads:

* synthesis 10,905 cells (10.4% SLVT);
* after the tree and its repair, setup +1.1 ps at SS (the flow's figure),
  against -139.9 ps in run n; hold +8.0 ps with 1,661 hold cells;
* CUGR overflow 92, bottleneck on M6 at x = 322 um, y = 541 um (north
  strip). 100 of the 552 pass-through spans leave the band over lane 1 and
  go down the east column (69 on M3, 19 on M5, 13 on M7), with M6 jogs of up
  to 25 um in the north strip and the center channel; M7 over lane 1 at y
  = 450 um carries 23 to 46 wires per 5 um against about 70 tracks.

Read alone with global-route parasitics (``probe/paths.tcl`` style reading,
one corner a session):

* SS: setup -68.9 ps on 16 endpoints, all in the dispatcher
  (``open_entry_q`` to the entry clock gates' enables and to
  ``entry_outstanding_q``; the gates' clock pins arrive 255 ps before the
  launching register's, and an INVx1 drives nine loads on the path); hold
  -51.3 ps on 76 endpoints (tree-load and job-queue shift paths, and input
  ports);
* FF: setup met (+158 ps); hold -81.4 ps on 430 endpoints, the input ports
  of ``job_data`` and ``tree_data`` and the shift paths of the tree load,
  job queue and counters. The tree stage repaired hold with placement
  estimates of the clock wires; the global routes' clock wires give the
  port and shift registers later clocks.

Detailed routing was started on run p with its overflow of 92, which stands
in the north strip where three arrangements have missed zero (seventh
pass); the hold misses are left to the scripted ECO on the routed database.

Run p routed: the sensor's pins off the tracks
----------------------------------------------

Detailed routing of run p (8 threads, the flow's 64 passes) went from
1,690 markers after the first pass to 180 after the fourth, and ended at 59
after 51 minutes, every one of them at the sensor's west edge (x = 177.8
um, y = 342 to 358 um): Rect Only, Short and Cut Short on M4, V4 and M5 at
its signal pins. The sensor's pins lie on M4 tracks of its own origin (12
nm + k * 48 nm); placed at y = 341.82 um, its origin was 12 nm off the
48 nm grid, so every pin stood a quarter pitch off the top's tracks and
no wire could meet one without a step. Fix (commit 43ac6af): the sensor's
origin on a 2.16 um grid, a multiple of the row height and the M4 pitch
(y = 341.28 um). Run q is run p with that fix.

Sign-off checks on run p's routed database (base, ``--only
parasitics,slack,clocks,electrical,ir``, before any ECO), read to find
what the ECO and the plan must answer:

* slack: setup -56.3 ps at SS (8 endpoints, ``fabric_in`` to stage 1),
  ``fabric_out`` -25.3 ps (3); hold -65.9 ps at SS (98 endpoints), -101.4
  ps at FF (313; ``job_data`` to the job queue's port registers, shift
  paths of the tree load);
* clocks: port skew 92.6 ps at SS (limit 50) on 107 of 446 port registers,
  the job queue's port registers clocked about 90 ps after the mean;
* electrical: 733 pins over the 320 ps slew limit at SS: 438 pass-through
  stage inputs (the spans from the port buffers and from the stage 1 flops,
  SDFHx1, over 190 um), 100 node-crossing buffers (crossing spans routed
  round to 438 um against 211 um straight), 70 lane pins, 61 clock-balance
  delay cells and 21 control anchors;
* ir: VDD 6.62% (46.3 mV) and VSS 4.00% at the crossing buffers in the
  center channel's top row under lane 1's node pins (x = 206 um, y =
  361.5 um); 2.4 to 3.5% in the south channel's bottom row over the node
  store; 1.9% in the north strip; VDDA 4.89% (34.2 mV) at the sensor,
  against 9.29% in the previous floorplan. The top's M5 straps stop 2 um
  short of every partition pin on M5 (so that the pins keep an access
  point), and that cut also took the vias from the rails of the row beside
  the partition (rows start 1.08 um from it): under each node field the
  row's rails, with the crossing buffers (BUFx12f) on them, are fed only
  from beyond the field.

Run q: routed with no violation
-------------------------------

Run q is the committed plan with the sensor on the 2.16 um grid (commit
43ac6af), from synthesis at 6 threads, detailed routing at 8:

* after the tree and its repair, setup +4.2 ps at SS, hold +8.1 ps with 161
  hold cells (run p: 1,661; the placement moved with the sensor's 0.54 um);
* CUGR overflow 45, bottleneck on M4 at x = 46 um, y = 120 um (the top
  logic, beside the dispatch loop's block);
* detailed routing: 1,571 markers after the first pass, 75 after the
  fourth, **0** after pass 25 (52 minutes, 19.7 GB peak).

This is the first top of the fifth-pass floorplan routed to completion with
no violation. The overflow that global routing reported (45, and the north
strip's in earlier runs) left nothing that detailed routing did not solve.

Sign-off checks on run q's routed database before the ECO (``-D
variant=base --only parasitics,slack,clocks,electrical``):

* slack: setup -23.3 ps at SS (2 endpoints, ``fabric_in`` to stage 1); hold
  -73.6 ps at SS (94 endpoints), -71.7 ps at FF (377: shift paths of the
  tree load and job queue, the job and tree input ports);
* clocks: port skew 76.9 ps at SS on 14 of 447 port registers (52 at FF),
  ``u_tree_load.beat_q`` the worst; clock slew 212.8 ps at TT (limit 60) on
  32 clock pins of ``u_dispatch.entry_outstanding_q`` behind one leaf;
* electrical: 583 pins over the slew limit at SS: 438 pass-through stage
  inputs, 68 lane pins (``scan_mode`` of all four lanes at 0.40 to 0.88 ns,
  ``disp_pose`` of lane 2), 52 node-crossing buffers, 12 control anchors.

The stage inputs' slew is the wire's: the spans are 190 um of M7 with no
repeater (the plan puts each stage a lane's height from the next, and no
row stands over a lane), and ASAP7's M7 gives a span from a BUFx4f 398 ps
and from a BUFx24 297 ps at SS (a trial sizing on run p's database); the
stage 2 inputs, driven by SDFHx1 stage 1 flops, read up to 0.95 ns. The
plan needs wider M7 for the spans (a non-default rule) or a repeater row
over the lanes' middle; neither was tried in this pass.

Run r: the rows beside the partitions keep their rail vias
----------------------------------------------------------

Cause of run p's VDD drop (6.62% at the crossing buffers under lane 1's
node pins): the grid script stops each M5 strap 2 um short of a partition
pin on M5, so that the pin keeps an access point, and removes every via in
that box with it. The channel's rows start 1.08 um from a partition, so the
row beside a node field lost every rail via over the field's width, and the
crossing buffers (BUFx12f, one per node wire) on that row drew their
current along the rails from beyond the field.

Change (commit 704f702, ``flow/pdn/cde_top_pin_clearance.tcl``): the
straps stop 0.8 um short of the pin, below the pin and above the rails of
the row beside the partition. Run r is run q with that change; its
placement, tree and repair are the same as run q's (the grid does not move
a cell), CUGR overflow 37 (bottleneck on M4 at x = 101.5 um, y = 151.6 um,
the south channel's bottom row), and detailed routing at 6 threads ended
with **0** violations after 64 minutes (18.0 GB peak): the 133 partition
pins beside the shortened straps kept their access.

Sign-off on run r's routed database before the ECO (``-D variant=base
--only ir,parasitics,slack``):

* ir: VDD **2.01%** (14.1 mV; run p 6.62%), the worst now in the north
  strip at the ``fabric_in`` port buffers (x = 281.5 um, y = 541.4 um); VSS
  within 1.4% (run p 4.00%); VDDA 4.87% at the sensor (run p 4.89%);
* slack: setup -1.9 ps at SS (2 endpoints, ``fabric_in`` to stage 1); hold
  -89.1 ps at SS (93 endpoints), -82.8 ps at FF (379).

Run r's database is the top's base from here on (the build folder's run q
was kept aside).

The ECO trial on run q
----------------------

``make cde_top-eco`` on run q (signoff's parasitics of the base run, 8
threads) first stopped at a clock leaf that neither a larger buffer nor one
split brought under its 55 ps target (``load_slew15772``, 32 registers of
``u_dispatch.entry_outstanding_q`` at 212.8 ps at TT, 95.6 ps after one
split). The script now splits the worst part again, up to four splits (two
gave 36.0 ps). The second attempt repaired 45 slew violations (17
buffers), setup from -81.1 to +0.1 ps (57 cells resized), and hold from
-131.4 ps (read after the split, with placement estimates for the new
clock nets) to -110.7 ps, where the hold repair stopped (RSZ-0064) on the
tree load's shift inputs; 520 cells were new, resized or moved and 544
nets unrouted. Its detailed routing was stopped in its second pass (393
markers at 70%) when run r had routed, and the ECO was run on run r
instead.

The ECO on run r
----------------

``make cde_top-eco`` on run r (12 threads; signoff's parasitics of run r's
base run): the dispatcher's clock leaf split twice (204.8 ps to 36.0 ps at
TT), 15 buffers in 47 nets for slew, 62 cells resized for setup, 44 hold
cells; by the ECO's own reading setup +1.27 ps and hold -1.85 ps after
placement. 534 cells new, resized or moved, 528 nets unrouted and routed
again incrementally to **0** violations (about 35 minutes).

Sign-off of the ECO database
----------------------------

``signoff run signoff/cde_top.toml --only`` every check but ``drc`` and
``mutants`` (``runs/eighth-pass-top-signoff.txt``)::

    SIGNOFF FAIL cde_top (not signed off): 20 passed; failed: gatesim, record;
    open: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, faults; not run: mutants, drc

* slack: setup -81.9 ps at SS (9 endpoints, ``u_counters.carry_q`` to
  ``counts``; -1.9 ps before the ECO, so the ECO's routing or its cells
  cost the counters' carry paths about 80 ps that its own reading did not
  show); hold -9.1 ps at SS, -52.8 ps at FF (123 endpoints, ``tree_data``
  to the tree load's port registers; -82.8 ps before);
* clocks: port skew 80.0 ps at SS on 24 of 447 port registers;
* electrical: 582 pins over the slew limit at SS, as before the ECO (the
  spans);
* ir: VDD 2.01%, VSS passes, VDDA 4.87%;
* routing and lvs: every signal net clean; 3 shorts on M8 between VDDA, VDD
  and VSS. Cause: in ``flow/pdn/cde_top_sensor.tcl`` the procedure that
  draws the sensor's M8 supply straps took its corners as x1 x2 y1 y2 while
  its callers and ``dbSBox_create`` use x1 y1 x2 y2, so each strap became a
  rectangle from x = 174 um to about 342 um and from y = 198 um to the
  strap's top, across lanes 1 and 3. Fixed in commit 92992dc (the grid stage
  rerun alone gives 5 VDDA straps and 1 VSS strap of 1.6 x 24 um); the top
  was not rerun to routing with it in this pass, so run r's VDDA figure is
  of the broken geometry;
* gatesim: the bench fails on the synthesized netlist from the third random
  start (seed3) at 3 ns, in every test: lane 2's assertion "credit returned
  with all credits held" fires before the top's reset has reached the
  lane. The RTL bench passes (16 of 16). Not investigated further;
* record: ``runs/signoff.csv`` holds the previous floorplan's top, and this
  was not a whole run, so it was not recorded;
* levels, goals, equiv, rtl, structure, crossings, bench, coverage,
  placement, grid, macros, power, sdc, constrained, exceptions, corners,
  parasitics, size and lock pass.

``drc`` was started beside it with its own ``--out``; see the section
below if it ended within the session.

Flat timing
-----------

``make flat-timing`` on the final databases (lane eco, node store eco2,
top eco of run r; ``runs/eighth-pass-flat-timing.txt``):

* func: setup -81.9 ps at SS (the counters' carry, as at the top alone),
  +129.5 ps at FF; hold +2.1 ps at SS, -36.4 ps at FF (TNS -1,192 ps);
* shift: setup met; hold -36.4 ps at FF;
* every path across a partition boundary meets, in both modes at both
  corners; the skew between partitions on those paths is listed there
  (from -160 ps, the AXI registers to the node store's inject register, to
  +44 ps, the dispatch registers to lane 1).

Not done in this pass
---------------------

* a rerun of the top to routing with the sensor strap fix (commit
  92992dc), which the routing, lvs and VDDA figures wait for;
* a second ECO round for the counters' carry setup and the tree-data port
  hold;
* the pass-through spans' slew (a non-default rule on M7 or repeaters over
  the lanes), port skew, the north strip's VDD drop;
* the keep-out measurement, the sensor note's figures, release 1.0.

Hand-off
--------

``make handoff`` at commit 2bc412e (clean tree) wrote the views of the
three levels from their final databases (node store eco2, lane eco, top eco
of run r), each corner's timing view in a session of its own, with the
parasitics of each level's last sign-off run and the sensor's views::

    PASS handoff manifest: 35 files, commit 2bc412e (clean), build/handoff/manifest.json

The top's files are of a database that is not signed off (see above).

DRC of the routed top
---------------------

``signoff run signoff/cde_top.toml --only drc`` on run r's ECO database
(50 minutes; the deck ran on 396 of the die's 1,980 windows,
``runs/eighth-pass-top-drc.txt``): 31 markers in three rules, all in the
sensor's supply routes:

* M8.W.5 (2): the M8 rectangle from the swapped strap corners (fixed in
  commit 92992dc, not rerun);
* M8.L.1 (28): minimum feature length on M8 at x = 174.2 um, y = 356.2 um,
  the west ends of the sensor's VDDA straps on the M9 column;
* M9.W.5 (1): the VDDA M9 strap under the bump column is 12 um wide, over
  the 2 um maximum width of M9 (``flow/pdn/cde_top_sensor.tcl``); it needs
  to be drawn as straps of at most 2 um. Not fixed in this pass.

No marker came from the signal routing in the rules that the check judges.

Clock arrivals
--------------

``scripts/clock_arrivals.sh`` on the final databases, partitions flat
(``runs/eighth-pass-clock-arrivals.txt``): the top's own ``core_clk``
registers' mean arrival is 557.3 ps at SS and 359.0 ps at FF; the
partitions' register means lie 4.2 to 62.8 ps after it at SS (within 58.6
ps of each other; lane 1 the latest) and -22.7 to 47.6 ps at FF (within
70.3 ps). The dispatcher's entry gates are clocked about 80 ps before the
top's registers at SS, its dispatch gate 118.6 ps before, and the AXI
registers 126.0 ps after (their own clock, through the AXI clock gate). The
clock balancing's target of 20 ps between a partition's mean and the top's
is not met for lanes 0 to 3 at SS.

The VDDA M9 strap is now three straps of 1.6 um at a 4 um pitch under the
bump column (``flow/pdn/cde_top_sensor.tcl``), with the M8-to-M9 vias on
each; the grid stage run alone with it gave 5 VDDA and 1 VSS straps and
three feed points a VDDA bump. Neither grid fix has been taken to routing:
run s (run r with the M8 fix) was stopped in detailed routing to land this
pass, and its databases in the worktree are not kept.

Reading the grid around the column for that fix showed one more fault: the
column's cut ends the VDD and VSS M9 straps exactly at its edges (y = 332
and 388 um), where the VDDA M9 began, so the shapes touched end to end; the
lvs check's single short (VDD to VDDA to VSS) may include it. The VDDA
straps now stop 1 um inside the column (y = 333 to 387 um); checked at the
grid stage only.
