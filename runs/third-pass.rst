Third pass: whole runs of the lane and the top, flat timing, the top's channels
==============================================================================

Figures come from the runs named in each section, on the databases in
``build/``. Sign-off figures are signoff's own; global-route figures are the
flow's, with global-routing parasitics at SS and FF read together.

Lane
----

The lane's whole run read the renamed netlist and passed every check but
three: the size and hold items already listed, and mutants at 25 of 30. The
other rows that stood for the unreadable netlist were removed.

.. list-table::
   :header-rows: 1

   * - Lane, whole run
     - Before the rename (38e3cb9)
     - After it (this pass)
   * - netlist checks (gatesim, equiv, rtl, structure, crossings, power, ir, parasitics)
     - could not read the netlist
     - pass
   * - setup, SS
     - +9.8 ps
     - +9.8 ps
   * - hold
     - -26.8 ps (SS, ``scan_in[0]``)
     - -4.3 ps (FF, three shift paths into pose registers)
   * - mutants
     - 25 of 30
     - 25 of 30, then 28 of 30 with the new bench scenes

Two scenes were added to the testbench. ``reach`` holds pairs one unit on
either side of the pre-test's edge, with rotations too small for the
multiplier columns to separate anything, so that the pre-test alone decides;
it catches ``link_reach[22]`` and ``env_rotation_sel[57]`` stuck at 1.
``kills`` kills thread 3 while its pair is in the columns, while thread 2 ends
a live pose, with thread 2's exit moved by one cycle a round; it catches
thread 3's status write landing on thread 2. The deep run now compares
``STACK_OVERFLOWS`` exactly, and ``STATUS`` is read exactly during a held
round. Each new check was seen to fail on a hand-edited copy of the RTL. The
two survivors and the control survivors change only state that no port
shows (the list is in the mutants report).

The scripted ECO for the hold miss put in 44 hold cells and met hold by
6.0 ps in its own timing, but its detailed routing went from 810 to 509 and
then 13,944 violations in its third pass, at 27 GB, and was stopped after
75 minutes. The lane stays on its base database, and the miss stays in
``signoff/pending``.

Top: first whole run
--------------------

The top's first whole run (``third-pass-top-signoff.txt``) read the database
routed in the second pass. Verdict FAIL: 18 checks passed, and structure,
macros, grid, routing, ir, drc, lvs, slack, clocks, electrical and levels
failed. Flat timing on the same database (``third-pass-flat-timing.txt``)
gave setup -3,586.5 ps and hold -624.1 ps at SS.

The worst setup path explains most of the rest::

    _09349_/Y (INVx4_ASAP7_75t_R)   cap 244.2 fF   slew 119.8 ps
    u_lane_3/hold14966/A            slew 9,287.7 ps   wire 3,102.4 ps

The pose bit leaves the dispatcher in the south west for lanes 0, 1 and 3
through one inverter, on a wire of about 1,200 um routed on M2 to M4. After
the tree the flow had read 1,729.5 ps of slew at the lane pin and let it
stand, because the partitions' timing views carry no pin limits and the SDC
set none. The center channel repeaters of these wires had been taken out by
buffer removal in the repair after the tree, and the repair after global
routing is off at the top. The node returns to lane 0 had the same fault (a
BUFx2 in the node store driving 142.3 fF), and their repeaters, placed over
lane 2, were legalized 40 um aside into the spine.

Three further faults were found in the run:

* A clock gate moved by the balancing script to a tree net 160 um away (in
  the spine) got a clock wire through the south channel with 1,322 ps of
  slew at its delay chain; the registers behind it are the ones over the port
  skew limit.
* The sensor's supply straps on M8 were drawn from each pin eastward to its
  M9 strap. Since the sensor moved, the VDDA strap lies west of the pin, so
  the strap missed the pin's vias: VDDA is cut off and VSS drops 9.5% there.
* The top was floorplanned before the rebuilt lane's views were written, so
  its lane LEF differs from the final one in its obstructions.

