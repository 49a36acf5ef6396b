Integration notes
=================

``cde_top`` is a hard macro of 335.664 x 544.32 um (182,709 um2, height over
width 1.622). Its job, tree-load, AXI4-Lite, clock, reset and test pins are on
the west edge, the result pins on the east edge, and the 552-bit fabric
pass-through enters on the north edge and leaves on the south edge. The block
routes its signals on M1 to M7 and carries its power mesh on M8 and M9, so the
SoC can route nothing over it. The ports and registers are given in the
interface document, and the sizes, clocks and budgets are derived in the
specification.

The floorplan described here is the one built by ``flow/floorplan/outline.py``
and ``flow/floorplan/place.py`` for the final runs. Positions are those of the
plan, and the hand-off LEF gives the final position of every pin.

Floorplan
---------

The four lanes stand in two columns with a plain channel (the spine) between
them. Lanes 0 and 2 are mirrored, so that the west edge of the one lane
abstract faces the spine in every placement. The node store sits under the
lanes, with the top's own logic west and east of it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin (um)
     - Orientation
     - Size (um)
   * - ``u_lane_0``
     - ``cde_lane``
     - 10.392, 362.88
     - MY
     - 151.632 x 177.12
   * - ``u_lane_1``
     - ``cde_lane``
     - 173.664, 362.88
     - R0
     - 151.632 x 177.12
   * - ``u_lane_2``
     - ``cde_lane``
     - 10.392, 159.84
     - MY
     - 151.632 x 177.12
   * - ``u_lane_3``
     - ``cde_lane``
     - 173.664, 159.84
     - R0
     - 151.632 x 177.12
   * - ``u_node_store``
     - ``cde_node_store``
     - 65.232, 2.16
     - R0
     - 205.2 x 146.88
   * - ``u_sensor``
     - ``droop_thermal_sensor``
     - 177.822, 341.82
     - R0
     - 24 x 16

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Contents
   * - spine
     - 11.664 um wide, between the lane columns
     - the four lanes' control pin groups and their wires (plain channel)
   * - south channel
     - 10.8 um tall, y = 149.04 to 159.84 um
     - node returns to lanes 2 and 3, return repeaters, stage 2 of the
       pass-through (plain channel)
   * - center channel
     - 25.92 um tall, y = 336.96 to 362.88 um
     - the sensor, return repeaters to lanes 0 and 1, stage 1 of the
       pass-through
   * - north strip
     - 3.78 um tall, y = 540.0 to 543.78 um
     - the ``fabric_in`` port buffers
   * - west and east columns
     - 8.208 um wide, beside the lanes
     - rows of the top
   * - top logic
     - x = 2.16 to 65.232 um, y = 2.16 to 149.04 um
     - dispatcher, AXI4-Lite registers, tree load, west stage of the result
   * - east logic
     - x = 270.432 to 333.504 um, y = 2.16 to 149.04 um
     - east stage of the result, ``fabric_out`` port buffers

Node returns to lanes 0 and 1 run on M7 over lanes 2 and 3, with a BUFx12f
in the south channel and one in the center channel on each wire. The
pass-through runs on M7 in the band x = 260.248 to 331.504 um, over the outer
part of lanes 1 and 3, where no node wire runs; the block's M7 supply straps
are left out of that band from the node store's top edge to the die's top
edge, but for every second pair (x 271.7, 289.0, 306.3 and 323.6 um), which
feeds the lanes' M6 stripes there.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place (planned)
   * - ``job_*``, ``s_axi_*``, ``core_clk``, ``axi_clk_en``, ``core_rst_n``,
       ``axi_rst_n``, ``tree_*``, ``scan_*`` (708 pins)
     - west
     - M4
     - 0.144 um pitch from y = 55.9 to 157.7 um, beside the top logic, the job
       stream at the north end and the test ports at the south end
   * - ``result_*`` (34 pins)
     - east
     - M4
     - 0.144 um pitch, centered on y = 75.6 um, beside the east logic
   * - ``fabric_clk``, ``fabric_in`` (553 pins)
     - north
     - M5
     - free M5 tracks in x = 260.248 to 331.504 um
   * - ``fabric_out`` (552 pins)
     - south
     - M7
     - free M7 tracks in x = 272.432 to 331.504 um

