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
M5. The grid now leaves empty the columns that meet a strap pair, four
columns standing between each pair, 18 flops a column.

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
run g, against about 78 M4 and 59 M6 tracks). Each buffer now stands under
its pin in the next of the strip's ten rows, in x order, so that neighbours
in a row stand about 2 um apart; the fabric_out buffers in the east logic's
bottom rows likewise.
