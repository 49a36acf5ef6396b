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
       * RTL assertions on fetch latency, queue and credit bounds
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
