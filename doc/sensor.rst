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
        - ``func`` SS, setup / hold
        - ``func`` FF, setup / hold
        - ``shift`` SS, setup / hold
        - ``shift`` FF, setup / hold
      * - ``CFG[7:0]``, ``EN``
        - 60 ps setup, 25 ps hold
        - +698.0 / +111.6 ps
        - +810.2 / +38.9 ps
        - +9698.0 / +111.6 ps
        - +9810.2 / +38.9 ps
      * - ``DROOP``
        - 150 ps clock to output, at most 8 fF load
        - +739.8 / +143.0 ps
        - +768.2 / +132.6 ps
        - +9739.8 / +143.0 ps
        - +9768.2 / +132.6 ps
      * - ``TEMP[9:0]``, ``TVALID``
        - 220 ps clock to output, at most 8 fF load
        - +660.7 / +194.9 ps
        - +688.7 / +190.1 ps
        - +9660.7 / +194.9 ps
        - +9688.7 / +190.1 ps

   The slacks are of the top's final database (the mended RTL's layout
   after the fourth round of its ECO, variant eco4, eighteenth pass, not
   signed off), read by ``scripts/sensor_slack.sh`` from the whole sign-off
   run of that database (its parasitics and constraints, one mode and
   corner a session; ``runs/eighteenth-pass-sensor-slack.txt``), the worst
   of each pin group.
   Its capacitance check passes; in run x of the eleventh pass the sensor's
   outputs loaded 4.4 fF at most (``TVALID``) against 8 fF. The
   flops on the sensor's pins stand in one column beside its west edge
   (commit c9f55db). In run w, before that change, global placement had
   taken them to the top logic, about 300 um away: ``TEMP[7]`` drove 95.5 fF
   and ``TVALID`` 79.1 fF against the 8 fF limit, and setup missed by 763.8
   ps on ``TEMP`` and 398.8 ps on ``CFG`` at SS (same file).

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
   apart, through three 1.6 um M9 straps at a 4 um pitch under them (M9 is
   at most 2 um wide), which are the block's ``VDDA`` pin, and five 1.6 um
   M8 straps west of it to a grid of the
   pin's own: an M7 strap along the M5 pin and M6 stubs across it every
   0.64 um, with two cuts or more at every crossing. ``VDD`` and ``VSS`` are
   cut from that bump column on M8 and M9, their M9 pins too. ``VSS`` has the
   same local grid on its pin and two M8 straps east onto the mesh's ``VSS``
   M8 straps that the keep-out window cut (one until the tenth pass, which
   dropped 1.51%); the VDDA column takes one of the two ``VSS`` bump sites
   nearest the sensor, so its ground comes from bumps 40 um away. In the previous floorplan, with one M8 strap for
   each pin and no local grid, the whole run of commit fcc8ee7 read 9.29% on
   ``VDDA`` and 10.24% on ``VSS`` at the sensor.

   .. list-table::
      :header-rows: 1

      * - Figure
        - Limit
        - Result
      * - static IR drop on ``VDDA``
        - 1.4%
        - 0.72% (5.01 mV), ir check of the whole sign-off run on the top's
          final database (eighteenth pass)
      * - static IR drop on ``VSS`` at the sensor
        - 1.4%
        - 1.05% (7.35 mV), the same run
      * - static IR drop on ``VDD``, top and partition together
        - 2%
        - 1.521% with the lane, 1.535% with the node store (top 1.267% in
          the north strip, the final database; ``make targets``,
          eighteenth pass)

Keep-out
   No cells or rows lie within 4 um of the sensor, and within 2 um of it no
   shape of any net is drawn on any layer except the sensor's own pin routes.

   .. list-table::
      :header-rows: 1

      * - Check
        - Result
      * - no cells within 4 um
        - 0 instances (pass)
      * - no foreign shapes within 2 um, every layer
        - 0 signal shapes off the sensor's own pin routes (21,706 routed
          nets read), 0 VDD or VSS shapes off its own VSS route (pass)
      * - center within 30 um of the lanes' centroid
        - 21.99 um (pass)

   From ``make targets`` on the top's final database (eighteenth pass,
   ``runs/eighteenth-pass-targets.txt``).


What was run
   Every figure is of the top's final database, the mended RTL's layout
   after the fourth round of its ECO (eighteenth pass), whose whole sign-off
   run gives SIGNOFF OPEN: 28 checks pass, among them slack, routing, lvs,
   drc, ir and clocks, and electrical is open on its pending row
   (``runs/eighteenth-pass-top-signoff.txt``). The database is not signed
   off.
