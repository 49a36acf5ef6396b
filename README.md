# bidasoa-cde

An OBB-tree collision detection engine for a motion-planning SoC, in ASAP7 at a
1.0 GHz core clock. For each pose of a robot arm (one 256-bit job beat a
link), the engine walks the link's box tree against a 1,024-node environment
tree with a conservative fixed-point separating-axis test, and returns one
32-bit result word: collision or free, with error flags. The top level
`cde_top` holds the dispatcher, result port, early-exit combine, droop stall,
AXI4-Lite registers, sensor interface and a 552-bit pass-through, over two
hardened partitions: four test lanes (`cde_lane`) and one node store
(`cde_node_store`), with 20 SRAM macros and a black-box droop and thermal
sensor.

![placed top, with the four lanes, the node store (south east), the top logic (south west) and the sensor in the centre channel](runs/cde_top-placed.png)

The design is described in `doc/`, in four documents: the Specification, the
Interface (ports and registers), the Design review and the Integration notes.
Runs that decided something are recorded in `runs/`.

## Status

**Not signed off.** The RTL, the reference model and the testbench are
complete at full size. Every level has been placed at full size with its
setup timing closed at SS (ideal clocks, placement parasitics), and the lane
and node store have been taken through the clock tree. No level has been
routed, so no whole `signoff run` exists yet, and the top's global routing
is congested in its channels. Open items stand in
`signoff/pending`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Testbench on RTL, every level | 12 runs pass | 12 of 12 at top, lane and node store | b962d7b (top), 377e268 (lane, node store), `signoff run --only lock,design,bench` | closed |
| Throughput, node-pair tests per 1,000 cycles scaled to 12 columns | at least 800 | 1,128 (846 at 9 columns) | 601815f, bench workload run | closed |
| Rounding margin never separates touching boxes | proved on random and contact pairs | 30,000 pairs, 0 wrongly separated; fails with the margin at 0 | cb7ca82, `model/exact_check.py` | closed |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 24 / 17 (b962d7b), lane 24 / 15, node store 27 / 15 (783f266) | `signoff --only mutants` | open (top, lane) |
| Lane cells at synthesis | about 22,000; at most 66,000 logic cells (1.5 x locked 44,000) | 75,771 cells, 70,453 logic (9 columns) | 377e268, flow synthesis | open |
| Node store cells | about 20,000 | 20,732 | b5b34ba, flow synthesis | closed |
| Top's own cells | about 12,000 | 9,815 | b5b34ba, flow synthesis | closed |
| `MULT_COLUMNS` | 9 to 16, nearest 22,000 lane cells | 9 | df4cb7c | closed |
| Node store placed WNS at SS | at least -50 ps | +52.6 ps (placement), -3.2 ps after the clock tree | b5b34ba, flow | closed at placement |
| Lane placed WNS at SS | at least -50 ps | +72.4 ps, TNS 0 (ideal clocks, placement parasitics); +16.4 ps after the clock tree | 40d2461, flow placement and CTS | closed at placement |
| Top placed WNS at SS | at least -50 ps | +91.4 ps, TNS 0 (-836.7 ps at the first placement) | b962d7b, flow placement (`runs/cde_top-placement.rst`) | closed at placement |
| Node store utilization | 50% | 49.4% placed, 51% after the tree, outline 205.2 x 146.9 um (ratio 1.40) | b5b34ba, `scripts/check_floorplan.py` | closed |
| Lane utilization | 52% | 52.0% placed, outline 156.8 x 171.2 um (ratio 1.09) | 40d2461, `scripts/check_floorplan.py` | closed at placement |
| SLVT share | at most 35% | lane 22.2%, node store 0%, top 13.4% at synthesis | flow synthesis | closed at synthesis |
| Scan chains | at most about 1,500 flops | lane 8 chains of about 1,300, node store 4 of 955 | 377e268 | not stitched |
| `signoff run --early` (constraints, exceptions, taps) | pass at every level | PASS at top, lane (placed) and node store | 40d2461 and later, CI | closed |
| Routing, DRC, LVS, IR drop, sign-off timing | the locked limits | not run | | open |

## Cell counts

Synthesized by the flow (ASAP7, LVT/RVT/SLVT at SS, buffers included),
against the sheet's estimates. The lane is far over its estimate: at 9
columns the separating-axis unit, the quarter-step pre-test, the transform
unit and eight threads' boxes need it, and nothing was padded or cut
(`runs/lane-size.rst`).

| Level | Sheet | Synthesized | Placed |
|---|---|---|---|
| lane (each of 4) | 22,000 | 75,771 | 76,770 |
| node store | 20,000 | 20,732 | 27,653 |
| top, own logic | 12,000 | 9,815 | placed on a 329.6 x 531.4 um outline (1.61:1) |
| unique | 54,000 | 106,318 | |
| all placed | about 120,000 | | about 344,000 with the top's own |

## CI

`.ci/run` calls `make test` and took 19 minutes on a clean clone of commit
40d2461 (12 passed, 0 failed): the model tests and exact check, the three
levels' lock, design, bench and mutants, the lane through global placement
with its constraint, macro and supply checks, `signoff run --early` at every
level and the floorplan check.

## Using it

Tools: the machine's `signoff` command is the project's sign-off, and only its
`SIGNOFF PASS` counts as signed off. Also needed: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | the CI test command: model tests and the exact check, `signoff run --only lock,design,bench,mutants` at every level, the lane through global placement with its checks, `signoff run --early` at every level, and the floorplan check |
| `make` | synthesis and placement of the lane and node store, synthesis of the top |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-views` | one level through placement, the clock tree, or its timing views |

`build/` holds every result, and nothing under it is committed.
