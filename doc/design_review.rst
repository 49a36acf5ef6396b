Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below has a failing case, and the plan was changed as shown. Findings R1 to
R12 come from the first review. S1 to S5 come from a second reading of the
fixed plan and were reviewed the same way. F1 to F6 come from a review of
the fourth-pass floorplan (the top within its die-area goal), which worked
pin counts against edges and tracks and wire lengths against the period
before its first run.

Runs named ``+test=...`` are runs of the top-level testbench. A run marked
planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two children a node, every overlapping pair costs a full test of
       117 products and spawns two tests. About half the tests run in full,
       and four lanes at 12 columns reach about 0.59 tests a cycle against
       the goal of 0.8.
     - high
     - Up to eight children a node, stored contiguously. The model runs the
       bench scene through the column schedule before the RTL, and the
       specification states the figure. If it falls short, the axis order or
       pre-test is changed in the model.
     - * ``model/throughput.py``
       * ``+test=workload`` against the locked goal
   * - R2
     - With registered partition ports, a lane that loses bank arbitration
       sends three more requests before it sees ready fall. The single request
       register drops one, the thread waits forever and ``job_ready`` locks.
       About 5% of cycles see a conflict.
     - high
     - A 4-entry request queue per lane in the node store, bypassed when
       empty. Four credits per lane, returned through a registered port. Each
       queue is served in order.
     - * ``+test=conflicts``
       * ``cde_top`` assertions at the partition pins: a fetch without a bank
         conflict takes exactly 6 cycles (``fetch_in_six_cycles``,
         ``fetch_in_seven_cycles``), one with a conflict at most 7 after its
         grant, which comes in its round-robin turn
       * node store assertions on queue overflow and grants, lane assertions
         on the credit count
   * - R3
     - A load allowed only with no pose in flight never starts under
       sustained jobs. A gap in ``tree_valid`` lets a pose run on a mix of old
       and new nodes. A job before the first load, or after a core reset in a
       load, reads random SRAM contents, which pass SEC-DED as clean or
       correctable 46% of the time.
     - high
     - The load is an exclusive period owned by the dispatcher and ended by a
       last-beat flag. A tree-valid bit, cleared by core reset, and a pose
       accepted without it is answered with collision and ``no_tree``.
     - * ``+test=tree_load``
       * ``+test=core_reset``
   * - R4
     - Rounding every rotation entry toward overlap cannot work, because an
       entry appears on both sides of the cross-axis tests. For A0xB0 with
       T2 = 8 and a2 = 1, rounding it up moves the test 7 LSB toward
       separation, and a touching pair can be reported separate.
     - high
     - Rotation entries rounded to nearest, and a worst-case margin derived
       from the word widths added to every right-hand side.
     - * ``model/exact_check.py`` on random, touching and near-touching pairs
       * ``+test=free``
   * - R5
     - A thread killed while its fetch waits on a bank is reused by a link
       of the next pose. The stale return arrives for the same thread and is
       taken as the new pose's root, so the pose can report no collision
       without testing the environment.
     - medium
     - Returns carry the thread number and a generation bit, and a return
       whose generation no longer matches is dropped.
     - ``+test=early_exit`` with fetches held by bank conflicts and the next
       pose dispatched at once
   * - R6
     - The link box's world transform (36 products) had no slot in the column
       schedule. After a link descent it would stretch a test to 13 slots with
       its first exit at slot 7, against 10 and 4.
     - medium
     - A transform unit of about six multipliers per lane, outside the
       columns, counted in the lane's cells.
     - * SAT slot counts in ``model/throughput.py``
       * ``+test=workload`` and ``+test=deep``
   * - R7
     - ``core_clk`` and ``axi_clk`` on separate ports get separate trees with
       no common path. There is no CRPR, about 56 ps of hold to fix per
       AXI-to-core bit at FF, and an SoC phase error that sign-off never sees.
     - medium
     - One clock port. ``axi_clk`` is generated from ``core_clk`` by the clock
       gate ``u_axi_clock_gate`` at the root of the core tree, enabled by
       ``axi_clk_en``.
     - * sign-off timing in ``func`` and ``shift``
       * hold buffers on AXI-to-core paths in the run record
   * - R8
     - Only VDD was cut over the sensor. VSS straps on M8 and M9 at a pitch
       under 28 um, and the top's rails and M5 and M6 straps in the center
       channel, cross the keep-out, which forbids every digital power shape.
     - medium
     - Every net except the sensor's own pin routes is cut out of the sensor
       and its 2 um margin on every layer. The sensor's VSS pin gets its own
       route, and the top's IR run includes the hole.
     - * keep-out check on the routed top (planned)
       * top IR run (planned)
   * - R9
     - Partition budgets of 300 + 400 + 300 ps used the whole 1 ns period,
       with nothing left for uncertainty, OCV or the skew between the
       partitions' trees.
     - low
     - 650 ps outside delay on every partition port (320 ps inside) and at
       most 300 ps of top wire.
     - flat timing script across both levels
   * - R10
     - A register behind a closed clock gate never sees the synchronous reset,
       because the gate's enable is itself reset to 0, so it keeps a random
       start value. The plan gave no minimum reset length.
     - medium
     - ``cde_clock_gate`` is held open while its domain is in reset. The
       specification derives the minimum lengths, and ports stop accepting
       within 3 cycles.
     - * gate-level runs from random and all-ones starts
       * ``+test=reset_min``
       * four-state Icarus run
   * - R11
     - A one-cycle kill broadcast does not stop links of the pose that are
       dispatched after it (all 32 threads busy, later beats still queued).
       Retiring the pose early gives a second result word, or a wrong result
       for a reused tag.
     - medium
     - A killed bit per pose-table entry. Later beats of a killed pose are
       consumed without dispatch, an entry is freed only after its last beat
       and every report, and the kill is a vector over the entries.
     - ``+test=early_exit`` with later links still waiting for threads
   * - R12
     - An environment tree deeper than the 32-entry stack overflows into the
       next thread's entries or drops a subtree, which can miss contact.
     - medium
     - The interface states the largest tree depths. A push onto a full stack
       ends the thread with collision and ``stack_overflow``, and is counted.
     - ``+test=deep`` with a degenerate tree
   * - S1
     - A tree load that arrives in the middle of a pose hangs the engine. The
       dispatcher stops taking job beats and waits for the pose to end, but
       the pose cannot end without its remaining beats.
     - high
     - The dispatcher keeps accepting beats until every accepted pose has its
       last beat, and only then holds ``job_ready`` low. The beats of a pose
       are contiguous.
     - ``+test=tree_load`` with loads started inside poses
   * - S2
     - One generation bit is not enough once a slot can be killed and reused
       twice while a fetch is still held. After two kills and reuses the
       stale return's generation matches again and it reaches the new thread.
     - medium
     - A killed thread's slot stays busy, and unreported, until its fetch or
       test has drained. The generation bit remains as a second check.
     - * ``+test=early_exit``
       * ``+test=conflicts``
   * - S3
     - A core reset during a tree load, followed by the rest of that load,
       writes the second half of a tree and sets the tree-valid bit on its
       last beat, so a mixed tree is marked valid.
     - high
     - A first-beat flag on the tree stream. After a core reset, beats are
       discarded until one carries the flag. Job beats are treated the same
       way.
     - ``+test=core_reset`` with resets in the middle of loads and poses
   * - S4
     - The phase of ``axi_clk_en`` against the SoC's AXI clock was undefined.
       Enabled in the wrong core cycle, ``axi_clk`` rises 1 ns away from the
       SoC's AXI edges, and the AXI ports are sampled in the wrong cycle.
     - medium
     - The interface draws the phase. ``axi_clk_en`` goes unregistered into
       the gate's latch. The testbench drives AXI from an SoC clock of its own.
     - * ``+test=axi``
       * sign-off timing of ``axi_clk_en``
   * - S5
     - Holding every clock gate open in reset also holds ``u_axi_clock_gate``
       open, which clocks the AXI domain at 1 GHz during reset and releases it
       on an edge that the SoC's AXI clock does not have.
     - medium
     - ``u_axi_clock_gate`` is exempt from the hold-open rule.
       ``axi_clk_en`` must keep running during an AXI reset.
     - * ``+test=axi_reset``
       * ``+test=reset_min``
   * - A1
     - With the lane's first pipeline and the first pre-test
       (``|D[k]| > SA + SB + M``), the model's cycle-level estimate gave 0.58
       tests a cycle at 12 columns, short of 0.8, because the pipeline's
       depth and not the columns set the rate.
     - high
     - The pre-test bounds each box's world extent with its rotation entries
       rounded up to quarters. Pre-test exits rose from 31% to 80%.
     - * ``model/throughput.py``
       * ``model/exact_check.py`` (the new pre-test)
       * ``+test=workload`` (846 at 9 columns, 1,128 scaled to 12)
   * - A2
     - The first lane synthesized to 61,563 cells against the estimate of
       22,000, and with retiming its logic came over the size bar of 1.5
       times the locked 44,000.
     - medium
     - Radix-4 Booth columns, ``MULT_COLUMNS`` = 9 (the nearest of 9 to 16),
       two pairs in flight. The lane still needs about three times the
       estimate, for the 117 products a pair, the transform unit and eight
       threads' boxes. Open.
     - * flow synthesis cell count (``runs/lane-size.rst``)
   * - A3
     - With six scan chains a lane, the lane's 10,751 flip-flops gave 1,792
       a chain, over the limit of about 1,500.
     - low
     - Eight chains a lane, 40 at the top.
     - * ``scripts/check_floorplan.py`` (scan chains)
   * - F1
     - Fourth-pass floorplan (10.8 um south channel, 11.66 um spine): the
       lane control wires from the top logic to all four lanes' west-edge
       pins need about 363 nets east along the south channel at x = 60 to
       115 um, against about 270 to 330 free tracks on M4 and M6 there.
     - blocker
     - Each wire that reaches lane 0 or 1 leaves the top logic northward:
       a BUFx12f in the south channel above the top logic, M7 over lane 2's
       outer part, a BUFx12f in the center channel, and the fan-out along
       the center channel and the spine (lanes 2 and 3 take a shared wire
       from there too). Repeaters that repair had placed toward an output
       inverter's first place are dropped when the inverter goes back
       beside its flop.
     - * top runs c to e at global routing (``runs/fourth-pass.rst``):
         south channel M4 gcells over capacity 1,727 to 114
   * - F2
     - Pass-through pins on M7 next to a 0.544 um supply strap break the
       wide-metal spacing rule unless a track is taken only where it
       clears the strap by its spacing.
     - medium
     - Pins take only tracks that clear every strap by at least 0.072 um.
     - * planned: routing and drc checks of the top's whole run
   * - F3
     - The north strip (3.78 um) keeps six rows with the flow's 2 um row
       halo under the lanes, too few for 552 fabric_in port buffers and
       their taps.
     - medium
     - Rows start 1.08 um from a partition (``MACRO_ROWS_HALO_Y``).
     - * top runs c to g: 552 buffers placed in the north strip, placement
         check clean
   * - F4
     - About 98 lane node pins and 48 node store pins lie under a 4.32 um
       M5 strap column, where a pin can be reached only from outside the
       partition's edge.
     - medium
     - The top's M5 straps stop 2 um short of each partition pin they
       would cover; the partitions' own straps are left as they are. Open
       until the top's detailed routing is read.
     - * planned: detailed routing of the top
   * - F5
     - ``fabric_clk`` reaches pass stages 1 and 2, 190 um apart, on
       branches that can differ by 70 to 90 ps, which the stage 1 to stage
       2 hold paths must absorb.
     - medium
     - Open: the tree is balanced by the flow; the skew is to be read by
       the project's clock arrivals report on the routed top.
     - * planned: ``scripts/clock_arrivals.sh`` on the routed top
   * - F6
     - The stage 1 to stage 2 spans and the north-strip spans are one
       lane's height of M7 with no row under them; repair may put a
       repeater there that legalization moves far aside.
     - medium
     - Each span is driven by a cell beside its flop sized for it (INVx4
       at stage 1, BUFx4f in the north strip) and kept from repair.
     - * top runs c to g: 552 spans joined straight, each kept from repair

