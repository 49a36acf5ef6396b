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

![the top of run t after its ECO's routing, signal wires drawn and supplies hidden: the four lanes in two columns with the spine between them, the node store at the south with the top logic west and the east logic east of it, the sensor in the center channel beside the spine, M7 spans over the lanes (the pass-through band over lanes 1 and 3 at the east, the node crossings and control spans over lanes 2 and 0 at the west)](runs/cde_top-routed.png)

The design is described in `doc/`, in five documents: the Specification, the
Interface (ports and registers), the Design review, the Integration notes
and the Sensor note.
Runs that decided something are recorded in `runs/`.

## Status

**Not signed off.** RTL freeze was declared at commit c13b3c3; the RTL
changes after it (scan port gating at the top, packed arrays in the lane,
the dispatcher's registered slot-flag reductions, and in the ninth pass the
assertions' reset gate, which synthesis does not read) name their reasons
in their commit.

The top is planned within its die-area goal: 335.664 x 544.32 um (182,709
um2, 1.622 tall), an 11.66 um spine and a 10.8 um south channel. In the
seventh pass (`runs/seventh-pass.rst`) every level was rebuilt from the
checkout on a new machine:

* node store: **SIGNOFF PASS** (28 checks, whole run with `--record`,
  variant eco2: setup +7.0 ps SS, hold +1.4 ps FF), the same figures as
  the sixth pass's; whole run again in the ninth pass after the assertion
  change: **SIGNOFF PASS**, 29 checks (record among them);
* lane: **SIGNOFF PASS** (28 checks, whole run with `--record`, variant eco:
  setup +8.3 ps SS, hold +6.2 ps FF). Rebuilt, its database before the ECO
  gave run r4's figures exactly (setup -3.9 ps, hold -0.03 ps), and the
  scripted ECO (`make cde_lane-eco`: 8 ps of setup and 6 ps of hold margin,
  every net routed afresh from the guides) the same 28 cell changes; whole
  run again in the ninth pass after the assertion change: **SIGNOFF PASS**,
  29 checks;
* top: **routed with no violation**, not signed off. The eighth pass
  (`runs/eighth-pass.rst`) routed it: the dispatcher's loop flops held
  beside the head logic (setup after the tree's repair from -139.9 ps to
  +1.1 ps, commit 1667a6d), the sensor's origin on a 2.16 um grid so that
  its M4 pins meet the top's tracks (43ac6af), and the M5 straps stopped
  0.8 um short of a partition pin so that the rows beside the partitions
  keep their rail vias (VDD drop 6.62% to 2.01%, 704f702). The ninth pass
  (`runs/ninth-pass.rst`) found why the scripted ECO had read 80 ps better
  than sign-off: it read the database's SDC, whose port-budget reference
  register had come to arrive 80 ps after the clock's mean on the routed
  tree, and it split a slow clock leaf on the routed top and timed the new
  nets by estimates. The ECO now reads the committed SDC after the
  parasitics (2e05051), the tree stage splits slow leaves before its hold
  repair (5449551), and the ECO takes out the last clock-balance pad before
  a late port register's leaf (bdd6765). On run t's ECO database setup met
  at every corner (+4.9 ps SS; -81.9 ps in run r), the clocks check passed
  (port skew mended) and hold missed by 2.9 ps at FF on 20 port registers;
  the ECO's hold margin is now 10 ps (01671e7). The sensor's supply routes
  were fixed (VDDA drop 4.87% to 0.71%), and the grid's M9 supply pins are
  now cut at the sensor's bump column (ef86ece), where they crossed the
  VDDA straps (2 M9 shorts in run t). The gate-level bench failed from one
  random start because the assertions armed on a false reset made of the
  reset registers' random first values; they now wait for four reset
  cycles (9f09455; lane and node store whole runs passed again with it).
  Run u (that plan, routed to 0 violations with CUGR overflow 34, and its
  ECO) is the top's final database: the whole sign-off run passes 23
  checks, routing, lvs and clocks among them; setup is met at every corner
  and hold misses by 0.04 ps at FF on one port register; drc finds 100
  markers at the sensor's VDDA via arrays, whose last vias stood past the
  straps' edges (fixed in the plan at 08ee587 and checked at the grid
  stage alone, not rerun).
  Open at the top: the pass-through spans' slew (190 um of M7 read 39
  ohm/um in extraction, so the wire alone gives about 370 ps against 320),
  the VDD drop in the north strip (2.02%) and VSS at the sensor (1.51%),
  flat timing on the pose wires to lanes 2 and 3, the top's cell count and
  CUGR overflow; see the table and `signoff/pending`. CI (`.ci/run` on a
  clean clone of bae9b9f with an empty HOME): 13 passed, 0 failed.

