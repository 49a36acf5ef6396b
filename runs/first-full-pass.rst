First full pass
===============

The partitions were taken from synthesis to GDS with stitched scan chains,
the clock tree hooks and the new floorplan, and each had a whole
``signoff run``. The top was placed on its new floorplan, its tree built,
and it was globally routed; its detailed routing did not finish in this
pass, so it has no GDS and no whole sign-off run. Figures are from commit
5bcb6f8 and the commits after it on the same day, on the databases in
``build/`` (runs ``make`` by level, ``signoff run signoff/LEVEL.toml``).

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, whole run)
     - Node store
     - Lane
   * - verdict
     - FAIL: structure, slack, clocks, electrical, record
     - FAIL: rtl, structure, slack, clocks, electrical, record; size open
   * - setup slack, func, SS / TT / FF (ns)
     - -0.001 / +0.112 / +0.171
     - -0.013 / +0.104 / +0.138
   * - hold slack, func, SS / TT / FF (ns)
     - +0.018 / +0.014 / +0.002
     - +0.028 / +0.016 / +0.007
   * - clock skew, port skew (ns)
     - 0.054, 0.021
     - 0.085, 0.042
   * - static IR drop
     - 0.29% (2.0 mV)
     - 0.25% (1.8 mV)
   * - DRC, LVS, routing, antenna
     - clean, clean, clean, not applicable
     - clean, clean, clean, not applicable
   * - utilization (own script)
     - 50.9% (target 50%)
     - 56.5% (target 52%), missed
   * - cells after routing (own script)
     - 28,919, 0% SLVT
     - 88,864, 15.0% SLVT
   * - scan chains (own shift simulation)
     - 4 of 4 pass, 954 to 955 flops
     - 8 of 8 pass, 1,343 to 1,344 flops

The node store misses by 1 ps on one input (``load_data[126]``), by 7 ps of
clock slew at six registers at TT (67 ps against 60), by 45 ps of data slew
at four pins, and three scan ports (``scan_in[1]``, ``scan_out[0:1]``) reach
a flop with no buffer between, because the chains are stitched after the
flow has buffered the ports. The 22 inputs that it never reads (the load
beat's flags and reserved bits, and ``scan_mode``) are now listed with their
reason. The record check fails until ``runs/signoff.csv`` is written with
``--record``.

The lane misses setup by 12.8 ps on six ``disp_pose`` inputs, has seven
registers with 105 ps of clock slew at TT, nine pins over the slew limit at
FF and two scan ports without a buffer. Its RTL check fails: 75 registers
of the separating-axis unit's first triple (``u_sat.triple_row_carry[0]``)
have next states that differ from the RTL, 69 more and 16 SRAM inputs are
undecided, and 235 are unmatched. The bench passes on the final netlist
from every start (gatesim), so the difference is not seen at the ports; it
is the first thing to explain in the next pass. ``scan_mode`` and
``ret_data[255]`` are unread, and are now listed with their reason; the
structure check passes on both partitions with the lists (``--only
structure`` on the final netlists).

The lane's utilization came out at 56.5% because hold repair put 12,357
buffers on the scan paths between neighbouring flops once the chains were
stitched; the outline had been sized without them.

Faults found on the way
-----------------------

The four-state run found the node store's round-robin arbiter reading
``request[2'(int'(last_lane) + offset)]``. A size cast keeps the sign of
``int``, so lanes 2 and 3 indexed -2 and -1 and read an unknown, which
two-state simulation hides and synthesis may fill as it likes. The index is
now unsigned (``rtl/cde_store_bank.sv``); bench and coverage pass on it and
the four-state run passes.

The node store's outline had been computed from a stale lane size, which
put its lane 2 pins up to 20 um outside its own die. Its outline now depends
on the lane's synthesis as well, and ``flow/floorplan/place.py`` refuses a pin
outside the die.

The lane's first detailed route was killed by the kernel at 21 GB, with the
node store's route and two top global routes beside it. Detailed routing
of the lane peaks at about 26 GB, so it now runs with at most the node
store beside it.

