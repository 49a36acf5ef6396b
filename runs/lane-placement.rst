Lane placement
==============

The lane (commit 377e268 RTL: 9 columns, two pairs in flight, eight scan
chains) was synthesized by the flow to 75,771 cells (70,453 without buffers
and ties, 22.2% SLVT) and placed with its two link-tree SRAMs and the stack
along the north edge and every pin on the south edge.

The first placement of this netlist used an outline sized for 20% cell
growth from synthesis and came out at 47.4% utilization against the 52%
target: the lane grew only about 2%, because synthesis had already sized its
logic for speed. The outline now assumes 6% for the lane.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - 162.9 x 180.9
     - 47.4%
     - +55.6
     - 0
   * - 156.8 x 171.2
     - 52.0%
     - +72.4
     - 0

Figures are at SS with ideal clocks and placement parasitics; the worst path
ends at the stack SRAM's data pins. The floorplan check passes every target
(routing layer, outline ratio 1.09, pin sides, macro orientation, scan flops,
1,344 flops a chain over eight chains). ``signoff run --early`` on the placed
database passes lock, placement, exceptions, constrained and sdc. The clock
tree, routing and sign-off were not run in this record.

After the clock tree and the flow's repair (``make cde_lane-cts``), OpenSTA
with propagated clocks and placement parasitics at SS gave a worst setup
slack of +16.4 ps (TNS 0) and a worst hold slack of -8.2 ps at SS; hold is
repaired by the flow at both corners with a 15 ps margin, and the fast-corner
hold figure comes with the routed database.