Top: changes, judged at global routing
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup (ps)
   * - second pass
     -
     - 36,302
     - -131 after the tree (placement parasitics)
   * - a
     - slew limit 320 ps in the SDC, repair after the tree, buffer removal off, clock taps within 50 um
     - 99,100
     - not read
   * - b
     - fabric_out chains rebuilt from their moved port buffers; node wires to lanes 0 and 1 anchored at both channels
     - 16,523
     - -1,602
   * - c
     - columns at the die's west and east edges (6.05 um each), so the center channel grows to 43.2 um
     - 12,230
     - -1,255
   * - d
     - every wire between rows anchored, before repair
     - 19,729
     - -2,207
   * - e
     - as d, clock nets and fanouts over 16 left out
     - 21,387
     - -2,695

Run a moved 2,500 repeaters into the channels. Run b put the port buffers'
chains back on straight lines and gave each node wire to a far lane a buffer
in the south channel and one in the center channel, with the M7 span between
them kept from repair. Run c left the lanes and the node store where they
stand relative to each other, so their pins still meet. The center channel
was the bottleneck there: every wire from west to east passes the sensor's
keep-out, which left about 3 um above and below it at 25.9 um.

Runs d and e anchored every wire that crosses a partition. They made more
overflow, not less, and their clock arrivals reached 2.3 ns at the exit
combine, so the anchors were taken out again: their script is not kept. The
flow now stands at run c.

The setup misses left at run c are the pose wires to lanes 1 and 3 (a 126 um
hop in the center channel that global routing sent 386 um round on M3), the
pass-through inputs to stage 1 (-1,205 ps, a port driving 117.8 fF) and one
dispatcher path with a repeater in the new west column. A clock balance
flaw was found and mended on the way: with the 50 um reach applied to the
partitions too, three lanes stayed deep on the tree and the root took 15
delay stages; partitions are now exempt, since each hangs from a buffer of
its own.

Top: run c routed
-----------------

Run c was taken to GDS with the flow of this commit. Detailed routing,
stopped after its fourth pass as before, went 8,521, 1,245, 896 and 272
violations (second pass: 13,500, 2,115, 1,400 and 306). The picture
``cde_top-routed.png`` is the flow's own routing image of this database,
scaled down with ImageMagick's ``convert``. Every check but bench, coverage,
mutants and drc was run on it first, then its whole run, and flat timing
(``third-pass-flat-timing-rebuilt.txt``):

.. list-table::
   :header-rows: 1

   * - Top
     - First database
     - Run c
   * - structure, macros, grid, equiv, gatesim
     - structure, macros and grid fail
     - pass
   * - setup, SS (signoff)
     - -2.444 ns, 558 endpoints
     - -1.618 ns, 268 endpoints
   * - output setup, SS
     - -1.276 ns
     - -0.325 ns
   * - hold, SS and FF
     - -624 and -576 ps
     - -40 and -126 ps
   * - port skew, SS
     - 536 ps
     - 76 ps
   * - pins over the slew limit, SS
     - 345 (worst 3.10 ns)
     - 445 (worst 5.15 ns)
   * - pins over capacitance, SS
     - 63
     - 2
   * - routing violations
     - 306
     - 272
   * - LVS shorts
     - 12
     - 2
   * - IR drop VDD / VSS / VDDA
     - 1.80% / 9.53% / cut off
     - 1.44% / 10.24% / 9.29%
   * - flat timing setup, hold at SS
     - -3,586.5 / -624.1 ps
     - -1,618.4 / -40.3 ps

The node returns to lanes 0 and 1, which missed by 944.9 ps, now meet with
103.9 ps to spare. The worst setup paths left are the pass-through inputs
(a north pin driving 117.8 fF to its first buffer) and the pose wires to
lanes 1 and 3, which global routing still sends round in the center
channel. The worst slews are on ``scan_mode`` into lanes 0 and 1, a wide net
that the wiring plan leaves to repair. The sensor's VSS and VDDA now reach
their grids but drop 10.2% and 9.3% over their single M8 straps.

Its whole run followed (``third-pass-top-rebuilt.txt``): SIGNOFF OPEN, 21
checks passed, every failure on the pending list. The deck found 45 markers
in five rules (38 M6 bends, 4 M4 bends, one V4, V5 and V6 spacing each), at
the violations that detailed routing left. The VDD drop with the lane is
1.69%, under the 2% target.

Not run
-------

The lane ECO is unfinished. Detailed routing of the top has not been run
past its fourth pass.
