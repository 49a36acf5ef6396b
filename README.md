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

![top after the clock tree: four lanes, the node store (south), the pass-through column between the lane pairs and the sensor east of it](runs/cde_top-cts.png)

The design is described in `doc/`, in four documents: the Specification, the
Interface (ports and registers), the Design review and the Integration notes.
Runs that decided something are recorded in `runs/`.

## Status

**Not signed off.** RTL freeze was declared at commit c13b3c3; the RTL
changes after it (scan port gating at the top, packed arrays in the lane)
name their reasons in their commit. The node store gives **SIGNOFF PASS**
after its scripted ECO. The lane was rebuilt on the fixed RTL and routed
clean, but its whole run could not read the final netlist (nets named like
their buffers); the flow now renames them, and the run is to be repeated.
The top is routed with 306 detailed routing violations left after a capped
fourth pass; its GDS, whole sign-off run and flat timing are still to come.
Open items stand in `signoff/pending`; the passes are recorded in
`runs/first-full-pass.rst` and `runs/second-pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Testbench on RTL, every level | every run passes | all pass at every level | this commit, `signoff run --only bench` | closed |
| Throughput, node-pair tests per 1,000 cycles scaled to 12 columns | at least 800 | 1,128 (846 at 9 columns) | bench workload run | closed |
| Rounding margin never separates touching boxes | proved on random and contact pairs | 30,000 pairs, 0 wrongly separated; fails with the margin at 0 | `model/exact_check.py` | closed |
| Coverage of lines and branches | 90% | top 99.85 / 99.79%, lane 100 / 100%, node store 100 / 100% | 5bcb6f8 and the store run of this commit | closed |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 27 / 17, node store pass; lane 25 / 15 after the RTL fix | lane: `signoff run signoff/cde_lane.toml` of 38e3cb9 | open (lane) |
| Node store, whole sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +10.9 ps SS, hold +1.2 ps FF, clock slew 59.3 ps TT, IR, DRC, LVS clean) | 38e3cb9, `signoff run signoff/cde_node_store.toml --record` on the ECO variant | closed |
| Lane, whole sign-off | SIGNOFF PASS | rebuilt lane: setup +9.8 ps SS, hold -26.8 ps on one `scan_in` path; netlist checks could not read the netlist | 38e3cb9, `signoff run signoff/cde_lane.toml` | open |
| Top, whole sign-off | SIGNOFF PASS | not run: routed with 306 violations, GDS pending | | open |
| Top clock balance | partitions and gates at the registers' mean | every sink within 25 ps of the mean at SS; ungated registers 484 to 765 ps at FF | 38e3cb9, flow log 4_1_cts | open at FF |
| Top global routing | no overflow | 36,302 (CUGR), from 57,765 | 38e3cb9 plus the center channel repeaters of this commit | open |
| Flat timing across levels | met, both modes, SS and FF | first pass: setup -331.6 ps, hold -103.7 ps; not rerun | c13b3c3, `make flat-timing` | open |
| Scan shift through every chain | every chain shifts | lane 8 of 8, node store 4 of 4, top 40 of 40 (first pass) | `scripts/scan_shift_sim.py` | open for the rebuilt lane |
| Four-state run, no unknown control output after reset | none | none in 609 cycles | `scripts/four_state_sim.py` | closed |
| Lane utilization | 52% | 55.2% (7,669 hold buffers) | `scripts/targets/layout.py`, rebuilt lane | open |
| Node store utilization | 50% | 50.9% | `scripts/targets`, first pass | closed |
| Outlines | top 1.6:1 tall, lane at most 2:1, node store at most 1.5:1 | 337.4 x 542.2 um (1.607), 151.6 x 177.1 (1.17), 205.2 x 146.9 (1.40), partitions frozen | `scripts/targets` | closed |
| Plain top channels | at most 12 um | south channel 10.8 um | `flow/floorplan/outline.py` | closed at placement |
| Sensor | center within 30 um of the lanes' centroid, keep-outs clean | 29.0 um east; routed keep-out not checked | `scripts/targets` | open |
| SLVT share | at most 35% | lane 15.0%, node store 0% (first pass); top 13.4% (synthesis) | `scripts/targets` | closed for the partitions |
| Static IR drop, top plus partition | at most 2% on VDD and VDDA | node store alone passes; top not run | `signoff` ir check | open |
| Cells against the sheet | lane 22,000, node store 20,000, top 12,000 | lane 86,774, node store 28,919 after routing; top 9,815 at synthesis | `scripts/targets` | open (lane) |

The picture above is the top after the clock tree in the first pass.

## Cell counts

Synthesized by the flow (ASAP7, LVT/RVT/SLVT at SS, buffers included), and
after routing, against the sheet's estimates. The lane is far over its
estimate: at 9 columns the separating-axis unit, the quarter-step pre-test,
the transform unit and eight threads' boxes need it, and nothing was padded
or cut (`runs/lane-size.rst`). Scan hold buffers added 12,357 cells to it
after stitching.

| Level | Sheet | Synthesized | After routing |
|---|---|---|---|
| lane (each of 4) | 22,000 | 75,771 | 88,864 |
| node store | 20,000 | 20,645 | 28,919 |
| top, own logic | 12,000 | 9,815 | not routed |
| unique | 54,000 | 106,231 | |

## CI

`.ci/run` calls `make test`, which took 20.5 minutes on a clean clone of
commit c13b3c3 with an empty HOME (13 passed, 0 failed): the model tests and exact check, the three
levels' lock, design, bench, coverage and mutants, the project's own checks
on their good and bad inputs (`tests/`), the lane through global placement
with its constraint, macro and supply checks, `signoff run --early` at every
level and the floorplan check.

## Using it

Tools: the machine's `signoff` command is the project's sign-off, and only its
`SIGNOFF PASS` counts as signed off. Also needed: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | the CI test command: model tests and the exact check, `signoff run --only lock,design,bench,coverage,mutants` at every level, the own checks' tests, the lane through global placement with its checks, `signoff run --early` at every level, and the floorplan check |
| `make signoff` | every level from the checkout to GDS and hand-off views, a whole `signoff run` at every level, and `make own-checks` |
| `make LEVEL-eco` | the scripted ECO on a routed partition (variant `eco`; `flow/final_variants.txt` names the variant that holds each level's final database) |
| `make LEVEL-finish`, `LEVEL-handoff`, `handoff` | one level to GDS; its hand-off views (GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, SDC) in `build/handoff/` |
| `make own-checks` | `targets`, `scan-sim`, `four-state`, `flat-timing` and `flat-timing-test`, the project's own scripts on the built databases |
| `make` | synthesis and placement of the lane and node store, synthesis of the top |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-views` | one level through placement, the clock tree, or its timing views |

`build/` holds every result, and nothing under it is committed.
