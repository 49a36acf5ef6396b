Fourth pass: the top within its die-area goal, the wiring plan judged at global routing
======================================================================================

Figures come from the runs named in each section. The build folder was
empty at the start of this pass, so every level was rebuilt from the
committed files first. Global-route figures are CUGR's total wire overflow;
the per-region figures come from a probe that counts each net's global-route
guides in each gcell (0.54 um square) against the layer's nominal tracks in
it, with supply straps and obstructions not subtracted, so "over" means more
guides than nominal tracks, not an overflow that the router reports.

Rebuild from the checkout
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - This pass
     - Before
   * - lane
     - cells after synthesis
     - 75,212
     - 75,209
   * - lane
     - hold buffers after the tree (shift chains ordered by clock-gate group)
     - 2,495
     - 7,669 (third pass, chains by placement only)
   * - node store
     - cells after synthesis
     - 20,645
     - 20,637
   * - node store
     - base database, signoff slack and clocks (before the ECO)
     - setup -5.7 ps SS, hold -2.9 ps FF
     -

Top runs
--------

Every top run here reads early partition views: the lane's and the node
store's from their databases after the clock tree (one corner a session).
The lane's views from its placed database were tried first and stopped the
top's clock tree step (RSZ-0090): without the lane's own tree, its clock pin
carried the capacitance of every register in it (2,981 fF). Each run went to
global routing with two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Hold buffers
   * - c
     - the state the previous session left: fabric_in pins over all of
       lane 1, soft blockages over the plain channels and the north strip,
       output inverters moved back beside their flops
     - 24,243
     - 3,516
   * - d
     - c, with the lane 0 and 1 control spans over the top logic only
       (x = 11.9 to 63.2 um), so that none runs east in the south channel
     - 22,947
     - 3,640
   * - e
     - d, with the repeaters between a moved inverter and its flop
       dropped, and the AXI registers timed as core_clk sinks in the flow
     - 13,396
     - 3,358
   * - f
     - e, with the pass band widened to lane 3's node field and the east
       edge of the core (see Pass band)
     - 10,268
     - 3,311
   * - g
     - f, with a soft blockage over the center channel west of the spine
       junction (x = 2.2 to 142.0 um)
     - 5,019
     - 3,765
   * - h
     - g, with the stage flop columns kept clear of M7 strap pairs (32
       columns of 18) and the port buffers staggered over ten rows
     - 13,179
     - 3,141
   * - i
     - h, with a placement density of 0.40 (0.60 elsewhere)
     - 29,062
     - 4,222
   * - j
     - h, with each stage 1 inverter beside its flop in the flop's row, and
       the M7 straps cleared over lane 3 in the pass band
     - 12,173
     - 3,061
   * - k
     - j, with the M7 straps kept
     - 13,082
     - 3,061
   * - l
     - g's grid (41 columns of 14) with the inverter beside its flop, no
       stagger, and the M7 straps cleared over the band from the node
       store's top edge to lane 1's bottom edge
     - 4,936
     - not read
   * - n
     - l, with the stage flops in every other row
     - 1,051
     - 3,194
   * - o
     - n, with a placement density of 0.45 (from 0.60)
     - 923
     - 3,473
   * - p
     - n, with a placement density of 0.50; its hold repair stopped with
       1,767 endpoints found and 708 cells put in, so its figures do not
       compare
     - 1,981
     - 708
   * - q
     - n, with a placement density of 0.40
     - 523
     - 1,857

Run d's guides showed the cause of most of its south channel overflow.
Global placement had pulled each pose bit's output inverter toward the
lanes, and repair buffered the wire from the flop to it there; moving the
inverter back beside its flop left those repeaters in place, so every pose
bit ran from the top logic to the spine and back in the south channel::

    u_dispatch.disp_pose[114] (53.9, 62.9)
      place12666 (58.2, 65.7) > wire16506 (91.3, 150.3) > wire16505 (164.4, 209.1)
      > wire19766 (109.2, 158.4) > _09291_ INVx3 (54.7, 63.3) > control_south_133

Run e connects the inverter straight to its flop's net, and the repeaters,
left with nothing to drive, are removed. Probe, south channel, gcells over
their nominal M4 tracks: 1,727 in run d, 114 in run e.

AXI hold in a session of two corners
------------------------------------

The flow's repair after the tree reads both corners in one session. On run
d's database after the tree, the worst hold path into the AXI registers
reads -128.0 ps at the fast corner with both corners loaded, and the worst
AXI hold path +8.1 ps with the fast corner alone. The difference is the
generated clock's latency up to its gate: with two corners loaded, the
capture edge at ``u_axi_clock_gate.u_icg/GCLK`` comes at 591.7 ps, built of
slow-corner delays, against 362.8 ps with the fast corner alone, while the
launching core_clk register keeps its fast delays (368.1 ps). The flow was
therefore padding core-to-AXI paths with hold cells for a miss that
sign-off, which runs one corner at a time, does not see.

