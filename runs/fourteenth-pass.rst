Fourteenth pass: the top's third ECO round, a resumable make signoff
====================================================================

The partitions are those of the seventh pass (lane variant eco, node store
eco2), unchanged; their whole runs with ``--release`` of the tenth pass
stand (``runs/tenth-pass-partition-release.txt``). The top starts from run
ad's second ECO round (variant eco2 of the thirteenth pass): setup -81.4 ps
at SS on ``fabric_in[52]``, hold -0.13 ps at FF on ``fabric_in[16]`` (in
the trial third round), 394 pins over the slew limit, and in flat timing
the node store to lane 0 at -45.6 ps through crossings with up to 1.25 ns
of slew.

ECO rounds of this pass ran at 7 threads; partial sign-off runs
(``--only parasitics,slack,clocks,electrical``) at ``-j 6`` or ``-j 8``.

Probes of the second round
--------------------------

On variant eco2 with its whole run's parasitics:

* **fabric_in[16] hold** (FF): the input's budget is referred to
  ``u_pass_stage1.data_out[280]``'s leaf (``clkbuf_leaf_17``, 215.0 ps),
  its stage flop hangs on ``clkbuf_leaf_1`` (253.8 ps); the data path is
  the port, a BUFx4f of the placement's repair and 24 ps of wire. Setup on
  the same path: +289.2 ps at SS. The third round's hold repair read the
  endpoint at -0.011 ps and inserted nothing before it: the spans are held
  from repair (``cde_top_port_buffers.tcl``).
* **Node crossings** (SS): 98 crossing ends over the slew limit, the worst
  ``crossing_end_55`` at 1.25 ns; the flat path from the node store's
  ``g_lane[0].data_q[135]`` to lane 0 spends 415 ps in the wire from
  ``crossing_start_55`` (75.3 fF). Of the 37 crossings that the third
  round found off M7 outside the blocks, 25 run down the die's west edge
  (x 5 to 11 um, beside lane 2), the others along the spine and lane 3's
  east edge.

Changes
-------

* **Crossings** (bb5dfb3, ``ECO_SPAN_CROSSINGS``): the span step also takes
  each ``crossing_end``'s input wire: repeaters along every straight M2 to
  M4 run over 90 um outside the blocks.