The first review also found these consistent: the outlines and utilization
arithmetic, the macro footprints and pin counts against their LEF views, the
pins against the edge tracks, the node fetch (6 of 7 cycles), early exit (3 of
4) and droop (3 of 4) stations, the 117-product schedule at 12 columns, the
word formats, the one-return-per-lane rule of the crossbar, the sensor pin
timing at 1 ns and 10 ns at both corners, and the IR-drop split.

Fifth-pass plan change to the pass band
---------------------------------------

The fifth pass moved the ``fabric_in`` pins onto M5 over the pass band only
and cleared the band (x = 260.248 to 331.504 um) of the top's M7 straps from
the node store's top edge (y = 149.04 um) to the die's top edge. G1 to G8
come from a review of that change. Pin, strap, track and cell positions were
read from the global-route database of run e of the sixth pass. Delays and
drops are estimates from the platform's per-micron layer values, the SS RVT
tables and Elmore sums, and none of them has been checked by extraction or
an IR run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The last M7 stitch pair over lanes 1 and 3 stands at x = 254.448
       (VSS) and 255.472 um (VDD). The lanes' 41 M6 stripes a net (0.288 um
       at 4.32 um pitch) end at x = 324.756 um, 1.64 um short of the east
       column's M6 straps, so their east 68.7 um (46% of the lane's width)
       is fed from the west end only. The stripes and rails give 0.027 ohm/um
       a net (M6 at 1.32 ohm/um each), and a uniform load fed from one end
       drops I x 0.93 ohm. The top's 1.4% (8.8 mV at 0.63 V) then allows
       9.5 mA in that part, about 13 mW for a whole lane. The flow's final
       report of the lane's ECO database gives 163 mW, which puts about
       118 mA there and about 110 mV of drop (estimate). The grid script's
       comment that the lanes also reach the east column's straps does not
       hold.
     - high
     - Put M7 stitch pairs back over lanes 1 and 3 in the band at 17.28 um
       pitch, from the node store's top edge to the die's top edge, each in
       a gap left by one missing flop column. Four pairs take about 108 of
       the band's 1,113 M7 tracks, and 37 columns need 16 rows (8.37 um),
       which fit both channels. The fed length then stays under 9 um.
     - fix built in the plan (every second M7 pair kept in the band), run k of
       the seventh pass, global routing only; not covered by an IR run
   * - G2
     - The 552 ``fabric_in`` port buffers (535 cells counted in the north
       strip within the band) hang on one M6 pair and four M1 and M2 rails
       a net, fed only at x = 256.0 um and at the east pair at 332.2 um,
       76 um apart. With about 1.1 ohm/um a net, a uniform load fed at both
       ends drops I x 10.5 ohm, so 8.8 mV allows 0.84 mA. The spans alone
       (29.5 fF each, data toggling every other cycle) draw about 1.6 mW,
       or 2.6 mA, which gives about 27 mV (estimate).
     - medium
     - The stitch pairs of G1 run through the strip in the same gaps, where
       no span climbs.
     - fix built in the plan (every second M7 pair kept in the band), run k of
       the seventh pass, global routing only; not covered by an IR run
   * - G3
     - Stage 1 (552 flops, 552 INVx4 and clock cells, 1,306 cells counted in
       the center channel within the band) is fed by six M6 pairs from
       x = 256.0 and 332.2 um. About 3 mW (4.8 mA) on 0.16 ohm/um a net gives
       about 7 mV, most of the top's 8.8 mV before the mesh above is counted
       (estimate). No fault is shown, but the margin is thin.
     - low
     - The stitch pairs of G1 also feed the channel. The IR run must report
       this block.
     - fix built in the plan (every second M7 pair kept in the band), run k of
       the seventh pass, global routing only; not covered by an IR run
   * - G4
     - Pins against tracks. The band holds 1,485 M5 tracks at 0.048 um
       pitch, and its 17 M5 strap pairs (0.12 um wide, 0.072 um apart,
       4.32 um pitch) take 9 tracks each with the script's 0.072 um
       spacing, which leaves 1,332 free tracks for 553 pins (``fabric_in``
       and ``fabric_clk``, 0.024 x 0.192 um). All 553 pins are on M5 at
       0.096 to 0.576 um pitch, and none lies within 0.072 um of an M5
       strap. The 552 ``fabric_out`` pins are on M7 on the south edge from
       x = 272.448 to 331.488 um and share no edge with them.
     - no fault
     - \-
     - run e of the sixth pass, global routing only (no pin DRC without
       detailed routing)
   * - G5
     - Wire against the period. A port buffer stands 189.6 to 201.1 um from
       its stage 1 flop (Manhattan, run e). A BUFx4f into 30 fF takes about
       73 ps at SS, and the M7 wire about 0.5 x 2.52 kohm x 29.6 fF = 37 ps,
       against 1,000 - 500 - 30 = 470 ps less setup. Stage 1 to stage 2 is
       195.2 um (y = 345.87 to 150.66 um, row for row), 2.45 kohm and
       28.7 fF. An INVx4 takes about 57 ps and the wire about 37 ps, so the
       path with clock-to-output and setup stays under about 200 ps against
       970 ps. The M5 stub from pin to buffer is about 3 um (58 ohm).
     - no fault
     - \-
     - run e of the sixth pass, timing after the tree with placement
       parasitics (its three setup misses are the dispatcher's)
   * - G6
     - M7 tracks. The band holds 1,113 M7 tracks (x = 260.304 to
       331.472 um) and no M7 strap above y = 149.04 um. 552 spans over lane
       1 and 552 over lane 3 fill about half of them. A flop column of
       1.728 um has 27 tracks, and at most 14 spans cross any row boundary
       of a stage block. No other top wire uses M7 there, because lane 1's
       node wires end at x = 258.2 um. Run u3 of the fifth pass still left
       66 spans without M7, so the limit is access beside the buffers and
       flops, not tracks.
     - no fault
     - \-
     - runs u3 and v of the fifth pass and run e of the sixth pass, global
       routing only (overflow 50)
   * - G7
     - Node-store returns. The 1,024 return bits do not cross the
       pass-through in this plan. Both run north and south, the returns on
       M7 at x = 77.6 to 129.9 and 205.8 to 258.2 um and on M5 in the south
       channel at the same x, and the band begins 2 um east of them. Stage 1
       and stage 2 start at x = 260.226 um. The returns take no track in the
       band.
     - no fault
     - \-
     - run e of the sixth pass, global routing only
   * - G8
     - The texts lag the change. The specification's pass-through table puts
       the ``fabric_in`` pins on M7 tracks, and the integration notes leave
       the M7 straps out only between the node store and lane 1. The
       database has the pins on M5 and no M7 strap in the band up to the
       die's top edge.
     - low
     - Correct both texts with the fix of G1.
     - texts corrected with the fix of G1 (seventh pass)

The top's IR check was not run on this floorplan. To close G1 to G3 it must
carry the lanes' own M6 stripes and currents, because a lane's own run feeds
every stripe along its whole length and cannot see the missing stitches. It
must then show the drop on ``VDD`` and on ``VSS`` at the east ends of the
stripes of lanes 1 and 3 (x = 324.8 um), in the north strip and in stage 1
within the band, each within the top's 1.4%, with the sources at the assumed
bumps and not on every strap of the M9 mesh.
