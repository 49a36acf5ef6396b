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
        - setup +310.0 ps, hold +159.3 ps
        - setup +538.7 ps, hold +63.9 ps
        - not timed in this pass
      * - ``DROOP``
        - 150 ps clock to output, at most 8 fF load
        - setup +497.8 ps, hold +293.0 ps
        - setup +614.1 ps, hold +229.1 ps
        - not timed in this pass
      * - ``TEMP[9:0]``, ``TVALID``
        - 220 ps clock to output, at most 8 fF load
        - setup +387.8 ps, hold +328.3 ps
        - setup +530.5 ps, hold +270.3 ps
        - not timed in this pass

   The slacks are of the top's ECO database of run r (eighth pass, not
   signed off), read with signoff's parasitics and constraints of ``func``
   at SS and FF, one corner a session, by an OpenROAD query written for the
   reading and not committed (worst of each pin group; CFG and EN
   together, TEMP and TVALID shown by their worse). Shift mode was not timed
   for the sensor's pins in this pass.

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
   same local grid on its pin and one M8 strap east onto the mesh's ``VSS``
   M8 strap that the keep-out window cut; the VDDA column takes one of the
   two ``VSS`` bump sites nearest the sensor, so its ground comes from bumps
   40 um away. In the previous floorplan, with one M8 strap for
   each pin and no local grid, the whole run of commit fcc8ee7 read 9.29% on
   ``VDDA`` and 10.24% on ``VSS`` at the sensor.

   .. list-table::
      :header-rows: 1

      * - Figure
        - Limit
        - Result
      * - static IR drop on ``VDDA``
        - 1.4%
        - 0.71% (4.98 mV), ir check of the whole sign-off run on the top's
          ECO database of run u (ninth pass; 4.87% in run r, whose grid drew
          the M8 straps with swapped corners)
      * - static IR drop on ``VSS`` at the sensor
        - 1.4%
        - 1.51% (10.6 mV), the same run: over the limit
      * - static IR drop on ``VDD``, top and partition together
        - 2%
        - 2.278% with the lane, 2.292% with the node store (top 2.024% in
          the north strip, run u's ECO database; ``make targets``, ninth
          pass): over the limit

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
        - 0 signal shapes off the sensor's own pin routes (20,547 routed
          nets read), 0 VDD or VSS shapes off its own VSS route (pass)
      * - center within 30 um of the lanes' centroid
        - 21.99 um (pass)

   From ``make targets`` on the top's ECO database of run u (ninth pass,
   ``runs/ninth-pass-targets.txt``).


What was run
   The pin slacks above are of run r's ECO database (eighth pass); the
   supply drops and keep-outs are of run u's (ninth pass), the top's final
   database, routed with no violation and put through its scripted ECO, not
   signed off (``runs/ninth-pass.rst``). Its routing and lvs checks pass;
   its drc check finds 100 markers at the ``VDDA`` M8-to-M9 via arrays,
   fixed in the plan (commit 08ee587) and not rerun. Shift-mode slack at
   the sensor's pins was not read, nor the pin slacks on run u.
