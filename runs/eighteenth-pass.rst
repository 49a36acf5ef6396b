Eighteenth pass: the top's whole run again, and a fourth ECO round for flat timing
==================================================================================

The build folder came back with every level's databases, the top through
its third ECO round (variant eco3). The checkout was laid anew, so the
top's rounds were run by their phony targets.

Whole run of the third round
----------------------------

``signoff run signoff/cde_top.toml -j 6 --record --out
build/signoff/cde_top`` on the tree of 25233ce (the third round, variant
eco3), 69 minutes: **SIGNOFF OPEN**, 28 checks passed, levels among
them (the partitions' reports match ``rtl/cde_counters.sv`` again since
6bbfaac), electrical open on its pending row (329 slew pins); setup +7.8 ps
at SS, hold +6.0 ps at FF, IR VDD 1.27%, power 263.4 mW
(``runs/eighteenth-pass-top-signoff-eco3.txt``). The record check
wrote the same 17 figures to ``runs/signoff.csv`` as the seventeenth
pass's run (the file did not change). This database is no longer the
final one; its run is kept in this record only.

Flat timing of the third round
------------------------------

The seventeenth pass read func setup at SS -12.0 ps on ``result_ready``
into ``u_result.space`` and -7.8 ps on ``disp_pose[91]`` into lane 3
(``runs/seventeenth-pass-flat-timing.txt``), both met in the top's own
sign-off (+12.4 and +41.8 ps, an own STA session on the partial run's
layout and parasitics).

* ``result_ready``: read flat, the budget counts from 561.5 ps (a lane 1
  register, the flat mean) and the flop's clock arrives at 502.4 ps. Its
  data path ends in two BUFx6f in series, ``place12190`` and
  ``place12189``, each with a fan-out of one, 1 um from the flop (31.3 ps):
  placement's buffers for a wire that the third round's move took away.
  On the south channel, ``wire21217`` stood 23 um after ``wire16130`` (20.8
  ps for the cell). The flop's clock cannot come later: the top's
  sign-off reads it 31.9 ps after the mean at SS, the latest of the 447
  port registers, against 50 ps allowed.
* ``disp_pose`` into lanes 2 and 3: the third round had taken three balance
  pads out before each of these lanes' clock pins (lane 3 arrives 7.5 ps
  before the top's registers at SS), so the lanes' capture edge lost the
  lag that the paths had held as margin. Each path runs from the
  dispatcher's flop over the control span (122.5 ps of wire from
  ``control_south_181`` to ``control_north_181``) and then through five
  hold buffers inside the lane (about 220 ps), which the lane's own layout
  holds.

Trial in the flat session (a copy of ``flow/scripts/flat_timing.tcl`` with
assigned delays, not committed; func at SS and FF on the third round's
databases): about 30 ps (17 at FF) more on the pad before each of lanes 2
and 3, and 35 ps (21.5 at FF) more on the flop's clock. Func setup at SS
then read +4.9 ps, the lanes' own SRAM paths, which the top does not touch;
``disp_pose`` into lane 3 +25.4 ps, into lane 2 +36.5 ps; ``result_ready``
+8.9 ps, with the flat mean moved 12.3 ps later by the later lanes; hold at
FF from the node store into lane 2 7.9 ps (26.3 before) and into lane 3
13.2 ps; every other figure as before.

Fourth round
------------

Since the flop's clock cannot move, the round takes the two buffers before
it out instead, and ``wire21217`` with them, and puts one BUFx4 pad back
before each of lanes 2 and 3. New in ``flow/scripts/eco.tcl`` (fcc2ca4):

* ``ECO_REMOVE_BUFFERS``: a buffer's output net joined to its input net in
  the database, and the joined net routed again (the resizer's
  ``remove_buffers`` stopped the incremental global router, GRT-0703);
* ``ECO_CLOCK_PADS``: a delay cell before one clock pin, placed at the
  pin's net driver, its net a clock net;
* ``ECO_REPAIR``: the repairs that run (design, setup, hold; ``none`` for
  the fourth round, which makes its listed edits alone).

``make PIN_CORES=1 cde_top-eco4`` (8 threads, beside the whole run above):
3 buffers out, 2 pads in, 8 nets touched, the pads legalized within 0.3 um
of their drivers; the round's own view (the third round's sign-off
parasitics, placement estimates for the changed nets) setup +2.4 to +8.1
ps, hold +6.0 ps. Detailed routing 45, 45, 45, 2, 2 and 0 violations in
37.9 minutes (peak 18.8 GB); the first two iterations each go over the
whole die (about 16 minutes each at 8 threads), as in every round.

Partial run (``--only parasitics,slack,clocks,electrical``,
``runs/eighteenth-pass-top-eco4.txt``): slack passes, setup +7.9 ps at SS
(a fabric_out path, as before; +76.6 TT, +121.2 FF), hold +6.5 ps at FF;
clocks pass (port skew 38.9 ps, ``u_result.space`` 31.9 ps after the mean
at SS); electrical as before, 329 slew pins.

