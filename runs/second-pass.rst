Second pass: clock balance, channels, node store ECO, lane rebuild
=================================================================

Figures are from the runs of commit 38e3cb9 and the commit that records
them, on the databases in ``build/``. Top figures are the flow's (SS,
placement parasitics after the tree; CUGR after global routing).

Top clock tree
--------------

After the first pass the partitions' clock pins arrived at 468 to 523 ps,
clock gate outputs at 460 to 577 ps, AXI registers at 154 to 245 ps and
the other core registers at 395 to 660 ps. With the partitions' own 206 to
352 ps of latency, the top's registers ran 200 to 400 ps ahead of the
partitions', and repair put about 7,100 hold cells in the top, 5,057 of
them in the top logic region.

``flow/scripts/clock_balance.tcl`` now runs after the tree. Partitions hang
from the nets between the clock port and the root buffer, through a buffer
of their own; clock gates, leaf buffers and registers hung on trunk nets
move to the tree net whose arrival fits; each is then padded with buffers
to the mean arrival of the ungated registers, and the root buffer is
delayed for the latest partition (6 stages). Every sink ends within 25 ps
of the mean at SS. The balance holds at SS only: at FF, read alone, the
ungated registers spread over 484 to 765 ps, because padding is cell delay
and the long branches are wire.

The tool crashed twice (an assertion in the timer) while the script read
arrivals between its own netlist edits, and once on a buffer that the
tree's repair had replaced; arrivals are now read before any edit, and
sinks are looked up by name on every pass.

Top channels
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - CUGR wire overflow
     - South channel M4 excess (tracks, guide count)
   * - first pass
     -
     - 57,765
     - 19,257
   * - 4
     - clock balance, scan ports gated
     - 59,721
     -
   * - 5
     - both pass-through stages in the center channel
     - 48,555
     - 17,101
   * - 6
     - wires shared by lanes 1 and 3 run through the center channel
     - 36,302
     - 7,153

The south channel's horizontal wiring (103,000 um at run 5) was mostly the
dispatcher's pose wires to lanes 1 and 3 (45,000 um) and the pass-through's
stage 2 to its south pins (19,000 um). Run 6 still carries 34,000 um of pose
wires that feed all four lanes, and 25,000 um of stage 2 repeaters that the
legalizer moved off the partitions. Detailed routing of run 6, stopped
after its fourth pass, left 13,500, 2,115, 1,400 and 306 violations.

Scan ports
----------

``scan_out[13]`` missed setup by 496.9 ps in functional mode, from chain
ends deep in lanes 1 and 3. The partitions' scan inputs and outputs are now
gated by ``scan_en`` in the top's RTL, the stitcher gates the top's own
chain ends and puts a buffer at every scan port, and the flow's merged mode
times the scan ports at the shift period.

Node store ECO
--------------

``flow/scripts/eco.tcl`` ran on the routed node store (variant ``eco``): one
clock leaf resized (BUFx12 to BUFx24), three scan port buffers, five hold
cells resized for slew and setup, 9 cells moved by at most 2.7 um, detailed
routing 243 to 0 violations in 24 minutes at 16.5 GB. A first attempt
resized a leaf that was already under the limit, clocked an SRAM 51 ps
earlier and broke setup by 25.6 ps; only leaves over the limit are resized
now.

.. list-table::
   :header-rows: 1

   * - Node store, whole run
     - First pass
     - After ECO
   * - verdict
     - FAIL
     - SIGNOFF PASS (recorded in ``runs/signoff.csv``)
   * - setup, SS
     - -1.0 ps
     - +10.9 ps
   * - hold, FF
     - +1.8 ps
     - +1.2 ps
   * - clock slew, TT
     - 67.2 ps
     - 59.3 ps
   * - data slew
     - 0.365 ns
     - 0.305 ns

Lane rebuild
------------

The lane was rebuilt on the packed-array RTL, inside its frozen outline,
with leaf splitting for far registers, slew and setup margins of 10 ps and a
hold margin of 8 ps. Hold cells after the tree fell from 12,357 to 7,669,
and utilization from 56.5% to 55.2% (target 52% +- 3, still missed).
Detailed routing ended with no violation. Its whole run could not read the
final netlist: buffers and their output nets had been given one name, which
makes a wire and a cell alike. The flow now renames such nets before the
final report, and the hooks name nets apart; the run is to be repeated.
Until then the rebuilt lane's figures are setup +9.8 ps at SS, hold -26.8 ps
on one ``scan_in[0]`` path, and mutants 25 of 30 caught (85% needed).