The pass-through pins take only tracks that no supply strap covers. The
fabric's own wires must meet the 500 ps budgets outside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - port
     - 1.0 ns
     - 10 ns from the tester
   * - ``axi_clk``
     - output of ``u_axi_clock_gate``, generated from ``core_clk`` with
       edges 1, 2 and 5
     - 2.0 ns, high for 0.5 ns
     - follows ``core_clk`` (edges 1, 2 and 3)
   * - ``fabric_clk``
     - port
     - 1.0 ns, asynchronous to the other two
     - 10 ns from the tester

``axi_clk`` is the synchronous half-rate clock. The gate hangs from the core
tree, so both domains share its trunk, and every path between them is timed
on the 1 ns between adjacent edges. Its enable is the port ``axi_clk_en``,
which reaches the gate's latch through buffers only. The SoC must drive it
high in the core cycle that ends at each rising edge of its own AXI clock,
as drawn in the interface document (section The AXI clock), and keep it
running while ``axi_rst_n`` is asserted. No logic crosses between
``fabric_clk`` and the other clocks. Both modes use 30 ps of setup and 10 ps
of hold uncertainty.

Top port budgets
----------------

Every delay counts from the mean clock arrival at the block's port registers,
and every minimum delay is 0. Inputs are timed with a BUFx4_ASAP7_75t_R
driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``job_valid``, ``job_data``, ``tree_valid``, ``tree_data`` (in);
       ``job_ready``, ``tree_ready`` (out)
     - ``core_clk``
     - 450 ps
   * - ``result_valid``, ``result_data`` (out); ``result_ready`` (in)
     - ``core_clk``
     - 400 ps
   * - ``axi_clk_en`` (in)
     - ``core_clk``
     - 400 ps
   * - ``s_axi_*``, each way
     - ``axi_clk``
     - 1,000 ps
   * - ``fabric_in`` (in), ``fabric_out`` (out)
     - ``fabric_clk``
     - 500 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock (see Test)
     - half the period, 5 ns in ``shift``
   * - ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 0 ps, held in each mode
   * - ``core_rst_n``, ``axi_rst_n``
     - asynchronous
     - at most one core period from the pin to the synchronizer, no hold

``axi_clk_en`` gets 400 ps rather than 450 ps because the gate is clocked at
the root of the tree, well before the registers' mean arrival.

Resets
------

