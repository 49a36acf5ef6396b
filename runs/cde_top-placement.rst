Top level through placement
===========================

The top was placed with the partitions as black boxes read through their
abstracts (lanes 156.8 x 171.2 um with eight scan chains, node store
205.2 x 146.9 um), on a 329.6 x 531.4 um outline (1.61:1). Figures are at SS
with ideal clocks and placement parasitics, before any timing repair.

The first placement failed in detailed placement, and its timing was far off:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.       (u_pass_stage1.data_out[39])
   fabric_in[280] -> u_pass_stage1.data_out[280]      -836.7 ps
   u_result.result_data[8] -> result_data[8]          -322.7 ps
   u_core_reset_sync.stage2_q -> u_droop.droop_q      -222.3 ps
   u_exit_combine.report_valid[1]
     -> u_dispatch.entry_outstanding_q[29]            -145.6 ps

Cause
-----

The flow keeps rows 2 um clear of every block, so the 10.8 um south channel
and the 24.8 um center channel have far fewer rows than their outlines
suggest, and global placement spread the 1,104 pass-through flops over the
whole top, some under the node store. The result port register sat with the
dispatcher in the west logic region, 300 um from the east pins. The
pose-table count decoded the report tags behind a register with a fanout of
eleven. The droop and sensor registers took the synchronous reset straight
from the synchronizer at the west edge.

Fix
---

The floorplan script now places the pass-through flops itself, in bit order
under their own M7 pins: stage 1 in the south rows of the center channel,
stage 2 in the north rows of the south channel, 14 rows each at a 1.79 um
column pitch, held FIRM so that global placement builds the buffers around
them. The rest of each channel is left to the port buffers. The result word
now crosses the die register to register (a stage beside the dispatcher at
the corner of the top logic, a stage beside the port), with four slots so
that one word a cycle keeps moving, and the east registers are placed the
same way beside the result pins. The exit combine registers the report tags
already decoded by entry, and the dispatcher subtracts every possible count
ahead of time, so the reports only select. The droop and sensor interface
take the core reset from a copy beside them, one cycle later. Detailed
placement may move a cell up to 200 um, because repair_design buffers some
long wires over the partitions.

The bench passes all twelve tests on the new RTL (``+period_ns=1``). The
workload run gives 846 node-pair tests a kilocycle as before, in 38,314
cycles against 38,312, the two cycles being the result word's added stages.

Results
-------

The first legal placement still missed on ``fabric_out`` by 90.4 ps. The
pins lie on the south edge below the node store, where there is no row, so
the legalizer took many port buffers west into the top logic, up to 130 um
from their flops, and detailed placement spent six minutes doing it:

.. code-block:: text

   u_pass_stage2.data_out[544]/QN           65.5
   _08736_/Y (INVx1)                        86.1
   place13398/Y (BUFx3)     51.5 fF        150.0
   place5790/Y (BUFx5)      33.9 fF        481.1
   fabric_out[544]          slew 253       560.4   required 470.0   -90.4

A hook after the resizer now moves each ``fabric_out`` buffer into the
south channel rows under its own pin before legalization, which then took
26 s:

.. code-block:: text

   u_pass_stage2.data_out[465]/QN          114.3
   place5878/Y (BUFx5)      36.5 fF        285.9
   fabric_out[465]          slew 285       378.6   required 470.0   +91.4

.. list-table::
   :header-rows: 1

   * - Path group (SS, placement parasitics)
     - First placement
     - Port buffers left to the legalizer
     - Port buffers moved
   * - ``core_clk``
     - -322.7 ps
     - +104.2 ps
     - +105.9 ps
   * - ``axi_clk``
     - +213.2 ps
     - +333.9 ps
     - +332.6 ps
   * - ``fabric_clk``
     - -836.7 ps
     - -90.4 ps
     - +91.4 ps
   * - TNS
     - -451,086 ps
     - -1,432 ps
     - 0
   * - detailed placement
     - DPL-0036
     - legal
     - legal

Hold at placement (ideal clocks, before repair) is -12.1 ps. The top's own
cells take 2,400 um2 in 32,600 um2 of channels and logic region (7.4%),
and 82% of the core counting the partitions. Every port register sits by
its pins:

.. code-block:: text

   job_valid, job_data -> u_job_queue           +406.7 ps
   tree_data -> u_tree_load.beat_q              +354.6 ps
   s_axi_* -> u_regs                            +849.8 ps
   result_ready -> u_result.space               +176.2 ps
   u_result -> result_valid                     +366.0 ps
   fabric_in -> u_pass_stage1                   +227.8 ps
   u_pass_stage1 -> u_pass_stage2               +483.2 ps
   u_pass_stage2 -> fabric_out                   +91.4 ps

These figures price every wire at the platform's average of 32 ohm/um, while
the pass-through runs on M7 at 12.5 ohm/um. A global route of the database
with the port buffers left to the legalizer (``global_route
-allow_congestion`` with five congestion rounds, then ``estimate_parasitics
-global_routing``) was run to judge the M7 wires, and did not settle them,
because the route is far from clean:

.. code-block:: text

   M3   1204483   544860   45.24%   2 / 11 / 267581
   M5    881436   328632   37.28%   2 / 13 / 143321
   M7    554435    71699   12.93%   2 /  6 /  24579
   Total                 30.01%  47 / 33 / 551938
   worst slack -318.8 ps (fabric_out[175], 612 fF on the port net)
   fabric_in -> u_pass_stage1   +58.6 ps,  core_clk +28.3 ps

With that much overflow the router detours the port nets, so its figures
are an upper bound, not a judgement of the M7 column. The overflow sits in
the channels, where the partitions leave the top only M7 above them and the
node returns to lanes 2 and 3, the pass-through and the result word share a
10.8 um south channel.

The database was made with the resizer hook given on the command line
(``POST_RESIZE_TCL``), from the same synthesis and floorplan. The
configuration now names it, so the next ``make cde_top-place`` runs it from
synthesis on.

Not done
--------

The channels' congestion comes first: the global route must be brought to
a small overflow before the pass-through wires can be judged on their own
layer. The global route was not repeated on the final database. Timing repair, the clock tree, scan stitching of the top's
own chains and routing were not run. ``check_setup`` reports 36 unconstrained endpoints
(``scan_out[0]`` to ``scan_out[35]``), because the partitions' views carry no
timing arc to their own ``scan_out`` pins until their chains are stitched.