* **Failing wires** (bb5dfb3, ``ECO_SPAN_SLACK``): with
  ``ECO_SPAN_FAILING``, the single-load wires of every other path under
  that slack (5 ps for the top's third round) are repeated the same way.
* **Hold pad** (bb5dfb3, ``ECO_HOLD_PAD``): a register input that the hold
  repair leaves under 2 ps, with more than 100 ps of setup, gets one
  HB1xp67 at the register. A first attempt freed the held spans' last
  parts for the repair instead (22 of them under the 13 ps margin); the
  repair still inserted nothing before ``fabric_in[16]`` (five cells tried
  and taken back), and that start was stopped in its routing.
* **make cde_top-eco3** and the final variant eco3 (bb5dfb3, 640b97e).

Third ECO round
---------------

First start (``ECO_SPAN_FAILING``, ``ECO_SPAN_CROSSINGS``, ``ECO_HOLD_PAD``;
variant ``eco3_first``): 77 repeaters on 37 parts (the span of
``fabric_in[52]`` and 36 crossings), one hold pad (before
``u_pass_stage1.data_out[16]``, hold -0.01 ps and setup 289.3 ps in the
round's view); routed 66, ..., 63, 0 violations. Its partial run: hold met
(+2.7 ps at FF), clocks pass, 356 pins over the slew limit, but setup -8.6
ps at SS on ``result_ready`` to ``u_result.space`` (+3.0 ps in the trial
round ecod3 of the thirteenth pass): the same cells, with the wire from the
repair buffer ``wire16280`` (272.7, 84.2) um to ``wire16279`` (145.8,
150.4) um, 66 um of M5 and 128 um of M4, now loaded with 13.8 fF instead of
11.2 fF after the routing around the new repeaters, 147 ps of the path.

Second start (``ECO_SPAN_SLACK=5`` added; variant ``eco3``, the final
database): 80 repeaters on 39 parts (``fabric_in[52]``, 37 crossings and
that wire, one repeater at (209.9, 150.5) um); the setup repair met the
round's own view (+14.4 ps after one threshold swap); the hold repair
inserted 5 cells; one hold pad before ``fabric_in[16]``'s flop. 93 cells
new, resized or moved, 51 of 144 touched nets unrouted; routing 1,960,
62, 62 and 0 violations. Its partial run
(``build/signoff_stages/cde_top-eco3``):

* setup **+16.5 ps** (met at every corner), hold **+2.7 ps**: the slack
  check then failed only on its pending row, which is removed;
* clocks pass;
* 357 pins over the slew limit at SS: 259 stage inputs at the ends of the
  spans over the lanes, 61 crossing ends whose wire runs on M7 over a
  partition, 18 control anchors, and the two worst, the second round's
  repair buffers ``wire21710`` to ``wire18827`` and ``wire21713`` to
  ``wire18142``, 208 um of M2 along the die's south edge under the node
  store (0.93 and 0.79 ns).

make signoff
------------

``make signoff`` is now a chain of files (bb5dfb3): each variant's routed
GDS, each partial run's parasitics in ``build/signoff_stages/LEVEL-VARIANT``
(which the next ECO round reads), the partitions' views, and each whole
run's exit code beside its folder. A stopped ``make signoff`` goes on from
the first stage whose file is missing or older than its inputs; ``make -j
3`` builds the two partitions side by side. It pins each level's thread
counts to those its final database was built with (e5127f3: node store 4,
lane 8, top 6 to global routing and 7 after, ECO rounds 7, 8 and 7), since
the flow repeats exactly only at a fixed count. ``SIGNOFF_FLAGS=--release``
passes the release bars to the whole runs.

Flat timing
-----------

``make flat-timing`` on variant eco3 and the partitions' final databases, with each one's own extraction from the flow
(``runs/fourteenth-pass-flat-timing.txt``): hold met in both modes at SS
and FF (+18.5 ps SS, +2.3 ps FF), shift met, func at FF met (+156.2 ps),
every cross-partition pair met: the node store to lane 0 **+64.5 ps**
(-45.6 ps before the crossings were repeated), to lanes 1 to 3 +210.1,
+518.2 and +511.1 ps; the droop stall into lanes 3, 2, 1, 0 +70.0, +76.9,
+98.1, +114.1 ps. Func setup at SS fails at **-52.2 ps** on ten endpoints,
all from the input ``result_ready`` (``u_result.space``, ``head_q``, six
``result_data`` enables, two counters), which the top's sign-off meets
(+16.5 ps is the top's worst setup).

Cause: ``result_ready`` enters at the east edge (335.5, 73.3) um, and its
logic (``_12300_`` to ``_12322_``, at x 307 to 315 um) drives the result
port's west stage at x 57 um through about 250 um of wire; the input's
budget (400 ps) is set against the register nearest the mean arrival of
``core_clk``. In the top's sign-off that mean is the top's own registers'
(520 ps); read flat, it takes the lanes' 43,004 registers too, and the
reference becomes a lane 3 register at 631.9 ps, so every top input path
loses about 75 ps. The partitions' register means lie 50.3 (node store)
to 88.3 ps (lane 0) after the top's (``runs/fourteenth-pass-clock-arrivals.txt``)
against the 20 ps that the budgets assume.

Not mended in this pass. Aligning the partitions' clocks with the top's
would take the 75 ps from the paths into the lanes, which now hold it as
margin (the droop stall +70.0 ps flat, and 660.0 to 680.5 ps outside
lanes 1 to 3 against their 650 ps budget); the lanes' feeds hold 2 (lanes 0 and 1) and
6 (lanes 2 and 3) balance delay stages of about 25 ps. The stall's margin is
the first to win back: ``u_droop.droop_q`` stands at (171.9, 346.7) um
beside the sensor, 57 um from lanes 0 and 1's ``stall`` pins and 146 um
from lanes 2 and 3's, but its clock arrives at 613.5 ps at SS, 93 ps after
the top's mean, on ``clkbuf_leaf_99`` with the sensor's own clock (the ECO
reports it 48.7 ps late with no pad of its own). An earlier leaf for it,
then fewer balance stages in the partitions' feeds, would give
``result_ready`` its 75 ps back without taking the stall under its budget.
Not tried on the layout in this pass.

A what-if in the flat timing session (a copy of ``flat_timing.tcl`` that
assigns delays with ``set_assigned_delay`` before the constraints are
read, so that the budgets' reference register is chosen afresh; no
layout change, func mode at SS):

.. list-table::
   :header-rows: 1

   * - Case
     - Worst setup
     - Top to lane 3
     - Top to lane 2
     - Lanes to top, hold
   * - as built
     - -52.2 ps (``result_ready``)
     - +70.0 ps (stall)
     - +76.9 ps (stall)
     - +46.3 ps
   * - A: one pad fewer before lanes 0 and 1 and the node store, two
       before lanes 2 and 3 (each pad fed by a pad, given no delay)
     - -8.1 ps (``result_ready``)
     - +15.9 ps (stall)
     - +22.3 ps (stall)
     - +14.5 ps
   * - B: A, and ``u_droop.droop_q``'s clock 92 ps earlier (its net from
       ``clkbuf_leaf_99`` given -92 ps)
     - -6.8 ps (``result_ready``)
     - +39.9 ps (``disp_pose``)
     - +46.6 ps (``disp_pose``)
     - +14.5 ps

So the lag explains most of the miss, and the droop register's late leaf
is what the stall needs back. Case B at FF: setup met (+161.4 ps); hold
misses by up to 7.7 ps on lanes 1 and 0's report outputs into the
early-exit combine (+46.3 ps at SS as built), which a hold repair at the
top would take, and by 39.9 ps from the droop register, whose 92 ps (an SS
figure) was assigned at FF as well. One more pad before lanes 2 and 3 (about 26
ps each) would be needed on top of case B. These are assigned delays on the
extracted design, not a changed tree, routing or hold repair.

Whole run
---------

``signoff run signoff/cde_top.toml -j 6 --record`` at 640b97e on variant
eco3 (``runs/fourteenth-pass-top-signoff-eco3.txt``, ``runs/signoff.csv``):
**SIGNOFF OPEN**, 28 checks passed, none failed; electrical open on its
pending row (357 pins over the slew limit at SS, 255 at TT, 198 at FF).
Slack passes in both modes at every corner (setup +16.5 ps, hold +2.7 ps);
clocks pass (port skew on the core clock 35.4, 29.9 and 30.2 ps at SS, TT
and FF against 50); ir passes (VDD 1.344%, VSS 1.049%, VDDA 0.716%); drc
passes (4,577 s, beside the release run below and the own scripts); lvs,
routing, gatesim and mutants pass.

``make targets`` on the final databases after it
(``runs/fourteenth-pass-targets.txt``): every layout, sensor, SLVT and IR
target met (VDD with the lane 1.598%, with the node store 1.612%, VDDA
0.716%); the top's cells 19,215 (ratio 1.60 against 1.50) missed, as
before. The sensor's pin slacks (``runs/fourteenth-pass-sensor-slack.txt``)
are all met, worst +650.0 ps setup and +31.5 ps hold. The lane budgets
(``runs/fourteenth-pass-lane-budgets.txt``): ``ret_data`` into lane 0
671.0 ps outside (773.5 after the second round), into lane 1 within 650
(690.5); ``disp_pose`` into lanes 2 and 3 659.4 and 666.8 ps; ``stall``
into lanes 1 to 3 660.0 to 680.5 ps; hold on lane 1's report outputs -16.6
ps, lane 0's -3.2 ps, lane 2's ``ret_data`` -1.5 ps; the scan groups fail
in func mode with no constrained path, as before.

Release run
-----------

A ``make signoff SIGNOFF_FLAGS=--release`` was started at 09:57 on a clean
clone of e5127f3 in /var/cache/bidasoa-cde/release, with its own empty
build folder and the locked limits beside the clone, without ``-j`` (the
top's whole run and the own scripts of this pass ran beside it). The node
store's base database it built is the same as the final database's base:
the same MD5 for ``4_cts.odb`` and for the routed netlist ``6_final.v``;
its partial run read setup -5.74 ps at SS, as the seventh pass recorded.
The netlist of its first ECO round is the same as the final eco's too. The
run was in the node store's second ECO round (detailed routing afresh)
when the pass ended, which stopped it; its stage files stand in its build
folder, and ``make signoff SIGNOFF_FLAGS=--release`` in that clone goes on
from there.

Hand-off
--------

``make handoff NUM_CORES=4`` at 4143cc7 on the final databases (top
variant eco3) after the whole run: 35 files, the manifest passes, clean
tree.

Mutant survivors
----------------

The top's mutants check passes (28 of 30 caught in all modules, 18 of 20
in control logic, in the whole run above and again in a ``--only
mutants`` run on the unchanged tree) with four survivors, listed since the
fourth pass as wanting a test at a port. Each was examined against the
Specification and the RTL, and each was put by hand into a scratch copy of
the RTL outside the repository and run through the twelve bench runs with a
per-cycle hash of every top output. No scene was added; the four stand as
listed weaknesses of the bench:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reading
     - Simulation
   * - 4, ``u_counters.low_q[126]`` (bit 14 of ``STACK_OVERFLOWS``) stuck
       at 0
     - shows only after 16,384 stack overflows after a clear (about
       676,000 cycles at 0.8 pair tests a cycle), against the bench's 40 s
       for all its runs and its twelve runs already in use
     - not run
   * - 9, bit 15 of a saturated rotation element in lane 0's transform
     - the lane reads only bits 11:0 of each rotation entry back from its
       slice banks
     - fired in all 12 runs (33 to 3,206 transforms a run), top outputs
       the same
   * - 92, lane 2's ``env_node`` not held in core reset
     - every dispatch clears ``env_node`` before it is read, and reset
       sends every thread to idle
     - did not fire in the 12 runs; in a sweep of a core reset in mid
       traffic over 61 start points it fired at two, top outputs the same
   * - 106, lane 2's ``status`` written while a thread waits on its link
     - every move to the report state writes ``status`` in the same cycle,
       and the top reads ``report_status`` only with ``report_valid``
       (the check proved the matching mutant in lane 1 equivalent; this
       one's proof ran out of time)
     - fired 15 times in the ``errors`` run, top outputs the same

The simulations support these readings; they are not proofs.

Trial of the partition pads
---------------------------

``eco.tcl`` takes two further settings (not in the Makefile's rounds):
``ECO_PARTITION_PADS`` (``instance=count``: balance pads taken out before a
partition's clock pin, each fed by another pad) and ``ECO_EARLY_REGISTERS``
(a register moved to the nearest leaf whose registers arrive within
``ECO_EARLY_WINDOW`` ps of the mean, within ``ECO_EARLY_REACH`` um). A
trial round from eco3 (variant ``eco4t``, 7 threads, the whole run's
parasitics) with one pad fewer before lanes 0 and 1 and the node store and
three fewer before lanes 2 and 3 took out 9 pads. It found no leaf for the
droop register: the nearest leaf within 15 ps of the mean is
``clkbuf_leaf_114``, 200.6 um away, so the register stayed; the sensor's
corner of the center channel is served only by the late branch
(``clkbuf_4_15`` and two wire buffers, 122 ps from that node to the leaf's
input). The round's own view after its edits read setup +16.5 ps and hold
+2.7 ps (6 hold cells).

The trial's routing ended with no violation (303, 54, 0). Its partial run
and flat timing (``runs/fourteenth-pass-trial-eco4t.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - eco3 (final)
     - eco4t (trial)
   * - top setup / hold, sign-off view
     - +16.5 / +2.7 ps
     - +16.3 / +2.7 ps
   * - clocks, slew pins at SS
     - pass, 357
     - pass, 357
   * - flat func setup at SS
     - -52.2 ps (``result_ready``)
     - **+1.3 ps** (the stall into lane 3)
   * - flat func hold at SS / FF
     - +18.5 / +2.3 ps
     - +18.5 / +2.3 ps
   * - flat func setup at FF
     - +156.2 ps
     - +161.4 ps
   * - stall into lanes 3, 2, 1, 0 (flat, SS)
     - +70.0, +76.9, +98.1, +114.1 ps
     - +1.3, +7.9, +75.0, +91.1 ps

The flat func check passes at SS and FF on the trial; shift was not run on
it. The trial has had no whole run (about 75 minutes, more than was left of
the session), so eco3 stays the final database. The next step is to make
the pads a fourth round of ``make signoff`` and to give the droop
register an earlier clock (the stall into lane 3 is left 1.3 ps), then a
whole run and the own scripts on it.
