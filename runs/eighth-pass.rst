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
