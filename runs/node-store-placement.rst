Node store through placement and clock tree
===========================================

The node store was synthesized with the flow's settings (20,732 cells with
buffers; the LVT/RVT/SLVT mix gave 40.3% SLVT, over the 35% limit, so the
node store maps to LVT and RVT only), placed on a 205.2 x 146.9 um outline
with its eight SRAMs in one row along the south edge, and taken through
clock tree synthesis and repair.

The first placement showed -104 ps on every scan flop's SE pin:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   650.0  650.0 v input external delay
   ...     975.1 v place6956/Y (BUFx10_ASAP7_75t_L)   fanout 71
   -103.9   slack (VIOLATED)

The flow's own constraint mode had given ``scan_en`` the 650 ps partition
budget at 1 GHz. In both sign-off modes ``scan_en`` is held by case
analysis, so the flow now leaves it free for hold repair of the shift paths
and bounds it with a 10 ns maximum delay.

.. list-table::
   :header-rows: 1

   * - Stage (SS, ideal clocks at placement)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
   * - placement, first constraints
     - -103.9
     - -129,359
     -
     - 49.4%
   * - placement
     - +52.6
     - 0
     -
     - 49.4%
   * - clock tree and repair
     - -3.2
     - -3.2
     - +15.0 (2,592 hold buffers)
     - 51%

The -3.2 ps endpoint after the tree is one ``load_data`` input, slowed by a
hold buffer. Not yet done: chain stitching, routing and sign-off.
