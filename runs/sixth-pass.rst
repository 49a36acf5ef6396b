Sixth pass: the lane's ECO routed afresh, planned trees for the top's wide nets
===============================================================================

Figures come from the runs named in each section. The build folder of the
fifth pass was still in place, so each level went on from its saved stages.

Lane: scripted ECO on run r4, routed afresh from the guides
-----------------------------------------------------------

The fifth pass left the lane (run r4) at setup -3.9 ps on two return inputs
and hold -0.03 ps on one slice register, and its scripted ECO stopped in
detailed routing on a pin without an access point (DRT-1231), then ran two
passes of its retry without converging. This pass ran the same ECO with
margins of its own and routed every net afresh from the global-route guides,
as the node store's second round had done
(``make cde_lane-eco``; ``cde_lane_ECO_ARGS`` in the Makefile:
``ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=6 ECO_REROUTE=all``)::

    repair_timing -setup -setup_margin 8   WNS -14.492 -> +8.555 ps, 14 cells resized
    repair_timing -hold -hold_margin 6     WNS  -0.028 -> +6.575 ps, 15 delay cells
    eco: 28 cells new, resized or moved
    eco: 78812 nets unrouted to be routed afresh
    detailed_route: 22,458 / 2,986 / 2,136 / 34 / 3 / 3 / 0 violations, 4,031 s at 8 threads