Open items stand in `signoff/pending`; the passes are recorded in
`runs/first-full-pass.rst`, `runs/second-pass.rst`, `runs/third-pass.rst`,
`runs/fourth-pass.rst`, `runs/fifth-pass.rst`, `runs/sixth-pass.rst`,
`runs/seventh-pass.rst`, `runs/eighth-pass.rst` and `runs/ninth-pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Testbench on RTL, every level | every run passes | top 16 of 16 (12 runs, the bank-3 arbiter rounds added), lane 15 of 15, node store 15 of 15 | 00ae64f `signoff run --only bench` (top, with the registered slot-flag reductions); whole runs of the sixth pass (lane, node store) | closed |
| Throughput, node-pair tests per 1,000 cycles scaled to 12 columns | at least 800 | 1,128 (846 at 9 columns) | bench workload, 88fba05 | closed |
| Rounding margin never separates touching boxes | proved on random and contact pairs | 30,000 pairs, 0 wrongly separated; fails with the margin at 0 | `model/exact_check.py` | closed |
| Coverage of lines and branches | 90% | lane 100 / 100% (this pass); top 99.85 / 99.79%, node store 100 / 100% (third pass) | lane whole run at ac06d6f; fcc8ee7 | closed |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 28 / 19 (cdcfc15); lane and node store: mutants check passed in their whole runs of this pass | `--only mutants` (top), whole runs | closed |
| Node store, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks: setup +7.0 ps SS, hold +1.4 ps FF | variant eco2 (rebuilt at 00ae64f), `signoff run signoff/cde_node_store.toml` at 9f09455 (ninth pass, after the assertion change) | closed |
| Lane, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks: setup +8.3 ps SS, hold +6.2 ps FF | variant eco (rebuilt at 00ae64f), `signoff run signoff/cde_lane.toml` at 9f09455 (ninth pass, after the assertion change) | closed |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (among them routing, lvs, clocks, gatesim, mutants, bench, coverage, equiv, rtl, structure, crossings, placement, grid, macros, power, sdc, constrained, exceptions, levels, goals); open: slack (hold -0.04 ps at FF on one port register), ir, electrical, drc (100 markers at the sensor's VDDA via arrays, fixed in the plan at 08ee587, not rerun) | run u (plan at ef86ece, ECO at 01671e7), ECO database, `signoff run signoff/cde_top.toml -j 10 --record` at 3f1955b (`runs/ninth-pass-top-signoff-u.txt`) | open |
| Top global routing, detailed routing | no overflow; routed with no violation | CUGR overflow 34 (run u; 37 run r, 92 run p); detailed routing **0 violations** (run u in 37 minutes at 12 threads beside other runs, run t in 29; the ECO's incremental routing 0 too); the routing check passes (no short) | runs t and u, `runs/ninth-pass.rst` | overflow open (three arrangements of the north strip missed, seventh pass); detailed routing and the routing check closed |
| Top setup and hold | met, both modes, SS and FF | routed, before the ECO: setup -22.4 ps, hold -33.1 ps SS / -56.1 ps FF (run u as run t); after the ECO: setup met at every corner in both modes (+4.7 ps SS), hold met at SS and TT, **-0.04 ps at FF** on one endpoint (`tree_data[166]`); run r's ECO had given setup -81.9 ps | run u and its ECO (hold margin 10 ps, 01671e7), `runs/ninth-pass.rst` | open (0.04 ps) |
| Top outline | within 183,000 um2 at 1.6:1 | 335.664 x 544.32 um, 182,709 um2, 1.622 | `flow/floorplan/outline.py`, ac06d6f | closed |
| Plain top channels | at most 12 um | spine 11.64 um, south channel 10.80 um, measured on the routed top | `make targets` on run u's ECO database (`runs/ninth-pass-targets.txt`) | closed |
| Top clock balance, flat timing, port budgets | met, both modes, SS and FF | clocks check passes (port skew within 50 ps; 80.0 ps in run r); flat timing (`make flat-timing`, ECO database of run u): func setup -42.0 ps at SS (pose registers to lane 3), hold +14.9 ps SS, -5.9 ps FF (node store to lane 2 returns); shift setup met, hold -5.9 ps FF; partition register means 6.8 to 64.1 ps after the top's at SS (`scripts/clock_arrivals.sh`); lane budgets: setup misses on `disp_pose` and `stall` into lanes 2 and 3 (up to 722.6 ps against 650), hold misses of 14.9 and 9.5 ps into lane 2 (`scripts/lane_budgets.sh`) | ninth pass, `runs/ninth-pass-*.txt` | open |
| Scan shift through every chain | every chain shifts | lane 8 of 8, node store 4 of 4, top 40 of 40 (third pass) | `scripts/scan_shift_sim.py`, fcc8ee7 | closed on the previous databases |
| Four-state run, no unknown control output after reset | none | none in 609 cycles | `scripts/four_state_sim.py`, fcc8ee7 | closed |
| Lane utilization | 52% +- 3 | 54.2% (82,122 cells, taps and macros included) | `make targets TARGET_LEVELS=cde_lane` on the lane ECO database (a82a6f8) | closed |
| Node store utilization | 50% +- 3 | 50.9% (third pass) | `scripts/targets`, fcc8ee7 | closed |
| Partition outlines | lane at most 2:1, node store at most 1.5:1 | 151.6 x 177.1 um (1.168), 205.2 x 146.9 um (1.40) | `scripts/targets` on the lane of ac06d6f; plan | closed |
| Sensor | center within 30 um of the lanes' centroid, keep-outs clean | 21.99 um; no cell within 4 um, no foreign shape within 2 um | `make targets` on run u's ECO database (`runs/ninth-pass-targets.txt`) | closed |
| SLVT share | at most 35% | lane 16.4%, node store 0%, top 4.5% (final databases; top run u) | `make targets` (`runs/ninth-pass-targets.txt`) | closed |
| Static IR drop, top plus partition | at most 2% on VDD and VDDA | top VDD 2.02% (north strip), VSS 1.51% at the sensor, VDDA **0.71%** (4.87% in run r); with the partition VDD 2.28% (lane), 2.29% (node store) | run u, ECO database, ir check and `make targets` (`runs/ninth-pass-targets.txt`) | VDDA closed; VDD and VSS open |
| Cells, lane against its planned size | 75,000 synthesized (sheet estimate 22,000) | 75,212 synthesized, 78,476 placed logic cells | `make cde_lane-synth`, `scripts/targets`, ac06d6f | closed |
| Hand-off views, every level | `make handoff` builds them with a manifest | 35 files, manifest passes; the top's from run u's ECO database, which is not signed off | `make handoff` at 061a09a, clean tree (ninth pass) | closed for the views; release 1.0 not declared |

The picture above is the top of run t after its scripted ECO (ninth pass,
drawn by `ROUTED=1 scripts/placement_png.sh` from its ECO database; run u
differs only in the supply pins at the sensor); `runs/cde_top-placed.png`
is the seventh pass's run k after the clock tree.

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
| node store | 20,000 | 20,637 (sign-off's count, ninth pass) | 29,151 (eco2 database, `make targets`, ninth pass) |
| top, own logic | 12,000 | 10,899 (runs t and u, ninth pass; sign-off's count) | 18,465 (run u's ECO database; ratio 1.54 against 1.50 allowed) |

Synthesized counts are the flow's synthesis statistics (`make LEVEL-synth`)
or signoff's `synth_cells` (`runs/signoff.csv`), and after-routing counts
those of `scripts/targets` (macros aside).

## CI

`.ci/run` calls `make test`, which took 28 minutes on a clean clone of
commit bae9b9f with an empty HOME (13 passed, 0 failed; the lock check is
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
