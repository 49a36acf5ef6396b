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

![top of the seventh pass after the clock tree (run k): the four lanes in two columns with the spine between them, the node store at the south with the top logic west and the east logic east of it, the sensor in the center channel beside the spine, the pass-through stage blocks in the center and south channels at the east with four empty columns under the kept M7 supply pairs, the lane control anchors in diagonal rows in the center channel's west part, fabric_in pins over the pass band on the north edge and fabric_out on the south](runs/cde_top-placed.png)

The design is described in `doc/`, in five documents: the Specification, the
Interface (ports and registers), the Design review, the Integration notes
and the Sensor note.
Runs that decided something are recorded in `runs/`.

## Status

**Not signed off.** RTL freeze was declared at commit c13b3c3; the RTL
changes after it (scan port gating at the top, packed arrays in the lane,
the dispatcher's registered slot-flag reductions) name their reasons in
their commit.

The top is planned within its die-area goal: 335.664 x 544.32 um (182,709
um2, 1.622 tall), an 11.66 um spine and a 10.8 um south channel. In the
seventh pass (`runs/seventh-pass.rst`) every level was rebuilt from the
checkout on a new machine:

* node store: **SIGNOFF PASS** (28 checks, whole run with `--record`,
  variant eco2: setup +7.0 ps SS, hold +1.4 ps FF), the same figures as
  the sixth pass's;
* lane: **SIGNOFF PASS** (28 checks, whole run with `--record`, variant eco:
  setup +8.3 ps SS, hold +6.2 ps FF). Rebuilt, its database before the ECO
  gave run r4's figures exactly (setup -3.9 ps, hold -0.03 ps), and the
  scripted ECO (`make cde_lane-eco`: 8 ps of setup and 6 ps of hold margin,
  every net routed afresh from the guides) the same 28 cell changes;
* top: not detailed-routed. Three changes went into the plan (commit
  00ae64f): every second M7 supply pair stays in the pass band, so that no
  M6 stripe of lanes 1 and 3 runs more than 17.28 um between feeds (the
  design review's G1, about 110 mV by estimate without them), with the
  stage blocks' columns and the `fabric_in` pins kept clear of the pairs;
  the dispatcher's all-idle and free-slot reductions are registered from the
  flags' next state (equal in every cycle, asserted in the bench), so only a
  register output crosses from the spine junction, where placement puts the
  32 flags, to the tree load and the head logic; and the lanes' control
  anchors take the center channel's rows in turn. Built with the partitions'
  views after the tree, setup after the tree's repair went from -264.2 ps on
  4 endpoints (run f, the previous plan) to -8.4 ps on 1 (run k), hold met.
  CUGR overflow is 125, its bottleneck in the north strip, where 552
  `fabric_in` port buffers, each with a via stack from its M5 pin and one to
  its M7 span, stand in 71 x 3.78 um; three arrangements there missed zero
  overflow, and detailed routing waits for it. On the partitions' final
  views (run n) the same plan gives overflow 96 (bottleneck where the spine
  meets the south channel) and setup -139.9 ps on 3 endpoints after the
  tree's repair, the flags' next state to the all-idle register the worst;
  the plan's timing after the tree moves by over 100 ps between global
  placements (runs f to n). No whole run, flat
  timing, IR drop, keep-out or sensor figure exists for this floorplan; the
  figures of the previous floorplan (fcc8ee7) are kept in
  `runs/third-pass.rst`.

Open items stand in `signoff/pending`; the passes are recorded in
`runs/first-full-pass.rst`, `runs/second-pass.rst`, `runs/third-pass.rst`,
`runs/fourth-pass.rst`, `runs/fifth-pass.rst`, `runs/sixth-pass.rst` and
`runs/seventh-pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Testbench on RTL, every level | every run passes | top 16 of 16 (12 runs, the bank-3 arbiter rounds added), lane 15 of 15, node store 15 of 15 | 00ae64f `signoff run --only bench` (top, with the registered slot-flag reductions); whole runs of the sixth pass (lane, node store) | closed |
| Throughput, node-pair tests per 1,000 cycles scaled to 12 columns | at least 800 | 1,128 (846 at 9 columns) | bench workload, 88fba05 | closed |
| Rounding margin never separates touching boxes | proved on random and contact pairs | 30,000 pairs, 0 wrongly separated; fails with the margin at 0 | `model/exact_check.py` | closed |
| Coverage of lines and branches | 90% | lane 100 / 100% (this pass); top 99.85 / 99.79%, node store 100 / 100% (third pass) | lane whole run at ac06d6f; fcc8ee7 | closed |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 28 / 19 (cdcfc15); lane and node store: mutants check passed in their whole runs of this pass | `--only mutants` (top), whole runs | closed |
| Node store, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks: setup +7.0 ps SS, hold +1.4 ps FF | rebuilt at 00ae64f, variant eco2, `signoff run signoff/cde_node_store.toml --record` (seventh pass; edda85c before) | closed |
| Lane, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks: setup +8.3 ps SS, hold +6.2 ps FF | rebuilt at 00ae64f, variant eco, `signoff run signoff/cde_lane.toml --record` (seventh pass; a82a6f8 before) | closed |
| Top, whole sign-off | SIGNOFF PASS | no routed top of this floorplan | | open |
| Top global routing | no overflow | 96 (CUGR) on the partitions' final views (run n); 125 in run k (views after the tree), its bottleneck in the north strip's 552 fabric_in port buffers; 46 to 153 in runs f to m | 00ae64f, runs f to n of `runs/seventh-pass.rst` | open: three arrangements of the strip missed |
| Top setup after the tree (placement parasitics, SS) | met before detailed routing | -139.9 ps on 3 endpoints after the tree's repair, hold met (run n, final partition views); -8.4 ps on 1 (run k, views after the tree); the previous plan built afresh: -264.2 ps on 4 (run f) | 00ae64f, runs n, k and f of `runs/seventh-pass.rst` | open |
| Top outline | within 183,000 um2 at 1.6:1 | 335.664 x 544.32 um, 182,709 um2, 1.622 | `flow/floorplan/outline.py`, ac06d6f | closed |
| Plain top channels | at most 12 um | spine 11.66 um, south channel 10.8 um (plan) | `flow/floorplan/outline.py`, ac06d6f | closed in the plan, not measured on a routed top |
| Top clock balance, flat timing, port budgets | met, both modes, SS and FF | not run on this floorplan | | open |
| Scan shift through every chain | every chain shifts | lane 8 of 8, node store 4 of 4, top 40 of 40 (third pass) | `scripts/scan_shift_sim.py`, fcc8ee7 | closed on the previous databases |
| Four-state run, no unknown control output after reset | none | none in 609 cycles | `scripts/four_state_sim.py`, fcc8ee7 | closed |
| Lane utilization | 52% +- 3 | 54.2% (82,122 cells, taps and macros included) | `make targets TARGET_LEVELS=cde_lane` on the lane ECO database (a82a6f8) | closed |
| Node store utilization | 50% +- 3 | 50.9% (third pass) | `scripts/targets`, fcc8ee7 | closed |
| Partition outlines | lane at most 2:1, node store at most 1.5:1 | 151.6 x 177.1 um (1.168), 205.2 x 146.9 um (1.40) | `scripts/targets` on the lane of ac06d6f; plan | closed |
| Sensor | center within 30 um of the lanes' centroid, keep-outs clean | 21.99 um in the plan; keep-outs not measured on a routed top | `flow/floorplan/outline.py`, ac06d6f | open |
| SLVT share | at most 35% | lane 16.4% (ECO database, a82a6f8), node store 0%, top 8.7% (third pass) | `scripts/targets` | closed |
| Static IR drop, top plus partition | at most 2% on VDD and VDDA | not run on this floorplan (previous floorplan: VDD 1.69%, VDDA 9.29%) | fcc8ee7 | open |
| Cells, lane against its planned size | 75,000 synthesized (sheet estimate 22,000) | 75,212 synthesized, 78,476 placed logic cells | `make cde_lane-synth`, `scripts/targets`, ac06d6f | closed |

The picture above is the top of the seventh-pass plan after the clock tree
(run k, commit 00ae64f, drawn by `scripts/placement_png.sh`); it has not been
routed in detail. `runs/cde_top-routed.png` shows the previous floorplan after routing
(fcc8ee7).

## Cell counts

Synthesized by the flow (ASAP7, LVT/RVT/SLVT at SS, buffers included) and
after routing, against the sheet's estimates and the lane's planned size.
The lane's planned size is about 75,000 synthesized cells (9 columns; the
derivation by unit is in the specification): at 9 columns the
separating-axis unit, the quarter-step pre-test, the transform unit and eight
threads' boxes need it, and nothing was padded or cut (`runs/lane-size.rst`).
Ordering the shift chains by clock-gate group took the lane's hold buffers
from 7,669 to 2,495.

| Level | Sheet | Synthesized | After routing |
|---|---|---|---|
| lane (each of 4) | 22,000 (planned 75,000) | 75,212 (fourth pass) | 78,854 (ECO database of the sixth pass, a82a6f8) |
| node store | 20,000 | 20,645 (this pass) | 28,922 (third pass, fcc8ee7) |
| top, own logic | 12,000 | 10,632 (third pass) | 22,651 (previous floorplan, fcc8ee7) |

Synthesized counts are the flow's synthesis statistics (`make LEVEL-synth`)
or signoff's `synth_cells` (`runs/signoff.csv`), and after-routing counts
those of `scripts/targets` (macros aside).

## CI

`.ci/run` calls `make test`, which took 30 minutes on a clean clone of
commit 00ae64f with an empty HOME (13 passed, 0 failed; the lock check is
not applicable in a clone without the locked limits beside it): the model tests and exact check, the three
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
| `make LEVEL-eco`, `LEVEL-eco2` | the scripted ECO on a routed partition (variant `eco`), and a second round on its database routed afresh (variant `eco2`); `flow/final_variants.txt` names the variant that holds each level's final database |
| `make LEVEL-finish`, `LEVEL-handoff`, `handoff` | one level to GDS; its hand-off views (GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, SDC) in `build/handoff/` |
| `make own-checks` | `targets`, `scan-sim`, `four-state`, `flat-timing` and `flat-timing-test`, the project's own scripts on the built databases |
| `make` | synthesis and placement of the lane and node store, synthesis of the top |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-views` | one level through placement, the clock tree, or its timing views |

`build/` holds every result, and nothing under it is committed.
