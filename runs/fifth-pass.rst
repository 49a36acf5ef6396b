Fifth pass: the pass band cleared to the die's edge, hold cells at the ports, partition repairs
==============================================================================================

Figures come from the runs named in each section. The build folder of the
fourth pass was still in place, so each level went on from its saved
stages. Global-route figures are CUGR's total wire overflow; the
per-region figures come from the guide-count probe of the fourth pass
(nominal tracks, straps not subtracted).

Top: hold cells at the port registers
-------------------------------------

Run q left 3,845 delay cells (HB1xp67) in the top, 1,403 of them in a
12 x 45 um box beside the west pins, where the top logic's M3 ran over.
Most sit on the input ports: 500 on ``job_data``, about 900 on
``tree_data`` and 336 on the AXI write data, three or four cells a bit.

The input budgets count from a reference register's clock pin
(``at_mean_arrival``), and the 5% derates take no common path off between
that pin and the port register. At FF the reference arrives at 356 ps early
and ``u_job_queue.beat_q[5]`` at 393 ps late, so every input bit needs about
a tenth of the insertion delay in delay cells before the skew of the port
registers counts at all::

    356.82 v job_data[5] (in)
    369.31 v hold18418/Y (HB1xp67_ASAP7_75t_R)
    ...
    420.61 v u_job_queue.beat_q[5]$_DFF_P_/D
    392.99 ^ u_job_queue.beat_q[5]$_DFF_P_/CLK
     13.33   slack (MET)

The platform bars every xp cell, and the tree stage freed HB1xp67 alone for
hold repair. It now frees HB1 to HB4 at the top (``CDE_HOLD_CELLS``), and
the repair picks the larger cell:

.. list-table::
   :header-rows: 1

   * - Run
     - Delay cells in the database after global routing
     - Repair at the tree stage
     - Overflow
   * - q (fourth pass)
     - 3,845 HB1xp67
     - 1,857 cells, margin met
     - 523
   * - s (q's placement, HB1 to HB4)
     - 2,101 HB4xp67
     - 1,090 cells, margin not met (RSZ-0064, +1.9 ps)
     - 986
   * - t (s, fabric_in pins on M5, placed again)
     - 1,447 HB4xp67
     - 339 cells, margin met (+8.0 ps)
     - 949

The top logic's M3 gcells over their nominal tracks went from 565 (q) to
389 (s) and 235 (t). The total rose because of the north strip, below.

Top: the fabric_in spans and the M7 straps
------------------------------------------

In runs q, s and t about 120 of the 552 fabric_in spans (port buffer to
stage 1 flop) took no M7: they ran east along the north strip on M4 and M6
to the die's edge, down the east column on M5 and back west in the center
channel, or west to the spine. M7 over lane 1 was far from full (about 45
guides in 10 um at y = 450 um, against some 150 tracks), and so was each
stage 1 column. What the spans lacked was a way up beside their buffers:
the north strip is 3.78 um tall, and the top's M7 strap pairs (8.64 um
pitch) stood over it and over lane 1 in the band.