The flow's constraints (mode ``flow`` only) now time the AXI registers as
sinks of core_clk through the gate, which gives the same hold check (every
AXI edge is a core edge) and the same setup between the domains; the AXI
port budgets are shifted by the period's difference, and paths inside the
AXI domain are held to one core period instead of two. The ``func`` and
``shift`` modes that sign-off reads keep the generated clock. Run e, the
first with this, inserted 3,358 hold buffers against run d's 3,640.

Pass band
---------

Run e's guides showed 160 of the 552 stage 1 to stage 2 spans without any
M7: global routing sent them round through the center channel (past the
sensor's keep-out), the spine and the south channel, and some through the
north strip. The band over lane 3 was 50.9 um wide (x = 272.4 to 323.3 um),
about 795 M7 tracks less the supply straps, and CUGR's capacity after its
layer adjustment came under 552 there. The band now runs from lane 3's node
field to the east edge of the core (x = 260.2 to 331.5 um, 71.3 um);
fabric_out pins stay over the east logic (x from 272.4 um), whose rows
hold their port buffers.

Run f still had 126 spans without M7 on global routing. Their flops stood in
the grid's columns under an M7 strap pair (0.544 um straps, 8.64 um pitch):
a column of 14 flops there has no track straight down, and the spans of
bits 100, 101 and 104 ran 60 um east to the east column and down on M3 and
M5. Run h left empty the columns that meet a strap pair, four columns
between each pair, 18 flops a column instead of 14. It made matters worse:
80 spans still went without M7, now from the denser columns, and each of
them ran 300 um or more through the north strip, the west column and the
south channel (``fabric_middle[102]``: from stage 1 at x = 272.9 um east to
the east column, north to the north strip, west along it to x = 10.3 um,
down the west column and east along the south channel to stage 2). Those
detours, not the channels' own traffic, made most of the overflow of runs h
to k. Clearing the M7 straps over lane 3 alone (run j against k) gained 7%:
the stage blocks themselves, in the channels, still stood under the straps.
The grid is back at 41 columns of 14, and the straps are cleared over the
band from the node store's top edge to lane 1's bottom edge, so over both
stage blocks too (run l).

Center channel
--------------

In runs e and f, global placement spread the dispatcher (181 registers) and
the exit combine (84) into the center channel west of the spine, where the
lane control fan-out and the node crossings to lane 0 already cross, and its
M4 ran over (821 gcells over their nominal tracks in run e). Run g keeps
placement out of that part of the channel with a soft blockage; the
junction with the spine and the channel east of it stay open. Overflow fell
from 10,268 to 5,019, and the probe's counts moved to the top logic, where
the same cells now pack into its north part (M3: 1,279 gcells over, M4:
576), and to the north strip (M4: 569, M6: 292).

North strip
-----------

The fabric_in port buffers were set at their pins' x in one row and left to
the legalizer, which spread the 552 of them along the strip; their pin and
span wires then ran along it on M4 and M6 (107 nets crossing x = 290 um in
run g, against about 78 M4 and 59 M6 tracks). Run h stood each buffer under
its pin in the next of the strip's ten rows, in x order. The probe then read
the buffers 0.72 um from their pins on average against 0.65 um in run g:
the legalizer had already kept them near their pins, and the strip's
overflow came from the detoured spans above. The stagger was taken out
again.

Stage blocks
------------

With the straps gone from the band, run l still had 103 spans without M7,
and the M7 over lane 3 was far from full (at most 7 guides a gcell, most 2
to 5, at y = 250 um). ``fabric_middle[119]`` shows the way they went: from
its inverter in the stage 1 block east on M4 to the core's edge, down on M5
and back west on M4 to stage 2, never climbing to M7. Each stage block held
its 552 flops in adjacent rows, about 4 um tall, with the inverters and
1,104 via stacks between M1 and M7 (the spans leaving and the fabric_in
spans arriving): the router found no way up through M2 to M6 inside the
block. In run n the flops stand in every other row, and the overflow fell
from 4,936 to 1,051. 69 spans are still without M7.

What is left in run n, by the probe: the top logic's north part (M3 1,059
gcells over their nominal tracks, M4 383), where global placement packs
10,749 cells into 61 x 49 um at 48% while the rest of the region is at 3%;
the north strip (M4 158, M6 127); the east logic (M3 86). Runs o and p tried
placement densities of 0.45 and 0.50 (from 0.60), to spread that cluster.
At 0.45 (run o) the cluster came to 45% and the top logic's M3 gcells over
their nominal tracks fell from 1,059 to 595, and the overflow to 923. Run
i's 0.40 had been tried on run h's flawed stage blocks and did not tell, so
0.40 was run again on run n's (run q): the cluster came to 42%, the overflow
to 523, and the hold repair after the tree met its margin with 1,857 cells
against 3,473 in run o. Setup after the tree, with placement parasitics, is
+0.6 ps in run n, -81.3 ps in run o and -98.6 ps in run q, each at the reset
pin of lane 2, which repair had not yet buffered. The flow now uses 0.40 at
the top.

