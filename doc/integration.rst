Integration notes
=================

``cde_top`` is a hard macro of 349.5 x 559.4 um with its job, tree-load,
AXI4-Lite, clock, reset and test pins on the west edge, the result pins on
the east edge, and the fabric pass-through entering north and leaving south.
It uses every metal layer up to M9, so nothing of the SoC may route over it.
The ports and registers are given in the interface document, and the sizes,
clocks and budgets are derived in the specification.

Hand-off views
--------------

The Makefile builds every view from the signed-off databases. Liberty and SPEF
are given at the SS and FF corners, and SDC for the ``func`` and ``shift``
modes.

.. list-table::
   :header-rows: 1

   * - View
     - ``cde_top``
     - ``cde_lane``
     - ``cde_node_store``
     - ``droop_thermal_sensor``
   * - GDS
     - yes
     - yes
     - yes
     - no (black box)
   * - LEF (abstract)
     - yes
     - yes
     - yes
     - yes
   * - Liberty
     - SS, FF
     - SS, FF
     - SS, FF
     - SS, TT, FF
   * - netlist
     - yes
     - yes
     - yes
     - stub
   * - SPEF
     - SS, FF
     - SS, FF
     - SS, FF
     - none
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``shift`` (partition budgets)
     - ``func``, ``shift`` (partition budgets)
     - none

The GDS of ``cde_top`` contains both partitions, but not the sensor, which
the SoC merges from the analog team's own layout. Figures that rest on the
SRAMs' typical-only Liberty views are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0 GHz
     - from the SoC's core clock tree, 10 ns from the tester in ``shift``
   * - ``axi_clk_en``
     - every other core cycle
     - high in the core cycle that ends at each rising edge of the SoC's AXI
       clock, launched from a ``core_clk`` rising edge
   * - ``fabric_clk``
     - 1.0 GHz
     - the perception fabric's clock, asynchronous to ``core_clk``

The block makes its AXI clock from ``core_clk`` through ``u_axi_clock_gate``,
so the AXI4-Lite ports are timed against the rising edges of ``core_clk``
that the enable lets through. These must be the edges of the SoC's AXI clock.
``axi_clk_en`` reaches the gate's latch with only buffers in between, and its
setup and hold are checked at that latch. The waveform is in the interface
document (section The AXI clock). ``axi_clk_en`` must keep running while
``axi_rst_n`` is asserted.

The port budgets are those of the specification's limits: job and tree load
450 ps in, result 400 ps out, AXI4-Lite 1,000 ps each way, pass-through 500 ps
each way, all with 0 ps minimum input delay.

Resets
------

The minimum lengths of ``core_rst_n`` and ``axi_rst_n``, with the clocks
running, are given in the interface document (section Resets). Either reset
can be asserted alone. The AXI4-Lite slave keeps responding during a core
reset.

The pass-through has no reset. The fabric's own reset must flush the two
stages inside the block, so the fabric must hold its bus valid signals low for
two ``fabric_clk`` cycles after that reset.

Test
----

The 40 scan chains appear as ``scan_in[39:0]`` and ``scan_out[39:0]``, with
``scan_en`` and ``scan_mode``. In ``shift`` the tester drives ``core_clk`` and
``fabric_clk`` at 100 MHz, and ``scan_in[39]`` is the fabric chain, which
shifts on ``fabric_clk``. ``scan_mode`` bypasses the reset synchronizers, so
the tester drives the resets directly.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Feeds
     - Bumps
   * - ``VDD``
     - all digital logic and SRAMs, 0.7 V
     - on the 40 um grid over the block
   * - ``VSS``
     - all logic and the sensor
     - on the 40 um grid over the block
   * - ``VDDA``
     - the sensor only, 0.7 V at 2 mA
     - two dedicated bumps next to the sensor

The grid assumes bumps on a 40 um grid, each a 16 um pad on M9 that the
block's M9 mesh reaches at several feed points. ``VDDA`` is never joined to
``VDD`` inside the block, and the SoC must not join them either. ``VSS`` is
shared.

Pass-through routing
--------------------

The 552 pass-through bits run on M7 from the north pins to both stages in
the center channel, then over lane 2 and the node store to the south pins,
through their port buffers in the south channel. The column lies between the
inner node pins of lanes 0 and 2 and the west edge of the sensor's keep-out,
and the block's ``fabric_in`` and ``fabric_out`` pins sit in line with it. The
fabric's own routes must meet the 500 ps budgets outside the block.

Sensor note
-----------

The droop and thermal sensor (``u_sensor``, 24 x 16 um) is placed in the
center channel, with its center within 30 um of the four lanes' centroid. Its
signal pins are on its west edge on M4, and every pin is sampled or launched
on ``core_clk``.

Timing
   The sensor's Liberty views carry the same figures at every corner.

   .. list-table::
      :header-rows: 1

      * - Pin
        - Figure (SS, TT, FF)
        - Worst slack ``func`` SS
        - Worst slack ``func`` FF
        - Worst slack ``shift``
      * - ``CFG[7:0]``, ``EN``
        - 60 ps setup, 25 ps hold
        - to be filled from the sign-off runs
        - to be filled from the sign-off runs
        - to be filled from the sign-off runs
      * - ``DROOP``
        - 150 ps clock to output, 8 fF load
        - to be filled from the sign-off runs
        - to be filled from the sign-off runs
        - to be filled from the sign-off runs
      * - ``TEMP[9:0]``, ``TVALID``
        - 220 ps clock to output, 8 fF load
        - to be filled from the sign-off runs
        - to be filled from the sign-off runs
        - to be filled from the sign-off runs

   At 1 ns, with 30 ps of uncertainty, ``CFG`` and ``EN`` leave 910 ps for the
   launch and the wire, ``DROOP`` 820 ps and ``TEMP`` 750 ps, less the setup
   of the capturing flip-flop. Hold at the inputs needs at least 35 ps of
   data path beyond the clock skew.

VDDA IR drop
   VDDA is held to the top's share of the IR-drop limit, 1.4% (9.8 mV at
   0.7 V). At 2 mA this allows at most 4.9 ohm from the two bumps to the
   sensor's pin.

   .. list-table::
      :header-rows: 1

      * - Figure
        - Limit
        - Result
      * - static IR drop on VDDA
        - 1.4%
        - to be filled from the top IR run (planned)
      * - static IR drop on VDD at the top
        - 1.4%
        - to be filled from the top IR run (planned)

Keep-out
   No cells are placed within 4 um of the sensor. Within 2 um of it no signal
   or power shape of any net is drawn on any layer, except the routes to the
   sensor's own pins: the signal routes on M4 from the west, a VSS route of
   its own from outside the window, and the VDDA straps. The VDD and VSS mesh
   has a hole over the window, which the top's IR run includes. The SoC must
   draw nothing over the window either.

   .. list-table::
      :header-rows: 1

      * - Check
        - Result
      * - no cells within 4 um
        - to be filled from the keep-out check (planned)
      * - no foreign shapes within 2 um, every layer
        - to be filled from the keep-out check (planned)
      * - center within 30 um of the lanes' centroid
        - to be filled from the floorplan check
