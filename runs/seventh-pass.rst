Seventh pass: every level rebuilt from the checkout, the pass band's supply pairs, the slot flags' reductions
=============================================================================================================

This pass started on a new machine with an empty build folder: every level
was rebuilt from the committed files. Figures come from the runs named in
each section; the top's runs of this pass are named f to m after the sixth
pass's a to e.

Partitions rebuilt
------------------

``make cde_lane-synth cde_node_store-synth`` gave the same counts as before
(lane 75,212 cells, 21.8% SLVT; node store 20,645). The lane's database
after the tree is the same file when built twice at 8 threads (same MD5 of
``4_cts.odb`` from the two builds below), so the flow repeats at a fixed
thread count.

The lane's first detailed routing was killed by the kernel's out-of-memory
killer 28 minutes in (25.5 GB resident, with the node store's detailed
routing, 15 GB, and two top runs beside it on the 47 GB machine). It was
started again; because the floorplan scripts had changed in between (for
the top), make rebuilt the lane from its floorplan, to the same database.

``make cde_lane-finish`` then reproduced run r4 of the fifth pass exactly:
its base run (``signoff run signoff/cde_lane.toml -D variant=base --only
parasitics,slack,clocks,electrical``) gave setup -3.9 ps at SS
(``ret_data[155]``) and hold -0.03 ps at FF on the same slice register. The
scripted ECO (``make cde_lane-eco``) resized or added the same 28 cells and
routed 78,812 nets afresh, and the whole run on its database gave::

    SIGNOFF PASS cde_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.008287 hold_slack_ns=0.006236 timed_endpoints=44264

The node store went the same way (``make cde_node_store-finish``, base run,
``cde_node_store-eco``, ``cde_node_store-eco2``)::

    SIGNOFF PASS cde_node_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.006969 hold_slack_ns=0.001425

Both whole runs were made with ``--record``; the figures they wrote to
``runs/signoff.csv`` equal the rows already there, so the file is
unchanged. Both levels' views were written from the final databases, one
corner a session (``make cde_lane-views cde_node_store-views``).

The top's trial runs below read timing views and abstracts written from the
partitions' databases after the tree (``CDE_VIEWS_cde_lane=early``, one
corner a session), since the final databases were not routed yet. The
views' clock latency is that of the tree before routing.

Top: the committed plan built afresh (run f)
---------------------------------------------

Run f is the committed plan (commit f8f4c07) from synthesis to global
routing:

* CUGR overflow 66, bottleneck on M4 at x = 58 um, y = 360 um, in the center
  channel just below lane 0;
* after the tree and its repair, setup -264.2 ps at SS on 4 endpoints
  (``u_tree_load.state_q[0]``), hold met (+8.0 ps, 1,723 hold cells).

