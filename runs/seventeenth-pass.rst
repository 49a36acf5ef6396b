Seventeenth pass: the top's third ECO round on the mended RTL
=============================================================

The build folder came back with every level's databases: the node store's
and the lane's final ones, and the top of the mended RTL (529ea61) routed
through its second ECO round. The checkout was laid anew, so every source
file is newer than every result, and the top's rounds were run by their
phony targets (``make PIN_CORES=1 cde_top-eco3``, 14 threads).

Interface document
------------------

The counters sentence named the third ``core_clk`` edge after a
``COUNTER_CLEAR`` write's handshake. With ``axi_clk_en`` held low after the
handshake the clear comes at the core edge after the next ``axi_clk``
edge, as the AXI4-Lite section's rule on when a write takes effect gives.
The sentence now says so (dbcac15); no logic changed.

Third round, first start
------------------------

The round as the sixteenth pass left it (7 balance pads out before the
partitions' clock pins, 19 repeaters on 10 span parts, 12 single-load wires,
4 hold pads; detailed routing 0 violations in about 30 minutes). Its partial
run (``--only parasitics,slack,clocks,electrical``):

* setup -175.0 ps at SS on ``fabric_in[34]``, and ``fabric_in[39]``,
  ``[2]``, ``[17]`` (-151.3, -45.7, -12.4 ps): the four flops that took a
  hold pad; ``result_ready`` to ``u_result.space`` -31.9 ps (-72.0 before);
