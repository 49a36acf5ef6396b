Sensor note
===========

The droop and thermal sensor (``u_sensor``, 24 x 16 um) is placed in the
center channel with its center 22.0 um east of the four lanes' centroid, the
thermal hot spot (the limit is 30 um). Its placement halo ends at lane 1's
west edge, so the spine runs past it. Its signal pins are on its west edge on
M4, facing the spine, and every pin is sampled or launched on ``core_clk``.

Timing
   The sensor's Liberty views carry the same figures at every corner, so the
   SDC derates its arcs by 10% as for a typical-only view.

   .. list-table::
      :header-rows: 1

      * - Pin
        - Figure
        - Worst slack ``func`` SS
        - Worst slack ``func`` FF
        - Worst slack ``shift``
      * - ``CFG[7:0]``, ``EN``
        - 60 ps setup, 25 ps hold
        - pending, sign-off run of ``cde_top``
        - pending, sign-off run of ``cde_top``
        - pending, sign-off run of ``cde_top``
      * - ``DROOP``
        - 150 ps clock to output, at most 8 fF load
        - pending, sign-off run of ``cde_top``
        - pending, sign-off run of ``cde_top``
        - pending, sign-off run of ``cde_top``
      * - ``TEMP[9:0]``, ``TVALID``
        - 220 ps clock to output, at most 8 fF load
        - pending, sign-off run of ``cde_top``
        - pending, sign-off run of ``cde_top``
        - pending, sign-off run of ``cde_top``

   At 1 ns with 30 ps of uncertainty, ``CFG`` and ``EN`` leave 910 ps for the
   launch and the wire. With the derate, ``DROOP`` is timed at up to 165 ps
   and leaves 805 ps, and ``TEMP`` and ``TVALID`` at up to 242 ps and leave
   728 ps, less the setup of the capturing flip-flop. Hold at the inputs needs
   at least 35 ps of data path beyond the clock skew.

VDDA IR drop
   ``VDDA`` is held to the top's share of the limit, 1.4% (9.8 mV, at most
   4.9 ohm from the bumps to the pin at 2 mA).

   The routes (``flow/pdn/cde_top_sensor.tcl``): ``VDDA`` comes from the
   two bump sites of the bump column over the sensor nearest to it, 40 um
   apart, through a 12 um wide M9 strap under them, which is the block's
   ``VDDA`` pin, and five 1.6 um M8 straps west of it to a grid of the
   pin's own: an M7 strap along the M5 pin and M6 stubs across it every
   0.64 um, with two cuts or more at every crossing. ``VDD`` and ``VSS`` are
   cut from that bump column on M8 and M9. ``VSS`` has the same local grid on
   its pin and two M8 straps east onto the mesh's ``VSS`` M8 straps that the
   keep-out window cut. In the previous floorplan, with one M8 strap for
   each pin and no local grid, the whole run of commit fcc8ee7 read 9.29% on
   ``VDDA`` and 10.24% on ``VSS`` at the sensor.

   .. list-table::
      :header-rows: 1

      * - Figure
        - Limit
        - Result
      * - static IR drop on ``VDDA``
        - 1.4%
        - pending, sign-off run of ``cde_top`` (ir check)
      * - static IR drop on ``VDD``, top and partition together
        - 2%
        - pending, ``make targets`` on the sign-off runs of every level

Keep-out
   No cells or rows lie within 4 um of the sensor, and within 2 um of it no
   shape of any net is drawn on any layer except the sensor's own pin routes.

   .. list-table::
      :header-rows: 1

      * - Check
        - Result
      * - no cells within 4 um
        - pending, ``make targets`` on the routed top
      * - no foreign shapes within 2 um, every layer
        - pending, ``make targets`` on the routed top
      * - center within 30 um of the lanes' centroid
        - 21.99 um in the plan of the fourth pass; pending, ``make targets``
          on the routed top


What was run
   No top of this floorplan has been routed, so every figure above marked
   pending has no run yet. The top was taken to global routing only, in the
   runs of ``runs/fourth-pass.rst``.