What is left in run q, by the probe: the top logic (M3 565 gcells over
their nominal tracks, M4 128), the east logic (M3 92) and the north strip
(M4 80, M6 84), and 78 stage spans still without M7. Detailed routing
waits for zero overflow.

The top logic cluster holds the job queue, the dispatcher and most of the
top's 3,194 hold buffers: 735 of them sit on the job queue's data inputs
and 628 on its shift inputs. Those paths have port budgets against the
registers' mean clock arrival, and the job queue is clocked later than the
mean. Balancing its leaves to the mean is left for the next pass.

Pictures
--------

``cde_top-placed.png`` is run o's database after global routing, drawn by
``scripts/placement_png.sh`` (OpenROAD's viewer off screen, reduced with
ImageMagick). ``cde_lane-placed.png`` and ``cde_node_store-placed.png`` are
the flow's own final placement images of this pass's rebuilt base databases,
reduced the same way; the earlier pictures, drawn with KLayout from the DEF,
showed the pin names as black blocks.

Lane ECO
--------

The lane's whole run (lane files of ac06d6f) gave SIGNOFF FAIL with 26
checks passed: three pins at 362 ps of slew against 320 at SS
(``u_link_store/_3652_/A2``, ``_3650_/A2``) and hold -0.7 ps at FF on one
functional endpoint (``u_transform/slice_data[25]`` to
``g_thread_bank[0].g_slice[2].u_slice.value[25]/D``); setup +2.0 ps at SS.
The scripted ECO put in 2 slew buffers and 18 hold cells (25 cells new,
resized or moved). Its detailed routing stopped on a pin without an access
point (DRT-1231, ``g_thread_bank[7].g_slice[5].u_slice.value[18]/SE``); the
retry, with the 2,837 nets of every cell within 2 um of a moved one
unrouted, went 7,407, 1,330, 1,221, 586 and then 577 violations in each of
its remaining 60 passes (451 metal spacing, 75 shorts), at 28 GB. It was
not used. This is the third lane ECO that detailed routing did not close
(the third pass's diverged at 13,944); the chain ordering of this pass had
already taken the shift hold miss from -4.3 to -0.7 ps at its cause. The
miss stays in ``signoff/pending`` with its figures.

Bench and mutants
-----------------

Two bench scenes were added (88fba05): one-node trees, where a contact is
a thread's first and only decision and lands on slot 0 of every lane, and a
SEC-DED flip at position 96 of a bank-3 node. The top's bench passes 16 of
16 with them. The top's mutants check with that bench (``--only mutants``):
28 of 30 caught in all modules and 18 of 20 in control logic, as before.
Survivors, each still wanting a test that shows it at a port:
``u_counters.low_q[126]`` stuck at 0; bit 15 of the transform's saturated
element (``cde_lane_transform.sv`` line 152) stuck at 1; a node store
bank's ``last_lane[1]`` inverted; lane 2's status match for
``slice_write`` stuck at 1.

Node store ECO
--------------

The rebuilt node store's base database had setup -5.7 ps at SS, hold -2.9
ps at FF (``scan_in[0]``), clock slew 95.7 ps at TT on four pins and 12 data
pins over the slew limit (signoff, ``--only parasitics,slack,clocks,electrical``).
The scripted ECO split clock leaf 40 (17.2 ps in its estimate), resized
leaf 48, and repaired the data slews and hold (38 cells new, resized or
moved). Its detailed routing stopped three times on a scan enable pin
without an access point (DRT-1231: ``u_load_path/link_word[99]``, then
``g_bank[3].u_bank.read_gen``), where no moved cell stood within 2 um. The
ECO now reads those pins from the run's log and unroutes the nets around
them too; the third round routed through, and detailed routing ended its 64
passes at 863 of its own markers (M2 end-of-line keep-out and spacing),
while signoff's routing check, run afresh, found none. On the ECO database
(``--only parasitics,slack,clocks,electrical,routing``): clocks and
electrical pass, setup +4.7 ps at SS, and hold -13.9 ps at FF on 12 shift
endpoints (``u_crossbar/g_lane[1].data_q[125]`` to
``g_queue[3].u_queue.entry[46]/SI``) and -2.5 ps at TT on one. Why these
shift paths got worse was not traced: their paths were not compared with
the base database's. The
node store is not signed off in this pass; its SIGNOFF PASS of 38e3cb9 was
not reproduced by the rebuilt database.