* hold at FF -1.8, -1.2 and -0.7 ps on ``fabric_in[16]``, ``[40]``,
  ``[33]`` (+2.7, +7.4 and +4.7 ps before the round: routing the round
  moved their spans' arrival);
* clocks pass; 328 pins over the slew limit at SS, the worst the four
  pads' inputs (0.71 to 1.07 ns).

Cause of the pads' misses: each pad stood at its stage flop, at the far
end of a 196 um span from the port buffer. With the span's net changed,
the incremental routing took it off M7, and the pad's input read a slew of
about 1 ns and up to 522 ps of delay. A pad now goes before the span's
port buffer, at the buffer, where the span's net keeps its pins and route
(``ECO_HOLD_PAD_REACH``, 40 um); and every stage flop under 10 ps of hold
gets one (``ECO_HOLD_PAD_BELOW``), since the fabric_in flops lie within 0
to 10 ps at FF and routing moved three by up to 9.2 ps.

``result_ready`` to ``u_result.space``
--------------------------------------

Read with the first start's sign-off parasitics (an own STA session on its
layout, the flow's SDC as sign-off loads it), 43 paths to the flop lie under
+30 ps. ``result_ready`` reaches the flop by four routes: from the east
logic beside the port (x about 300 um, y about 20 um) three routes cross the
south channel west along y = 150 um through the placement's wire buffers
(``wire21219`` to ``wire17041``: -31.9 ps; ``wire23203`` to ``wire16126``,
repeated once by the round: -27.8 ps; ``wire21217`` to ``wire16129``: -18.6
ps), and a fourth through ``rebuffer21232`` (+6.3 ps). Each ends about 80 um
further west, at the flop and its eight gates (x = 56 um), where the
placement had put them beside their loads in the dispatcher. The other
inputs of those gates (the result port's count and push registers) come
along the same channel from buffers at x = 123 to 148 um with 103 ps or more
to spare, and the flop's own outputs have 274 ps.

Two things tried on the way, stopped before routing:

* moving the flop to a clock leaf near the mean (``ECO_EARLY_REGISTERS``):
  the flop's leaf arrives 541 ps after the edge at SS, late, like the
  budgets' reference register (538 ps); the 71 ps between the reference
  and the flop's capture edge are the clock path's early and late delays,
  not a leaf that comes early, and the round's own view gained 2.5 ps;
* repeating every single-load wire of the failing paths (eight distinct
  paths to each endpoint, ``ECO_SPAN_PATHS``) about every 60 um on M2 to
  M6 (``ECO_WIRE_LAYERS``, ``ECO_WIRE_DETOUR``): the round's own view read
  -86.9 ps, since placement estimates price the new repeaters but not the
  wire they shorten; the route repeated once in the first start kept about
  100 ps over its 177 um either way.

The round now moves the flop and the logic before it (the gates
``_16324_`` to ``_16327_``, ``_16330_`` to ``_16332_``, the two buffers
before the flop, ``rebuffer21232`` and ``wire16125``) to x = 137 to 150 um
beside those buffers (``ECO_MOVE``), hangs the flop on the nearest clock
leaf (``clkbuf_leaf_76``, 26.7 um), and repeats the three routes' long
wires from the east. Its own view after the edits: setup -17.3 ps on the
flop (placement estimates for the changed nets), hold +10.1 ps.

Its routing and partial run (the second start of the moved round, a
repeater about every 60 um of each route's wire by its routed shapes on M2
to M6): setup -18.2 ps at SS on the one path ``wire21219`` to
``wire17041``, where the two repeaters on that wire stood 136 um apart
(about 120 ps: the route ran there in short shapes and on M7, which the
extraction reads at 39 ohm/um); every other path to the flop at +17.4 ps or
more; hold +6.0 ps at FF; clocks pass; 329 pins over the slew limit.

The single-load wires' repeaters now go evenly along an L from driver to
load (``ECO_WIRE_PATH``), whatever layers the route took.

Third round, final
------------------

``make PIN_CORES=1 cde_top-eco3`` at ae0e9ad (14 threads), from the second
round's database with its sign-off parasitics:

* 7 balance pads taken out before the partitions' clock pins, as before;
* ``u_result.space`` and 11 cells before it moved east (``ECO_MOVE``), the
  flop hung on ``clkbuf_leaf_76`` 26.7 um away;
* 27 repeaters on 12 parts: the 9 node store crossings as before, and the
  three routes of ``result_ready`` with 3 repeaters each along their L
  (e.g. ``(273.5,139.0) (234.4,150.5) (183.8,150.5)`` before
  ``wire17041``);
* 24 hold pads, each before a fabric_in span's port buffer, 188 to 197 um
  from its stage flop (hold -0.28 to +9.93 ps in the round's own view,
  setup 273 to 301 ps);
* 74 cells new, resized or moved, 81 of 144 touched nets unrouted; own view
  after the edits setup -7.2 ps, hold +10.1 ps (placement estimates for
  the changed nets);
* detailed routing 664, 60, 59, 1, 1 and 0 violations in 29.5 minutes at
  14 threads, peak 19.6 GB.

Partial run (``--only parasitics,slack,clocks,electrical``,
``runs/seventeenth-pass-top-eco3.txt``): **slack passes**, setup +7.8 ps
at SS (+76.6 TT, +121.2 FF), hold +6.0 ps at FF (+17.4 SS, +12.0 TT); clocks
pass (port skew 38.9 ps, clock slew 22.3 ps); electrical open on its row,
329 pins over the slew limit at SS (334 after the second round), the worst
``_09989_/A`` (1.02 ns) on the core reset's path.

Own scripts on the final database
---------------------------------

* Flat timing (``FLAT_THREADS=3 scripts/flat_timing.sh``, the flow's own
  extraction at every level, ``runs/seventeenth-pass-flat-timing.txt``):
  func setup at SS **-12.0 ps** (TNS -27.5 ps) on ``result_ready`` into
  ``u_result.space``, and -7.8 and -7.7 ps on ``disp_pose[91]`` and
  ``[139]`` into lane 3; func at FF +121.2 ps; hold +17.4 ps at SS and
  +4.0 ps at FF in both modes; shift met. Run ad's third round read -52.2
  ps. Read flat, the input budgets' reference register is one of lane 1's
  (561.5 ps; the top's own reference arrives at 538), as lanes 0 and 1
  still arrive 54.1 and 46.5 ps after the top's registers at SS: on this
  tree they have no balance pad of their own to take out. The round took
  lanes 2 and 3 and the node store to +5.6, -7.5 and -7.1 ps
  (``runs/seventeenth-pass-clock-arrivals.txt``), so ``disp_pose`` into lane
  3 lost the lag it had held as margin. The row stays in the pending file.
* Lane budgets (``runs/seventeenth-pass-lane-budgets.txt``): ``stall`` into
  every lane and ``disp_pose`` into lanes 2 and 3 over their 650 ps
  budgets, as in earlier passes; the script's exit status is 1, also for
  the scan groups, which have no constrained path in func mode.
* Sensor pins (``runs/seventeenth-pass-sensor-slack.txt``): every group met
  in func and shift at SS and FF, worst +660.7 ps setup, +38.9 ps hold.
* Scan shift through the top's 40 chains on the final netlist: 40 of 40
  (``runs/seventeenth-pass-scan-top.txt``, 105 s).

Whole run
---------

``signoff run signoff/cde_top.toml -j 6 --record --out build/signoff/cde_top``
on the final third round, on the tree of 6fc02e3 (started with its pending
change in the working tree, committed within the minute), 100 minutes, the
drc check most of it (``runs/seventeenth-pass-top-signoff.txt``):
**SIGNOFF FAIL**, 27 checks passed, electrical open on its pending row, and
levels failed. Every check that reads the layout passed but electrical:
slack (setup +7.8 ps at SS, hold +6.0 ps at FF), clocks, routing, drc, lvs,
ir (VDD 1.27%, VSS 1.05%, VDDA 0.72%), gatesim, equiv, power (263.4 mW),
bench (16 of 16, 38,316 cycles), coverage and mutants (survivors 4, 9, 92
and 105, as before). The record check wrote 17 figures to
``runs/signoff.csv`` (sign-off's synthesis count 11,216 cells).

The levels check failed on both partitions: "report.json says PASS, but
changed since: rtl/cde_counters.sv". The partitions' whole runs read that
file, and this pass's first commit (dbcac15) had changed its comment on the
clear request along with the Interface document. 6bbfaac restores the file
to its content at those runs; ``signoff run --only levels`` then passes
(``runs/seventeenth-pass-top-levels.txt``). The whole run was not made again
in this pass: its drc alone takes 100 minutes.

Hand-off and targets
--------------------

``make handoff`` (views of each level one corner a session, then the
manifest): 35 files, manifest passes (on the tree of 6fc02e3 with this
pass's records uncommitted). ``make targets TARGET_LEVELS=cde_top``
(``runs/seventeenth-pass-targets.txt``): outline, pin sides, channels
(spine 11.64 um, south 10.80 um), the sensor's position and keep-outs,
SLVT 8.3% and IR with each partition (VDD 1.521% with the lane, 1.535% with
the node store, VDDA 0.716%) pass; the cell count misses, 19,613 against
12,000 (ratio 1.63), on its pending row.

State at the pass's end
-----------------------

* Lane and node store: signed off on this machine (whole runs SIGNOFF PASS,
  their files as at those runs again since 6bbfaac).
* Top of the mended RTL: the third ECO round meets setup and hold at every
  corner in sign-off; the whole run failed its levels check on the comment
  change alone and is to be made again on 6bbfaac or later; electrical,
  the cell count and flat timing (-12.0 ps) stay open on their rows.
* The scripts and settings of the rounds that the final layout does not
  use stay in ``flow/scripts/eco.tcl`` (``ECO_EARLY_REGISTERS``,
  ``ECO_WIRE_LAYERS``).
