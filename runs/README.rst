Runs
====

One row per run that decided something. Figures are at the SS corner
(0.63 V, 100 C) with 5% derates and 30 ps uncertainty unless the record says
otherwise; timing before the clock tree uses ideal clocks and placement
parasitics. Figures that rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area or cells
   * - model throughput, first pre-test (throughput-pretest.rst)
     - cb7ca82
     - model
     - 0.58 tests a cycle
     -
     -
     -
     -
     -
   * - lane first synthesis (lane-size.rst)
     - 1492d99
     - synthesis
     -
     -
     -
     -
     -
     - 61,563 cells
   * - lane timing at synthesis (lane-timing.rst)
     - 226f346
     - synthesis
     - -68.8 to +126.0
     - -3,341 to 0
     -
     -
     -
     - 73,407 cells
   * - node store (node-store-placement.rst)
     - b5b34ba
     - clock tree
     - -3.2
     - -3.2
     - +15.0
     -
     -
     - 20,732 cells, 51%
   * - lane with eight scan chains (lane-placement.rst)
     - 40d2461
     - placement
     - +72.4
     - 0
     -
     -
     -
     - 75,771 cells at synthesis, 52.0%
   * - top placement (cde_top-placement.rst)
     - after b5b34ba
     - placement
     - +91.4
     - 0
     - -12.1
     -
     -
     - 7.4% of the top's own regions
   * - node store, first full pass (first-full-pass.rst)
     - 5bcb6f8
     - GDS, whole sign-off (FAIL)
     - -1
     - -1
     - +1.8 (FF)
     - 0
     - 0
     - 28,919 cells, 50.9%
   * - lane, first full pass (first-full-pass.rst)
     - 5bcb6f8
     - GDS, whole sign-off (FAIL)
     - -12.8
     - -29.8
     - +6.6 (FF)
     - 0
     - 0
     - 88,864 cells, 56.5%
   * - top, first full pass (first-full-pass.rst)
     - this commit
     - detailed routing started
     - -496.9 (after the tree)
     - -8,932
     - +3.5
     - 57,765 (CUGR)
     - 17,031 (first iteration, 30%)
     - 337.4 x 542.2 um
   * - node store ECO, whole run (second-pass.rst)
     - 38e3cb9
     - GDS, SIGNOFF PASS
     - +10.9
     - 0
     - +1.2 (FF)
     -
     - 0
     - 28,919 cells
   * - lane rebuilt on packed arrays (second-pass.rst)
     - 38e3cb9
     - GDS
     - +9.8
     -
     - -26.8
     -
     - 0
     - 86,774 cells, 55.2%
   * - top, stages and shared wires in the center channel (second-pass.rst)
     - this commit
     - detailed routing, four passes
     - -131 (after the tree)
     -
     - -249.6 (flow reading)
     - 36,302
     - 306
     -
   * - lane, whole run on the renamed netlist (third-pass.rst)
     - this commit
     - GDS, whole sign-off (OPEN)
     - +9.8
     - 0
     - -4.3 (FF)
     -
     - 0
     - 83,506 cells, 55.2%
   * - lane ECO for hold (third-pass.rst)
     - this commit
     - stopped in detailed routing
     -
     -
     - +6.0 (flow reading)
     -
     - 13,944 (third pass)
     -
   * - top, first whole run (third-pass.rst)
     - database of ce2d207's flow
     - GDS, whole sign-off (FAIL)
     - -2,444
     - -245,200
     - -624.1
     - 36,302
     - 306 (router), 61 (deck)
     - 22,702 cells
   * - top, run a: slew limit, repair after the tree (third-pass.rst)
     - this commit
     - global routing
     -
     -
     -
     - 99,100
     -
     -
   * - top, run b: port chains rebuilt, node wires anchored (third-pass.rst)
     - this commit
     - global routing
     - -1,602
     - -138,337
     - -128.7 (flow reading)
     - 16,523
     -
     -
   * - top, run c: edge columns, 43.2 um center channel (third-pass.rst)
     - this commit
     - global routing
     - -1,255
     - -94,073
     - -295.5 (flow reading)
     - 12,230
     -
     - 349.5 x 559.4 um
   * - top, runs d and e: every crossing anchored (third-pass.rst)
     - not kept
     - global routing
     - -2,207 and -2,695
     -
     - -1,632 and -1,509
     - 19,729 and 21,387
     -
     -
   * - top, run c routed, whole run (third-pass.rst)
     - this commit
     - GDS, whole sign-off (OPEN)
     - -1,618
     - -93,790
     - -125.7 (FF)
     - 12,230
     - 272 (router), 45 (deck)
     - 22,651 cells, 349.5 x 559.4 um
   * - lane, scripted ECO on run r4, routed afresh (sixth-pass.rst)
     - a82a6f8
     - GDS, whole sign-off (SIGNOFF PASS)
     - +8.3
     - 0
     - +6.2 (FF)
     -
     - 0 (router), deck passed
     - 78,854 cells, 54.2%
   * - top, run a2: planned trees on run v's placement (sixth-pass.rst)
     - e72ddf9
     - global routing
     - -204.2 (after the tree)
     - -526.0 (endpoints)
     - -80.5
     - 54
     -
     -
   * - top, run b: busy flags held in place (sixth-pass.rst)
     - not kept
     - global routing
     -
     -
     -
     - 131,893
     -
     -
   * - top, runs c and d: plan placed afresh, span fix in d (sixth-pass.rst)
     - e72ddf9
     - global routing
     - -337.1 and -342.7 (after the tree)
     -
     - -38.3 and +6.7
     - 3,317 and 3,014
     -
     -
   * - top, run e: run v's placement with every change (sixth-pass.rst)
     - e72ddf9
     - global routing
     - -234.3 (after the tree)
     - -584.3 (endpoints)
     - -53.3
     - 50
     -
     -
   * - lane and node store rebuilt from the checkout, whole sign-off (seventh-pass.rst)
     - 00ae64f
     - GDS, whole sign-off (SIGNOFF PASS, both)
     - +8.3 and +7.0
     - 0
     - +6.2 and +1.4 (FF)
     -
     - 0 (router), deck passed
     -
   * - top, run f: previous plan built afresh (seventh-pass.rst)
     - f8f4c07
     - global routing
     - -264.2 (after the tree's repair)
     - -768.1 (endpoints)
     - +8.0
     - 66
     -
     -
   * - top, runs g to m: band pairs, registered reductions, anchors; density and strip trials (seventh-pass.rst)
     - 00ae64f (run k), others not kept
     - global routing
     - -8.4 (k) to -348.2 (l)
     -
     - met (k)
     - 46 to 2,360 (k: 125)
     -
     -
   * - top, run n: committed plan on the final partition views (seventh-pass.rst)
     - 00ae64f
     - global routing
     - -139.9 (after the tree's repair)
     - -197.8 (endpoints)
     - +8.0
     - 96
     -
     -
   * - top, run o: all-idle flag's next value without the dispatch in its reduction (seventh-pass.rst)
     - not kept
     - global routing
     - -83.9 (after the tree's repair)
     - -166.9 (endpoints)
     - -9.6
     - 180
     -
     -
   * - top, run r: M5 straps stopped short of the partition pins (eighth-pass.rst)
     - 704f702
     - ECO, whole sign-off
     - -81.9
     -
     - -52.8 (FF)
     - 37
     -
     -
   * - top, run t: sensor-grid fixes and the tree stage's leaf split (ninth-pass.rst)
     - 5449551
     - ECO, whole sign-off
     - +4.9
     -
     - -2.9 (FF)
     - 34
     - not read (2 M9 shorts)
     -
   * - top, run u: grid M9 pins cut at the sensor (ninth-pass.rst)
     - ef86ece
     - ECO, whole sign-off
     - +4.7
     -
     - -0.04 (FF)
     - 34
     - 100 markers (VDDA vias)
     - 18,465 cells
   * - top, run v: strip stubs, second sensor VSS strap, INVx13 span drivers, lower control anchors (tenth-pass.rst)
     - f977911
     - ECO, partial sign-off
     - -354.8 (ECO); -166.7 before it
     -
     - -3.1 (FF)
     - 167
     - not read
     -
   * - top, run w: the space flag and its cone in the dispatch loop, pins over their columns (tenth-pass.rst)
     - 17ec528
     - ECO, whole sign-off
     - -763.8 (sensor)
     - -7,684 (endpoints)
     - -58.2 (FF)
     - 232
     - 0 (deck clean)
     - 19,457 cells
   * - top, run x: the flops on the sensor's pins beside it (tenth-pass.rst)
     - c9f55db
     - ECO, partial sign-off
     - -137.3 (ECO); -231.2 before it
     - -1,348 (endpoints)
     - -0.7 (FF)
     - 242
     - not read
     -
   * - top, run x, first ECO round, whole run (eleventh-pass.rst)
     - c53f979
     - ECO, whole sign-off
     - -137.3
     - -1,348 (endpoints)
     - -0.7 (FF)
     - 242
     - 0 (deck clean)
     - 3,304.4 um2 cell area
   * - top, run x, second ECO round: port registers' clock leaves balanced (eleventh-pass.rst)
     - cee8cc7
     - ECO round 2, whole sign-off
     - -175.8
     - -1,083 (endpoints)
     - -5.2 (FF)
     - 242
     - 0 (deck clean)
     - 19,446 cells
   * - top, run y: reset synchronizer at the junction (eleventh-pass.rst)
     - cec7357
     - stopped in detailed routing
     - -355.6 before the tree stage's repair, -95.0 after
     -
     -
     - 184
     -
     -
   * - top, run z: reset synchronizer at the junction, transfer registers by the result port (eleventh-pass.rst)
     - 20c3b24
     - first ECO round, partial sign-off
     - -197.0 (ECO); -184.5 before it
     - -1,387 (endpoints)
     - -11.3 (FF)
     - 140
     - not read
     -
   * - top, run aa: transfer registers over the west logic (twelfth-pass.rst)
     - 152c4f4
     - stopped in detailed routing
     - -513.9 before the tree stage's repair, -117.6 after; -109.9 on the transfer path (probe)
     -
     -
     - 435
     -
     -
   * - top, run ab: reset multiplexer at the junction, transfer registers midway (twelfth-pass.rst)
     - 0992898
     - base, partial sign-off
     - -122.8
     - -969.7 (endpoints)
     - -26.2 (FF)
     - 321
     - 0 violations in detailed routing
     -
   * - top, run ab, first ECO round (twelfth-pass.rst)
     - 0992898
     - ECO, whole sign-off (not recorded)
     - -119.4
     - -347.3 (endpoints)
     - met
     - 321
     - 0 (deck clean)
     - 3,232.3 um2 cell area
   * - top, run ab, second ECO round with leaf balancing (twelfth-pass.rst)
     - e9d721d
     - ECO round 2, partial sign-off
     - -52.6
     - -314.2 (endpoints)
     - -12.6 (FF)
     - 321
     - 80 violations left in routing
     -
   * - top, run ab, second ECO round, span repeaters alone (twelfth-pass.rst)
     - e0d7882
     - ECO round 2, whole sign-off
     - -69.8
     - -337.0 (endpoints)
     - -0.7 (FF)
     - 321
     - 0 (deck clean)
     - 19,224 cells
   * - top, run ac: east column closed to M3 to M6 (trial, not committed; twelfth-pass.rst)
     - 0992898 and a trial grid script
     - stopped in detailed routing (65 violations from the 30th pass)
     - -124.6 after the tree stage's repair
     -
     -
     - 405
     -
     -
   * - top, tree stage trials ctsB and ctsC on run ab's placement (thirteenth-pass.rst)
     - 02532f1 (ctsC's settings)
     - tree stage
     - port registers +50.1 (ctsB), +27.3 (ctsC) against the mean, placement estimates
     -
     -
     -
     -
     -
   * - top, run ad: result word anchored, leaves re-hung and fed (thirteenth-pass.rst; two earlier starts stopped)
     - e6d5ad2
     - base, partial sign-off
     - -186.7
     - -1,257 (endpoints)
     - -26.3 (FF)
     - 1,023
     - 0 violations in detailed routing
     -
   * - top, run ad, first ECO round (thirteenth-pass.rst)
     - e6d5ad2
     - ECO round 1, partial sign-off
     - -122.7
     - -521.9 (endpoints)
     - met
     - 1,023
     -
     -
   * - top, run ad, second ECO round (thirteenth-pass.rst; a first attempt stopped at global_connect after routing)
     - 5ca7775
     - ECO round 2, whole sign-off (SIGNOFF OPEN, 27 passed)
     - -81.4
     - -81.4 (endpoints)
     - -0.1 (FF)
     - 1,023
     - 0 (deck clean)
     - 19,122 cells
   * - top, run ad, third ECO round (trial, not the final database; thirteenth-pass.rst)
     - 26590ac
     - ECO round 3, partial sign-off
     - +3.0
     - 0
     - -0.13 (FF)
     - 1,023
     -
     -
   * - top, run ad, third ECO round, first start (fourteenth-pass.rst)
     - bb5dfb3 (without ECO_SPAN_SLACK)
     - ECO round 3, partial sign-off
     - -8.6
     - -8.6 (endpoints)
     - +2.7 (FF)
     - 1,023
     -
     -
   * - top, run ad, third ECO round (fourteenth-pass.rst; the final database)
     - bb5dfb3
     - ECO round 3, whole sign-off (SIGNOFF OPEN, 28 passed)
     - +16.5
     - 0
     - +2.7 (FF)
     - 1,023
     - 0 (deck clean)
     - 19,215 cells
   * - make signoff from a clean clone, release bars (fourteenth-pass.rst; stopped at the pass's end)
     - e5127f3
     - node store's second ECO round
     -
     -
     -
     -
     -
     - node store base and first ECO round the same netlists as the final ones
   * - top, trial round of the partition pads from eco3 (fourteenth-pass.rst; not the final database)
     - a06b58f
     - ECO trial, partial sign-off and flat func timing
     - +16.3 (flat +1.3)
     - 0
     - +2.7 (FF)
     - 1,023
     -
     -
   * - node store, rebuilt on the new machine, variant eco2 (fifteenth-pass.rst)
     - cab8fb9 inputs, whole run at 5b03346
     - ECO round 2, whole sign-off (SIGNOFF PASS, 29 passed)
     - +7.2
     - 0
     - +3.1 (FF)
     -
     - 0 (deck clean)
     - 3,800 um2 cells
   * - lane, rebuilt on the new machine, base (fifteenth-pass.rst)
     - cab8fb9 inputs
     - routed, partial sign-off
     - -3.9
     - -5.2 (2 endpoints)
     - -0.03 (FF)
     -
     -
     - 75,212 cells at synthesis
   * - lane, rebuilt on the new machine, variant eco (sixteenth-pass.rst)
     - b5d16ce
     - ECO round, whole sign-off (SIGNOFF PASS, 29 passed)
     - +4.9
     - 0
     - +5.8 (FF)
     -
     - 0 (deck clean)
     - 78,854 cells placed
   * - top of the mended RTL, base (sixteenth-pass.rst)
     - 529ea61 RTL
     - routed, partial sign-off
     - -641.1 (sensor route)
     -
     - -15.1 (FF)
     - 364
     - 0 routing violations
     - 11,222 cells at synthesis
   * - top of the mended RTL, second ECO round (sixteenth-pass.rst)
     - dba606c
     - ECO round 2, partial sign-off
     - -72.0
     -
     - -0.3 (FF)
     - 364
     - 0 routing violations
     -
   * - top of the mended RTL, third ECO round (seventeenth-pass.rst)
     - ae0e9ad; whole run at 6fc02e3
     - ECO round 3, whole sign-off (SIGNOFF FAIL on levels alone, 27 passed; flat -12.0)
     - +7.8
     - 0
     - +6.0 (FF)
     - 364
     - 0 (deck clean)
     - 19,613 cells
   * - top of the mended RTL, third ECO round, whole run again (eighteenth-pass.rst)
     - 25233ce
     - ECO round 3, whole sign-off (SIGNOFF OPEN, 28 passed)
     - +7.8
     - 0
     - +6.0 (FF)
     - 364
     - 0 (deck clean)
     - 19,613 cells
   * - top of the mended RTL, fourth ECO round (eighteenth-pass.rst; the final database)
     - fcc2ca4
     - ECO round 4, whole sign-off (SIGNOFF OPEN, 28 passed; flat +4.9)
     - +7.9
     - 0
     - +6.5 (FF)
     - 364
     - 0 (deck clean)
     - 19,612 cells
   * - make -j 3 signoff from a clean clone (nineteenth-pass.rst; not ended when the pass landed)
     - 7405d84
     - top's global placement; node store whole sign-off (SIGNOFF PASS, 28 passed); lane's whole run going
     - node store +7.2
     - 0
     - +3.1 (FF)
     -
     - 0 (deck clean)
     - every figure compared with a record the same