Flat timing (``FLAT_THREADS=4 scripts/flat_timing.sh``,
``runs/eighteenth-pass-flat-timing.txt``): **passes** in both modes at SS
and FF. Func setup at SS +4.9 ps (the lanes' SRAM paths; the top's own
worst +7.9 ps on a fabric_out path, as in its own sign-off), from -12.0;
``result_ready`` into ``u_result.space`` +17.5 ps and into
``u_result.head_q[1]`` +14.9 ps (read by the same copy of the session with
no assigned delay), the flat reference now at 569.3 ps, 7.8 ps later;
``disp_pose`` into lane 3 +14.8 ps, into lane 2 +26.6 ps; hold +18.0 ps at SS and +4.0 ps at FF
(from the node store into lane 2 +12.0 ps, into lane 3 +19.9 ps); func at
FF +121.2 ps. The flat-timing row leaves the pending file.

Whole run of the fourth round
-----------------------------

``signoff run signoff/cde_top.toml -j 6 --record --out
build/signoff/cde_top`` on the fourth round (variant eco4), started on the
working tree that fcc2ca4 committed within the minute, 68 minutes, the drc
check most of it (``runs/eighteenth-pass-top-signoff.txt``): **SIGNOFF
OPEN**, 28 checks passed, electrical open on its pending row (329 pins over
the slew limit at SS, the worst ``_09989_/A`` 1.02 ns on the core reset's
path). Slack: setup +7.9 ps at SS (+76.6 TT, +121.2 FF), hold +6.5 ps at
FF, both modes. Clocks: port skew 38.9 ps at SS against 50 (the core
clock's worst port register ``u_result.space``, 31.9 ps after the mean),
clock slew 22.3 ps. IR: VDD 1.27%, VSS 1.05%, VDDA 0.72%. Power 263.4 mW.
Levels, drc, lvs, routing, gatesim, equiv, bench (16 of 16), coverage and
mutants (28 of 30 and 18 of 20; survivors 4, 9, 92 and 105, as before)
pass. The record check wrote 17 figures to ``runs/signoff.csv`` (hold
0.006506 ns, cell area 3,443.4 um2).

Own scripts on the final database
---------------------------------

* Flat timing: above (``runs/eighteenth-pass-flat-timing.txt``).
* Clock arrivals (``ARRIVALS_THREADS=2 scripts/clock_arrivals.sh``,
  ``runs/eighteenth-pass-clock-arrivals.txt``): the partitions' register
  means after the top's at SS: lanes 0 to 3 +54.1, +46.5, +29.5 and +16.5
  ps (+5.6 and -7.5 ps for lanes 2 and 3 before the round), node store
  -7.1 ps.
* Lane budgets (``runs/eighteenth-pass-lane-budgets.txt``): at SS ``stall``
  into every lane (667.6 to 722.5 ps) and ``disp_pose`` into lanes 2 and 3
  (714.3 and 727.5 ps, from 738.0 and 751.7) over their 650 ps budget; at
  FF ``ret_data[75]`` into lane 2 -3.0 ps against the minimum of 0 (the
  lane's later clock). Flat timing meets each of these paths. The misses
  now stand on a pending row of their own (lane-budgets), where the README
  alone had listed them. The script's exit status is 1, also for the scan
  groups, which have no constrained path in func mode.
* Sensor pins (``runs/eighteenth-pass-sensor-slack.txt``): every group met
  in func and shift at SS and FF, worst +660.7 ps setup, +38.9 ps hold, the
  same figures as on the third round.
* Scan shift through the top's 40 chains on the final netlist: 40 of 40
  (``runs/eighteenth-pass-scan-top.txt``).
* ``make targets TARGET_LEVELS=cde_top``
  (``runs/eighteenth-pass-targets.txt``): every layout, sensor, SLVT (8.3%)
  and IR target passes (VDD 1.521% with the lane, 1.535% with the node
  store, VDDA 0.716%); the cell count misses, 19,612 against 12,000 (ratio
  1.63), on its pending row.
* ``make handoff NUM_CORES=4`` after the whole run: 35 files, manifest
  passes (on fcc2ca4 with this pass's records uncommitted).
* Layout picture: ``runs/cde_top-routed.png`` drawn from variant eco4.

State at the pass's end
-----------------------

* Lane and node store: signed off on this machine (whole runs SIGNOFF PASS).
* Top of the mended RTL: the fourth ECO round's whole run gives SIGNOFF
  OPEN with no check failed (28 passed); electrical (329 slew pins), the
  cell count and the global routing overflow stay open as three-attempt
  misses, and the lane budgets on their row. Flat timing is met; its
  pending row is gone.
* Release 1.0 is not declared.