Read alone at SS with placement parasitics, 14 endpoints miss. The worst,
-322.4 ps, runs from ``u_dispatch.busy_q[5]`` through the 32 flags'
all-idle reduction (``threads_idle = busy_q == '0``), whose gates lie
along three repeated wires of 90 to 166 ps each, to the tree load's state;
the launching flag is clocked at 717 ps and the tree load at 576 ps. Next
are ``u_dispatch.entry_valid_q`` to ``thread_available`` (-121.8 ps: the
dispatch decision goes out to the flags and back, two wires of about 160
ps) and a few register and counter paths of -29 to -39 ps.

The 66 overflow: the guides within 1.5 um of the bottleneck on M4 are 75
nets, 60 of them ``control_tail_*``, the lane control wires for lanes 0 and
1. Their 208 north anchors (BUFx12f) were set in the top row below lane 0
between x = 11.6 and 63.9 um; the legalizer packed them into about 4 um of
rows, and all their tails leave east along the channel on about 90 M4
tracks.

Changes
-------

* RTL (``cde_dispatch``): the all-idle flag and the two free-slot terms of
  ``thread_available`` are taken of the flags' next state and registered
  beside them (``threads_idle_q``, ``two_free_q``, ``any_lane_free_q``), so
  that their value in every cycle equals the reduction of ``busy_q`` and
  only a register output crosses to the tree load and the head logic.
  Assertions check the equality in every cycle of the bench
  (``idle_matches_flags``, ``two_free_matches_flags``,
  ``lane_free_matches_flags``). ``signoff run --only bench``: 16 of 16,
  throughput 846 tests per 1,000 cycles, as before; ``--only
  lock,design,coverage,mutants``: all pass.
* Control anchors: the north anchors take every other row of the center
  channel in turn, so that the tails leave at different heights
  (``flow/scripts/cde_top_port_buffers.tcl``).
* Pass band supply (design review, fifth-pass plan change, G1 to G3 and
  G8): every second M7 pair of the top's grid stays in the band, at x =
  271.7, 289.0, 306.3 and 323.6 um, the last over the east ends of the
  lanes' M6 stripes, so that no stripe runs more than 17.28 um between
  feeds. The plan carries the pairs (``band_straps``, by
  ``flow/floorplan/outline.py``), the grid script keeps them
  (``flow/pdn/cde_top_pass_band.tcl``), and both stage blocks start their
  columns so that each pair falls in one 1.728 um column, which stays
  empty; the ``fabric_in`` pins keep off the pairs and the 0.432 um west of
  each, where a port buffer would stand under it
  (``flow/floorplan/place.py``). The stage blocks have 36 usable columns
  (41 before) and 16 rows (15 before); they fit both channels.

Top runs
--------

All from synthesis to global routing with the early partition views, at 3
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes on run f
     - Overflow (bottleneck)
     - Setup after the tree's repair
     - Alone at SS / FF
   * - f
     - none (f8f4c07)
     - 66 (M4, 58, 360 um)
     - -264.2 ps, 4 endpoints; hold +8.0
     - 14 setup misses, -322.4 ps / hold met
   * - g
     - RTL, anchors, band pairs; density 0.40
     - 46 (M4, 313, 541 um, north strip)
     - -178.0 ps, 3 endpoints (``threads_idle_q``); hold -45.0 left
       (``u_job_queue.ready_seen_q``, scan input)
     - 97 setup misses, -189.3 ps (job queue count to
       ``thread_available``) / 75 hold misses, -85.7 ps
   * - h
     - RTL, anchors; density 0.40
     - 74 (M4, 26, 2 um)
     - -131.5 ps, 2 endpoints; hold met
     -
   * - i
     - as g, density 0.36
     - 152 (M4, 71, 150 um)
     - -13.4 ps, 1 endpoint; hold met
     - 9 setup misses, -44.6 ps / no hold miss
   * - j
     - as g, with the slot flags' logic moved beside the head logic after
       global placement (424 cells in the cone, 404 moved)
     - 2,360
     - -296.4 ps, 43 endpoints (``disp_valid``)
     -
   * - k
     - as g, density 0.38
     - 125 (M4, 313, 541 um, north strip)
     - -8.4 ps, 1 endpoint; hold met (4 hold cells)
     -
   * - l
     - as g, with 2 sites of padding a cell in global placement
     - 516 (M4, 322, 541 um)
     - -348.2 ps, 24 endpoints
     -

Run g's worst paths show the loop that the flags close: the job queue's
count and the pose table decide the dispatch in the head logic (x = 40 um,
y = 70 um), the dispatch sets a flag at the spine junction (x = 157 um, y =
350 um, where global placement put all 32 flags, beside the lanes' report
registers) and the flags' free-slot terms come back to the head logic, two
crossings of the die in one cycle. Run j moved the flags and the loop's
logic beside the head logic after global placement: the dispatch registers
to the lanes (``disp_valid``) then missed by 296 ps and global routing ran
over, so the move was taken out. Padding cells in global placement (run l)
spread the top logic into the channels' mouths and was taken out too.

The bottleneck at the north strip in runs g and k: within 4 x 4.8 um there
were 35 port buffers and 61 of the ``fabric_in`` nets had M4 guides, the
pins reaching buffers that the legalizer had spread over the strip from a
single row. Run m is run k's global placement with each buffer set under its
own pin, in pin order over eight rows of the strip in turn: overflow rose
to 153, the bottleneck stayed in the strip (M4 at x = 317.5, y = 541.5 um),
and the guides there were as many as before (35 buffers, 68 ``fabric_in``
nets on M4 within 4 x 4.8 um), so the change was taken out. The strip holds
552 buffers, each with a via stack from its M5 pin and one to its M7 span,
in 71 x 3.78 um: that density, not the buffers' order, is what global
routing's grid counts there. Three arrangements have now missed zero
overflow there: pins on M7 (run s of the fifth pass), pins on M5 with the
buffers legalized from one row (runs f to l) and with the buffers under
their pins (run m).

.. list-table::
   :header-rows: 1

   * - Run
     - Changes on run k
     - Overflow (bottleneck)
     - Setup after the tree's repair
   * - m
     - each ``fabric_in`` buffer under its pin, eight rows in turn
     - 153 (M4, 317.5, 541.5 um, north strip)
     - -20.7 ps, 1 endpoint; hold -5.3 ps left

The plan keeps run k's settings (density 0.38), the best timing with an
overflow that sits in the north strip. Detailed routing of the top waits for
zero overflow and was not started in this pass.

Top on the final partition views (run n)
-----------------------------------------

Run n is the committed plan (00ae64f) from synthesis to global routing on
the partitions' final views (lane variant eco, node store variant eco2), at
4 threads:

* CUGR overflow 96, bottleneck on M4 at x = 162 um, y = 158.5 um, where the
  spine meets the south channel below lanes 2 and 3;
* after the tree's repair, setup -139.9 ps at SS on 3 endpoints
  (``u_dispatch.threads_idle_q``), hold met (+8.0 ps).

Read alone with placement parasitics, 50 setup endpoints miss at SS: the
worst two end at ``threads_idle_q`` (-142.4 ps from
``u_dispatch.entry_valid_q[3]``: the dispatch decision, then the flags' next
state at the spine junction and their 32-input reduction), then register to
counter paths (``u_regs.control`` to ``u_counters``, 14 endpoints, -93.4
ps; the exit combine's report status to the counters, 15, -67.1 ps) and a
few of -27 to -43 ps. At FF, 36 input ports miss hold by 1.2 to 3.2 ps
(``tree_data``, ``job_data``, the AXI write and read address), none at SS.

Run o tried one more change on run n: the all-idle flag's next value taken
as ``!dispatch && (busy_q & ~reports) == 0``, which keeps the dispatch out of
the 32-input reduction (after a dispatch some flag is always set, since it
takes a free slot that no report frees in the same cycle; the bench's
assertions hold, and bench, coverage and mutants passed). After the tree's
repair setup was -83.9 ps on 2 endpoints (still ``threads_idle_q``), hold
-9.6 ps left (``u_tree_load.beat_q[151]``), and overflow 180 with its
bottleneck back in the north strip. With the top's figures moving by this
much between global placements, one run does not show a gain, and the change
was not kept.

Not run in this pass: detailed routing of the top (the overflow is not
zero), a whole top run, flat timing, the top's IR check, keep-outs, the
sensor note's figures and ``make handoff`` on this floorplan.