Both resets are active low and asynchronous at the pin, and each passes a
two-flop synchronizer on its own clock. Either can be asserted alone, and the
AXI4-Lite slave keeps responding during a core reset. The minimum lengths hold
with the clocks running, and their derivation is in the specification
(section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Condition
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ``core_clk`` running
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (8 ``core_clk`` cycles)
     - ``core_clk`` and ``axi_clk_en`` running

The streaming and AXI4-Lite ports stop accepting within 3 cycles of their
clock after the assertion. In ``scan_mode`` the synchronizers are bypassed
and the tester drives the resets directly. The pass-through has no reset, so
the fabric must hold its bus valid signals low for two ``fabric_clk`` cycles
after its own reset.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Feeds
     - Bumps (assumed)
   * - ``VDD``, 0.7 V
     - all logic and SRAMs of every level
     - the even sites of the 40 um grid
   * - ``VSS``
     - all logic, SRAMs and the sensor
     - the odd sites of the 40 um grid
   * - ``VDDA``, 0.7 V at 2 mA
     - the sensor only
     - two dedicated bumps in the column over the sensor

The grid assumes bump sites at x = 20 + 40i and y = 20 + 40j um (8 columns,
14 rows), each a 16 um pad on M9. A site is ``VDD`` where i + j is even and
``VSS`` where it is odd. ``VDDA`` takes the two sites of the bump column over
the sensor nearest its center, at (180, 340) and (180, 380) um for the
planned sensor place, which leaves 55 sites each for ``VDD`` and ``VSS``. The
SoC's bump map must provide these sites, or the top's IR run must be repeated
with its own.

``VDD`` and ``VSS`` reach the partitions through M7 stitches onto their M6
supply stripes. ``VDDA`` runs from a 12 um M9 strap over its two bumps, which
is the block's ``VDDA`` pin, on M8 straps to a local M7 and M6 grid over the
sensor's M5 pin. ``VDD`` and ``VSS`` are cut from that column on M8 and M9.
``VDDA`` is never joined to ``VDD`` inside the block, and the SoC must not
join them either. The sensor's ``VSS`` pin has a local grid of its own and
joins the ``VSS`` mesh through M8 straps east of the keep-out.

The IR-drop limit of 2% is shared between the levels because their drops
add: 1.4% at the top, which also binds ``VDDA``, and 0.6% in each partition.
At 2 mA, 1.4% of 0.7 V (9.8 mV) allows at most 4.9 ohm from the ``VDDA``
bumps to the sensor's pin. The sign-off configuration of the top names no
power sources, so its IR run feeds each net over the block's pins on M9,
which for ``VDD`` and ``VSS`` are every strap of the M9 mesh and for ``VDDA``
the strap in the bump column. The feed points under each assumed pad are
written by the grid script to ``power_sources.toml`` in the top's results
for a run at the bumps. The sign-off figures on ``VDD`` and ``VSS`` are
therefore lower than those at discrete bumps.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power
   * - ``cde_lane``, ``cde_node_store``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins as M6 stripes
   * - ``cde_top``
     - M1 to M7, and only M7 over a partition
     - M1 and M2 rails and M5 and M6 straps in its own regions, M7 straps
       that stitch to the partitions' M6 stripes, M8 and M9 mesh

The partitions' abstracts block every layer that they use, so the top's
wires cross a partition on M7 only.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
     - Allowed inside
   * - sensor placement halo
     - 4 um around the sensor (173.822 to 205.822 um by 337.82 to 361.82 um)
     - no cells and no rows
   * - sensor routing keep-out
     - 2 um around the sensor, on every layer from M1 to M9
     - the sensor's own pin routes: signals on M4 from the west, the
       ``VDDA`` straps and the sensor's own ``VSS`` route

On M1 to M7 the routing keep-out is an obstruction, which on M4 is open west
of the sensor's pins so that only its own routes enter. On M8 and M9 every
``VDD`` and ``VSS`` shape is cut from the window. The SoC must draw nothing
over the window either.

Test
----

The block has full scan with 40 chains on ``scan_in[39:0]`` and
``scan_out[39:0]``, with ``scan_en`` and ``scan_mode``. Each chain lies in one
clock domain and shifts on the rising edge of its clock, which in ``shift`` is
a 100 MHz clock from the tester on each clock port. While ``scan_en`` is low,
every ``scan_out`` is 0 and ``scan_in`` is not read. The ``SCAN_CHAINS``
setting of each level's flow configuration assigns the chains.

.. list-table::
   :header-rows: 1

   * - Block
     - ``scan_in`` bits
     - Clock
     - Setting
   * - lane i (``u_lane_0`` to ``u_lane_3``)
     - [8i+7:8i]
     - ``core_clk``
     - ``core_clk:0-7``
   * - ``u_node_store``
     - [35:32]
     - ``core_clk``
     - ``core_clk:0-3``
   * - top, core domain
     - [37:36]
     - ``core_clk``
     - ``core_clk:36-37``
   * - top, AXI domain
     - [38]
     - ``axi_clk``
     - ``*u_axi_clock_gate*:38``
   * - top, fabric domain
     - [39]
     - ``fabric_clk``
     - ``fabric_clk:39``

The fabric chain holds the 1,104 pass-through flip-flops. The length of every
chain is known only after scan stitching in placement, which writes each
level's chains to ``build/LEVEL/results/asap7/LEVEL/base/scan_chains.txt``.
``python3 scripts/scan_chain_table.py`` prints the table of all 40 chains from
those records, and fails if a record is missing or a chain of the flow
setting is absent from it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
   * - ``scan_in[31:0]`` (lanes)
     - 1,343 or 1,344 a chain, 10,751 a lane (lane variant eco)
   * - ``scan_in[35:32]`` (node store)
     - 954 or 955 a chain, 3,818 in all (node store variant eco2)
   * - ``scan_in[39:36]`` (top)
     - 966 and 966 (``core_clk``), 172 (``axi_clk``), 1,104
       (``fabric_clk``) in runs r to u (eighth and ninth passes)

Partition budgets
-----------------

One set of budgets holds for all four lane placements, because the four use
one abstract with the same pins. Each partition port has 650 ps of outside
delay, which leaves 320 ps inside and at most 300 ps of top wire between two
partitions, as the specification derives (section Partitions). Delays count
from the mean clock arrival at the partition's own port registers. The top's
clock balancing pads each partition's branch until that mean lies within
20 ps of the mean arrival at the top's ungated registers at SS, and the
budgets assume it does. On the routed top it does not for lanes 0 to 2:
their register means lie 54.1, 46.5 and 29.5 ps after the top's at SS,
and those of lane 3 and the node store +16.5 and -7.1 ps
(``scripts/clock_arrivals.sh``, eighteenth pass,
``runs/eighteenth-pass-clock-arrivals.txt``; lanes 0 and 1 have no balance
pad of their own left on this tree, and lanes 2 and 3 keep one each). Read
flat, the budgets' reference falls 66.3 ps after the top's own mean
(569.3 against 503.0 ps at SS); flat timing still meets every path at SS
and FF (see What was run). The timing views carry the
partition's own clock insertion from its ``core_clk`` pin, with no source
latency.

Measured on the routed top (its final database, the mended RTL's layout
after the fourth round of its ECO, eighteenth pass;
``scripts/lane_budgets.sh``, tables in
``runs/eighteenth-pass-lane-budgets.txt``), for each of the four lane
placements, mirrored and not: at SS the outside delay of every group is
within 650 ps but for ``stall`` into every lane (667.6 to 722.5 ps) and
``disp_pose`` into lanes 2 and 3 (714.3 and 727.5 ps); at FF the hold
outside delay is at least 0 in every group but ``ret_data[75]`` into lane 2
(-3.0 ps). Flat timing meets each of these paths (setup +14.8 ps and more
into the lanes at SS, hold +12.0 ps and more at FF), so the lanes' own
margins hold them; the misses stay on their pending row. The scan ports show no constrained path in
``func``, where the scan enable is held off, and the script fails them; they
are timed in ``shift`` only, which it was not run for. So the one budget set
does not hold at the control wires and at one node return of the routed
top. The misses on earlier layouts stand in the run records.

Every input is timed with a BUFx4_ASAP7_75t_R driver and every output with a
10 fF load, both left out of the timing views. Every minimum delay is 0. In
``shift`` the same delays apply against the 10 ns period.

.. list-table:: ``cde_lane``
   :header-rows: 1

   * - Group
     - Ports
     - Edge, layer
     - Input delay
     - Output delay
   * - clock
     - ``core_clk``
     - west, M4
     - clock
     -
   * - reset
     - ``rst_n``
     - west, M4
     - 650 ps
     -
   * - control in
     - ``disp_valid``, ``disp_thread``, ``disp_tag``, ``disp_root``,
       ``disp_pose``, ``kill``, ``stall``
     - west, M4
     - 650 ps
     -
   * - control out
     - ``report_valid``, ``report_thread``, ``report_tag``,
       ``report_status``, ``test_count``
     - west, M4
     -
     - 650 ps
   * - node request
     - ``req_valid``, ``req_node``, ``req_thread``, ``req_gen`` (out);
       ``req_credit`` (in)
     - south, M5
     - 650 ps
     - 650 ps
   * - node return
     - ``ret_valid``, ``ret_data``
     - south, M5
     - 650 ps
     -
   * - test
     - ``scan_in`` (in), ``scan_out`` (out)
     - west, M4
     - 650 ps
     - 650 ps
   * - test controls
     - ``scan_en``, ``scan_mode``
     - west, M4
     - 0 ps, held in each mode
     -

The lane's node group (273 pins) starts 32.168 um from the abstract's west
edge on the south edge at 0.192 um pitch. ``core_clk`` and the control group
(213 pins) run north from the south end of the west edge at the same pitch.

.. list-table:: ``cde_node_store``
   :header-rows: 1

   * - Group
     - Ports
     - Edge, layer
     - Input delay
     - Output delay
   * - clock
     - ``core_clk``
     - west, M4
     - clock
     -
   * - reset
     - ``rst_n``
     - west, M4
     - 650 ps
     -
   * - node request, per lane
     - ``req_valid``, ``req_node``, ``req_thread``, ``req_gen`` (in);
       ``req_credit`` (out)
     - north, M5
     - 650 ps
     - 650 ps
   * - node return, per lane
     - ``ret_valid``, ``ret_data``
     - north, M5
     -
     - 650 ps
   * - tree load
     - ``load_valid``, ``load_data`` (in); ``load_busy`` (out)
     - west, M4
     - 650 ps
     - 650 ps
   * - error injection and counts
     - ``inject`` (in); ``ecc_corrected``, ``ecc_uncorrectable`` (out)
     - west, M4
     - 650 ps
     - 650 ps
   * - test
     - ``scan_in`` (in), ``scan_out`` (out)
     - west, M4
     - 650 ps
     - 650 ps
   * - test controls
     - ``scan_en``, ``scan_mode``
     - west, M4
     - 0 ps, held in each mode
     -

The node store's lane pins stand on its north edge directly under each lane's
node pins, those of the lane behind interleaved at 0.096 um, so that every
return runs straight north.

Hand-off views
--------------

``make handoff`` writes every level's views to ``build/handoff/LEVEL/``, the
sensor's to ``build/handoff/droop_thermal_sensor/``, and
``build/handoff/manifest.json``. It must run after the whole sign-off run of
every level, because the parasitics are that run's, and a level's hand-off
fails if one of its SPEF files is missing or older than the level's final
database. The final database of a level is that of the flow variant named in
``flow/final_variants.txt`` (``eco`` for the node store), or ``base``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``LEVEL.gds``
     - layout; the top's contains both partitions
     - the flow's finish step (``6_final.gds``)
   * - ``LEVEL.lef``
     - abstract
     - ``flow/scripts/write_views.tcl`` (``make LEVEL-views``)
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, each corner written in a session of its own, from the
       SDC without a driving cell
     - ``flow/scripts/write_views.tcl`` (``make LEVEL-views``)
   * - ``LEVEL.v``
     - final netlist, physical-only cells left out
     - the flow's finish step (``6_final.v``)
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics at each corner
     - extraction of the level's whole sign-off run (``signoff run
       signoff/LEVEL.toml``)
   * - ``LEVEL.sdc``
     - constraints of both modes
     - committed (``flow/sdc/LEVEL.sdc``)
   * - ``droop_thermal_sensor.lef``, ``droop_thermal_sensor_SS.lib``,
       ``_TT.lib``, ``_FF.lib``
     - the sensor's abstract and timing views
     - ``views/droop_thermal_sensor/generate_views.py``
   * - ``droop_thermal_sensor_stub.v``
     - the sensor's ports, as a black box
     - committed