.. list-table::
   :header-rows: 1

   * - Run
     - fabric_in pins
     - M7 straps over lane 1 and the strip, in the band
     - Spans without M7
     - Overflow
   * - t
     - M5, over lane 1 (205.8 to 331.5 um)
     - kept
     - 117
     - 949
   * - u
     - M5, over the band only (260.2 to 331.5 um)
     - kept
     - 174
     - 1,235
   * - t3 (t's database, straps taken out before global routing)
     - as t
     - cleared
     - 103
     - 818
   * - u3 (u's database, straps taken out before global routing)
     - as u
     - cleared
     - 66
     - 50

Global-route region adjustments were tried first to keep the spans off
the strip's M4 and M6 (run t2): CUGR does not read them, and the overflow
stayed at 949 exactly. The plan now keeps the band free of M7 straps from
the node store's top edge to the die's top edge, and the fabric_in pins
come in on M5 over the band only.

Lane: repair margins after global routing
-----------------------------------------

The fourth pass's lane (``base_ac06d6f`` now) missed by three slew pins
and one hold endpoint. The slew pins hang on one net: an INVx1 at
(84.0, 21.6) um drives ``ret_data_q[236]`` 91 um north, 20.5 fF and 1.94
kOhm in the extracted SS parasitics, to 362 ps. The repair after global
routing had a 10% slew margin (288 ps) and did not see it. The hold miss
(-0.7 ps at FF) sits on a path that the same repair had left 8 ps clear.
That repair now takes margins of its own (``GRT_SLEW_MARGIN``,
``GRT_HOLD_SLACK_MARGIN``, ``GRT_SETUP_SLACK_MARGIN``, read by
``flow/scripts/pre_global_route.tcl``); the earlier stages keep theirs.
Each run below starts from the fourth pass's database after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew, hold, setup margins after global routing
     - Hold cells put in there
     - Whole run
   * - fourth pass
     - 10%, 8 ps, 10 ps
     - 125
     - SIGNOFF FAIL: 3 pins at 362 ps slew, hold -0.7 ps FF, setup +2.0 ps
   * - r
     - 20%, 14 ps, 10 ps
     - 2,257
     - SIGNOFF FAIL: slews and hold met, setup -29.6 ps SS on 12 of 22,095
       endpoints (``disp_pose[21]`` to ``disp_pose_q[21]``)
   * - r2
     - 20%, 10 ps, 20 ps
     - 5 (467 of 472 endpoints left, RSZ-0064)
     - stopped before detailed routing
   * - r4
     - 20%, 10 ps, 10 ps
     - 490
     - SIGNOFF FAIL, 26 passed: slews met, setup -3.9 ps SS on 2 endpoints
       (``ret_data[155]`` to ``ret_data_q[155]``), hold -0.03 ps FF on the
       fourth pass's endpoint (``u_transform/slice_data[25]`` to
       ``g_thread_bank[0].g_slice[2].u_slice.value[25]/D``)

Run r's setup misses are pose inputs. Their budget leaves about 290 ps at
SS from the pin to the register, and the hold margin of 14 ps gave each a
fifth HB1xp67 (about 50 ps at SS, 13 ps at FF)::

    0.9931 ^ disp_pose[21] (in)
    1.0408 ^ hold10383/Y (HB1xp67_ASAP7_75t_R)
    1.0979 ^ hold9130/Y (HB1xp67_ASAP7_75t_R)
    1.1497 ^ hold10384/Y (HB1xp67_ASAP7_75t_R)
    1.1786 ^ input127/Y (BUFx2_ASAP7_75t_L)
    1.2197 ^ hold10385/Y (HB1xp67_ASAP7_75t_R)
    1.2717 ^ hold9131/Y (HB1xp67_ASAP7_75t_R)
    1.2425   data required time
   -0.0296   slack (VIOLATED)

Run r2 kept 20 ps of setup as well, and the hold repair then left nearly
every endpoint alone, so it was stopped. The flow now keeps 20% of slew and
10 ps of hold there (run r4, the lane's database of this pass). The hold
endpoint reads about 10 ps worse extracted than the global-route estimate
in every run, and the pose and return inputs have no room for a further
delay cell at SS, so none of the three margins closed both.

Node store: the hold that the first ECO's routing moved
-------------------------------------------------------

The first ECO round split clock leaf 40 and hung the copy on the parent
net of ``clkbuf_2_3__f_core_clk_regs``. Routed again, that net brought
``clkbuf_leaf_35_core_clk_regs`` 15 ps later at FF (43.0 to 58.4 ps from
the parent's output, with the leaf's own net unchanged), and the queue 3
registers on that leaf missed hold on their shift inputs by up to 13.9 ps.
The ECO had timed its hold cells with placement estimates for the touched
nets, so it could not see this.

A second round (``make cde_node_store-eco2``) reads the first round's
database, extracts it with the flow's rules (setup +4.67 ps and hold -13.86
ps, the same as sign-off's), and repairs hold with 6 ps of margin: 33 hold
cells, estimated +6.2 ps. Two routing attempts failed first. Routing the
new nets into the first round's database, which its own routing had left
with 863 markers, went to over a million markers in the first pass and was
stopped. Keeping the clock wires while the signal nets were routed again
broke clock nets (DRT-0206). Routed afresh from the guides, all nets, it
ended with no violation.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold
     - Clocks, electrical, routing
   * - base
     - -5.7 ps
     - -2.9 ps FF
     - clock slew 95.7 ps TT, 12 data slews
   * - eco (first round)
     - +4.7 ps
     - -13.9 ps FF, 12 shift endpoints
     - pass
   * - eco2 (second round)
     - +7.0 ps
     - +1.4 ps FF (the same shift path), +16.5 ps TT
     - pass

Figures from ``signoff run signoff/cde_node_store.toml --only
parasitics,slack,clocks,electrical,routing`` on each database. The hold
left at FF is less than the 4 to 6 ps by which flat timing can read a
block's hold worse; flat timing was not run in this pass.

Top: timing after the tree
--------------------------

Run v is run u3 built from the committed plan (the straps taken out by the
grid script before placement): the same database at global routing,
overflow 50, bottleneck on M4 in the center channel at x = 58 um. Timing
after the tree, with placement parasitics, moved the other way:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree (SS)
     - Failing endpoints
     - Overflow
   * - q (fourth pass)
     - \-
     - -98.6 ps (``u_lane_2/rst_n``)
     - 4
     - 523
   * - t
     - fabric_in pins on M5 over lane 1
     - -124.6 ps (``u_lane_2/rst_n``)
     - 5
     - 949
   * - v
     - pins over the band, band cleared of M7 straps
     - -227.4 ps (``u_tree_load.state_q[0]``)
     - 181
     - 50
   * - w
     - v, the center channel's soft blockage reaching the spine
     - -290.7 ps
     - 384
     - 148
   * - x
     - v, timing-driven placement weights 5 and 20% of the nets
     - -301.6 ps
     - 375
     - 61
   * - y
     - v, the 32 busy flags held in a grid in the top logic
     - -182.0 ps (``u_lane_2/rst_n``)
     - 24
     - 107,805

In v the dispatcher's 32 busy flags and part of their reduction gates went
to the open gap of the center channel west of the spine, beside the lanes'
report pins (28 flags, with their OR and AND gates, in a 38 x 27 um box
that held none of them in run t). The paths from the flags to the tree
load and to the job queue's slot gates then cross the south channel three
times, with four repeated wires of 24 to 38 fF (94, 155, 162 and 169 ps at
SS) on the worst one. Closing the gap (w) and weighting the critical nets
harder (x) made it worse. Holding the flags in the top logic (y) brought
setup back to the lanes' reset pins, but the repair after the tree then
put in 2,492 buffers (against 474 in x) and global routing overflowed
everywhere, over the partitions too; it was not traced and was taken out
again. The committed plan is run v's. The top was not detailed-routed in
this pass: the overflow is not zero and setup misses by 227 ps.

Lane ECO on run r4
------------------

The scripted ECO (``make cde_lane-eco``) on run r4's database, timed with
its sign-off parasitics, put in 15 hold cells and resized for setup (26
cells new, resized or moved; estimated setup +6.2 ps, hold +6.6 ps).
Detailed routing stopped on a pin without an access point
(``u_pretest/size_sum_2[10]$_DFF_P_/SE``, DRT-1231) with no moved cell
beside it; the retry, with 2,922 nets unrouted around it, went 5,297 and
927 violations in its first two passes. It was stopped there, about 70
minutes in, to leave time for the records, so whether it converges is not
known. Run r4's own database stays the lane's.

What was not run
----------------

No top run of this plan reached detailed routing, so there is no whole top
run, flat timing, IR drop, keep-out, sensor or budget figure for it. The
hand-off views of the node store were written from eco2 (one corner a
session); ``make handoff`` was not run. No fresh review of the plan change
(pins on M5 over the band, the band cleared to the die's edge) was made; the
IR effect of the cleared straps over lanes 1 and 3 is not measured.