Top
---

The first top floorplan (lanes all R0, a 12 um spine, the node store flush
east) left the global router with an overflow of 489,283. The congestion
map showed three causes: the node store's lane 2 pins outside its die, the
node groups of lanes 0 and 1 dropping beside the sensor's keep-out, and the
552-bit pass-through crossing the lanes' control pins in both channels.

The floorplan now has a 30 um pass-through column between the lane pairs,
lanes 0 and 2 mirrored so that every node group faces it, the node store
centered under it, and the sensor 29 um east of the lanes' centroid. The
pass-through runs straight on M7 over the inner strip of lanes 0 and 2,
where a mirrored lane has no pins.

FastRoute still reported an overflow of 340,019 on that floorplan. A test
with 40 lane-to-store nets alone showed why: with no congestion at all, it
routed them round through the channels on M3 to M6 (335 um each against 215
straight), while CUGR took each straight over lane 2 on M7. The top now
uses CUGR (``GLOBAL_ROUTE_ARGS``).

.. list-table::
   :header-rows: 1

   * - Top floorplan and router
     - Overflow
   * - first floorplan, FastRoute
     - 489,283 (M3 245,223, M5 141,803)
   * - pass-through column, FastRoute
     - 340,019
   * - pass-through column, CUGR
     - 57,765 wire overflow, 7,245 nets

Clock tree
   With the partitions' timing views, the tree builder's latency balancing
   inserted 211 delay buffers, 56 of them in series ahead of the AXI clock
   gate, and the AXI registers came out up to 1 ns late (hold -1,167 ps
   before repair, and repair ran out of buffers). Balancing is now off
   (``-no_insertion_delay``), and the AXI gate is fed from the clock port
   after the tree is built, so that its branch starts at the root. After
   repair at SS with placement parasitics, hold is +3.5 ps and setup
   -496.9 ps (TNS -8,932 ps), all of it on ``scan_out`` ports fed from chain
   ends deep in lanes 1 and 3. The partitions' internal latency (265 to 508
   ps in the node store's view) is not balanced by the top's tree yet.

Two faults were mended on the CTS database by script before global
routing, and are in the floorplan and power grid scripts for the next run:

- 400 partition M5 pins lay under a top M5 strap; such straps now stop 2 um
  short of a partition (``flow/pdn/cde_top_pin_clearance.tcl``).
- The mirrored lanes' pins were half a track off the top's M5 grid, so the
  clock pin had no access point (DRT-0073). Lanes 0 and 2 now sit 24 nm
  further east (``flow/floorplan/outline.py``).

Global routing with repair stopped in legalization (DPL-0036) on a repair
buffer over a partition, so repair after global routing is off at the top.
Detailed routing was started and had 17,031 violations at 30% of its first
iteration when the pass ended.

Flat timing
-----------

``scripts/flat_timing.sh`` ran with the partitions' final netlists and
extracted parasitics and the top's clock-tree database with placement
parasitics. In func mode at SS, setup is -331.6 ps (TNS -21,791 ps) and hold
-103.7 ps. The skew table shows the cause: the top's registers are clocked
200 to 400 ps ahead of the partitions' registers that they talk to (top to
lane 2: launch 476.9 ps, capture 679.8 ps), because the tree's latency
balancing is off and the partitions' internal latency is not allowed for.

.. code-block:: text

   setup top      u_lane_2   155  -130.5  476.9  679.8  202.9  u_droop.droop_q -> u_lane_2/stall_q
   setup u_lane_1 top         21    -7.3  822.2  434.1 -388.1  u_lane_1/report_tag[1] -> u_exit_combine
   hold  top      u_lane_2    11    67.5  436.4  781.5  345.1  u_exit_combine.kill[6] -> u_lane_2/kill_q[6]

Not done
--------

The top's detailed routing, GDS and whole sign-off run; the partitions'
``--record`` rows; flat timing on routed databases of every level (it ran on
the top's clock-tree database with placement parasitics, see below); ECOs
for the partitions' last misses.