The SRAMs and the sensor have no layout of their own in the GDS. The SRAMs
are the kit's abstract-only macros, and the SoC merges the sensor from the
analog team's layout. To time a partition flat with the top, its SPEF is
read with ``-path`` and the instance name.

Each SDC is one file for both modes. It is read with the environment variable
``SIGNOFF_MODE`` set to ``func`` or ``shift``, and without it gives the flow's
own mode, which is neither. It sources ``/opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` puts every port budget against the register nearest the
mean clock arrival, so it must be read on the placed design and cannot be
written out flat for each mode without a timer. With ``CDE_NO_DRIVERS=1`` it
leaves out the driving cell, as when the timing views are written.

``scripts/handoff_manifest.py`` checks the folder and writes the manifest. It
fails on a missing, empty or foreign file (a GDS without its header record, or
a LEF, netlist, Liberty or SPEF file of another design) and on any file that
is not part of the hand-off, and then writes no manifest. For every file the
manifest gives its path, size, sha256 and generator, and it records the
commit (``git rev-parse HEAD``), whether the working tree was dirty and which
paths differed, and each level's flow variant.

Sensor
------

The droop and thermal sensor's placement, pin timing, supply routes and
keep-outs are given in the Sensor note, a document of its own.

Estimates
---------

The following figures rest on models rather than on the design, and every
result that depends on them is an estimate:

* the SRAM power counted for IR drop (``fakeram_256x128`` 5 mW,
  ``fakeram7_64x256`` 4 mW, ``fakeram7_256x32`` 1.5 mW each), taken from the
  requirements;
* every timing figure through an SRAM, because the kit's SRAMs have an
  abstract with a typical Liberty view only, which the SDC derates by 10% at
  every corner;
* every figure through the sensor, because its views are written from the
  analog team's figures, with the same figures at every corner and with pin
  capacitances (1.0 fF on ``CLK``, 0.6 fF on the inputs), an output slew of
  30 ps and a ``VDDA`` draw of 1.4 mW assumed;
* the sign-off IR drop on ``VDD`` and ``VSS``, which is fed along the whole
  M9 mesh rather than at the assumed bumps.

What was run
------------

The top of this floorplan was routed with no violation in the ninth to
eighteenth passes. Its final database is the mended RTL's (529ea61, laid
out from synthesis in the sixteenth pass, ``runs/sixteenth-pass.rst``)
after the four rounds of the scripted ECO (``make cde_top-eco`` to ``make
cde_top-eco4``, the fourth at fcc2ca4, ``runs/eighteenth-pass.rst``), whose
incremental routing also ended with no violation. It is not signed off:
its whole sign-off run (``runs/eighteenth-pass-top-signoff.txt``) passes
28 checks, slack, clocks, routing, lvs, drc, ir and gatesim among them
(setup +7.9 ps, hold +6.5 ps, port skew 38.9 ps at SS against 50), and
leaves 329 pins over the slew limit (the pass-through's 190 um M7 spans,
and the node store's crossings over the lanes). Flat timing of that
database with the partitions' final databases
(``runs/eighteenth-pass-flat-timing.txt``) is met in both modes at SS and
FF: func setup +4.9 ps at SS, hold +18.0 ps at SS and +4.0 ps at FF.
Both partitions are SIGNOFF PASS in whole runs of their final databases:
the node store after the second round of its scripted ECO (variant eco2,
rebuilt on this machine in the fifteenth pass, run at 5b03346), the lane
after its scripted ECO (variant eco, rebuilt in the sixteenth pass, run at
b5d16ce); both also passed with ``--release`` in the tenth pass, on the
machine before. Each level's timing views were written from its final
database, one corner a session (``make LEVEL-views``), and ``make
handoff`` was run on the three levels in the eighteenth pass, on the top's
final database.
The positions in this document are
those of the plan that ``flow/floorplan/outline.py`` writes, and the pin
spans are worked out from ``flow/floorplan/place.py``.

The sensor's views were regenerated from ``generate_views.py`` and equal the
committed files. OpenSTA read each of the three Liberty views and timed a
stand-in netlist around the sensor at SS, which gave 60 ps setup, 25 ps hold,
150 ps on ``DROOP`` and 220 ps on ``TEMP`` and ``TVALID``. The hand-off rules
and ``scripts/handoff_manifest.py`` were run on stand-in databases and
parasitics (small files in the formats of the flow), and failed as intended on
a missing SPEF, on a SPEF older than the final database, and on the bad case
in ``tests/cases/handoff_lane_faults``. ``scripts/scan_chain_table.py`` gave the chain
lengths above from the final databases' chain records (eighth pass).