(The ECO session reads the lane at SS with all three corners loaded, -14.5
ps; sign-off's reading of the same database was -3.9 ps.) The whole
sign-off run on the routed ECO database gave setup +8.3 ps and hold +6.2 ps
(``signoff run signoff/cde_lane.toml``, figures line of the run); its only
failure was the pending row for the lane's slack, which no longer failed.
The row was removed and the run repeated with ``--record``::

    SIGNOFF PASS cde_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.008287 hold_slack_ns=0.006236 timed_endpoints=44264

(excerpt in ``runs/sixth-pass-lane-signoff.txt``). Utilization 54.2% with
82,122 cells (taps and macros included), 16.4% SLVT, 78,854 logic cells
(``make targets TARGET_LEVELS=cde_lane``). The lane's hand-off views were
written from the ECO database, one corner a session (``make cde_lane-views``).

Top: planned trees for the wide high-fanout nets
------------------------------------------------

After the tree, run v missed setup on 181 endpoints (380 before repair).
Grouped by startpoint with the placement parasitics of its tree database,
249 of the 321 misses started at ``u_core_reset_sync.stage2_q``. The core
reset is synchronous and reaches 266 loads. The tree that placement-time
buffering had built for it follows a Steiner tree of all of them, which keeps
the total wire short and not each load's path: from the synchronizer at
(20, 32) um it ran to a BUFx5 and an INVx4 in the south-east logic at
(292, 47) um, from there up the spine to the upper lanes' junction at
(173, 409) um, and back down to the counters at (43, 73) um, 60 um from the
synchronizer (six repeated wires of 69 to 158 ps at SS on the worst path).

``flow/scripts/static_trees.tcl`` (``CDE_STATIC_TREES = 1`` at the top, run
in the resize stage's hook before its repair) rebuilds every net whose tree
of buffers and inverters ends at 150 loads or more: the old buffers and
inverters go, the loads are binned by place (30 um, then 120 um) and by
polarity, each bin gets a driver at its loads' centre (an inverter where the
loads took the inverted value), and repair_design then repeats the long wires
between the levels. A buffer that drives a planned span (a held wire) ends a
tree; clock nets and held roots are left alone. On run v's placement it
rebuilt seven nets: the core reset (``_07130_``, 266 loads, 35 old cells),
scan enable (3,293 loads, 135 old cells) and five register outputs of 172 to
352 loads.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup misses before repair
     - Setup after the tree (SS)
     - Failing endpoints
     - Overflow
   * - v (fifth pass)
     - 380
     - -227.4 ps
     - 181
     - 50
   * - a2 (v's global placement, planned trees)
     - 160
     - -204.2 ps (``u_tree_load.state_q[0]``)
     - 4
     - 54

What is left in a2 is the dispatcher's busy flags at the spine junction
(the fifth pass's finding): the worst paths run from ``u_dispatch.busy_q``
to the tree load, and, read again with the lane's ECO views, 87 endpoints
miss, mostly register and counter paths in the south-west logic
(``u_regs.control`` and ``u_regs.araddr_q`` to the counters and the read
data). Hold after the tree's repair is -80.5 ps at ``u_regs.s_axi_rdata[1]``
(1,800 endpoints before repair, against 1,560 and -30.2 ps in v), the AXI
clock's hold that the closure issue names, not traced in this pass.

Run b held the 32 busy flags in a grid between the tree load, the job queue
and the dispatcher's head logic (FIRM from the tapcell stage, 8 rows at
x = 35 um, y = 80 um, every other row), with the planned trees: global
routing overflowed to 131,893 (CUGR), as run y of the fifth pass had with
the same kind of grid (107,805), and in both the pass-through repeaters
moved from the pass band into the east column over lane 3 (about 1,000
cells each in ``wire18`` and ``wire21`` at x = 290 to 331 um). The link from
32 held flops in the south-west to the pass-through's placement was not
traced; run b was stopped after global routing and the plan keeps the flags
free.

Run c is the committed plan built from the base floorplan (2_2 onward),
with the planned trees and, by then, the lane's ECO views. Its global
placement came out differently from run v's, and so did the rest:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after the tree (SS)
     - Failing endpoints
     - Hold after repair
     - Overflow
   * - a2 (v's placement, lane views of r4)
     - -204.2 ps
     - 4
     - -80.5 ps (``u_regs.s_axi_rdata[1]``)
     - 54
   * - c (committed plan from the floorplan, lane views of the ECO)
     - -337.1 ps (``u_tree_load.state_q[0]``)
     - 42
     - -38.3 ps (``u_job_queue.g_slot[2].beat_stored_q[133]``, SI)
     - 3,317

Guide counts by region (``probe/guides_map``, gcells over their nominal
tracks): in c the top logic's M4 has 1,530 (a2: 51) and its M6 366 (a2: 2),
hottest at x = 17 to 19 um by the west pins; about 600 repeaters
(``wire18``) stand in the east column beside lane 3 at y = 80 to 334 um, as
in runs b and y. The placement of the top logic, and with it the overflow,
moves with each global placement; what pulls those repeaters into the east
column was not traced in this pass.

The repeaters in the east column were traced in run c's database: 87 of
the 552 stage 1 to stage 2 spans ran from the stage 1 flop down the east
column to about y = 110 um and back up to the span's inverter beside the
flop (``u_pass_stage2.data_out[551]``: four BUFx16f at y = 297, 204, 110
and 191 um). The port-buffer script moves each span's inverter beside its
stage 1 flop and joins the inverter's output to stage 2, but it left the
repeaters that repair had put between the flop and the inverter, where the
inverter had stood beside stage 2. The inverter now takes the flop's output
straight, and the idle repeaters go with the others. Run d is run c's global
placement with that fix:

.. list-table::
   :header-rows: 1

   * - Run
     - Spans with repeaters before the inverter
     - Setup after the tree (SS)
     - Hold after repair
     - Overflow
   * - c
     - 87
     - -337.1 ps, 42 endpoints
     - -38.3 ps
     - 3,317
   * - d (c's placement, spans joined at both ends)
     - 0
     - -342.7 ps, 157 endpoints (``u_tree_load.state_q[0]``)
     - +6.7 ps (margin 8 ps)
     - 3,014

Most of the overflow that is left lies in the top logic region (guide
counts of run d: M4 1,475 gcells over their nominal tracks, M3 638, M6 382,
hottest at x = 17 to 27 um beside the west pins, where the job queue and the
input port buffers sit); in run v's placement the same region had 51, 292
and 2. Resize's repair put in 6,412 buffers in c's placement against 3,394
in v's.

Run e is run v's global placement again with everything above: the planned
trees, the spans joined at both ends and the lane's ECO views. It is the best
state of the top at the end of this pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after the tree (SS)
     - Failing endpoints
     - Hold after repair
     - Overflow
   * - e (v's placement, planned trees, spans joined, lane ECO views)
     - -234.3 ps (``u_tree_load.state_q[0]``)
     - 3
     - -53.3 ps (``u_counters.counts[295]``)
     - 50

The three setup misses are the dispatcher's busy flags at the spine junction
to the tree load (``threads_idle``, the 32 flags' reduction, whose gates lie
between the junction and the south-west logic). The placement of the top
logic is the open cause: run v's placement reaches overflow 50, the same plan
placed afresh (c, d) 3,014 to 3,317.

What was not run
----------------

The top was not detailed-routed: no run of this pass reached zero overflow
with timing near met. There is no whole top run, flat timing, IR drop,
keep-out, sensor or budget figure for this floorplan, and ``make handoff``
was not run.
