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

![the top of run ad after its second ECO round's routing, signal wires drawn and supplies hidden: the four lanes in two columns with the spine between them, the node store at the south with the top logic west and the east logic east of it, the sensor in the center channel beside the spine, M7 spans over the lanes (the pass-through band over lanes 1 and 3 at the east, the node crossings and control spans over lanes 2 and 0 at the west)](runs/cde_top-routed.png)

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
  change: **SIGNOFF PASS**, 29 checks (record among them), and with
  `--release` in the tenth pass: **SIGNOFF PASS**;
* lane: **SIGNOFF PASS** (28 checks, whole run with `--record`, variant eco:
  setup +8.3 ps SS, hold +6.2 ps FF). Rebuilt, its database before the ECO
  gave run r4's figures exactly (setup -3.9 ps, hold -0.03 ps), and the
  scripted ECO (`make cde_lane-eco`: 8 ps of setup and 6 ps of hold margin,
  every net routed afresh from the guides) the same 28 cell changes; whole
  run again in the ninth pass after the assertion change: **SIGNOFF PASS**,
  29 checks, and with `--release` in the tenth pass: **SIGNOFF PASS**;
* top: **routed with no violation**, not signed off. The final database
  is run ad (plan 0992898 with the result word's anchors and the clock
  tree's re-hung and fed leaves) after its two ECO rounds (thirteenth
  pass, `runs/thirteenth-pass.rst`); its whole run gives **SIGNOFF OPEN** with no check failed: 27 checks
  pass (clocks, drc, lvs and ir among them), and slack and electrical are
  open on their pending rows.
  The eighth to tenth passes routed the top, made the scripted ECO read as
  sign-off does, and closed the IR drop, the drc and the sensor's
  placement (`runs/tenth-pass.rst`); the eleventh and twelfth took the
  reset and result transfer paths off the node store. In the thirteenth
  pass the port skew is closed in the clock tree plan: leaves that the tree
  builder had hung on nodes 300 um away through the clock net repair's wire
  buffers move to the nearest node of their level, and a leaf that is late
  on every tap within 50 um is fed from an earlier tap behind a buffer of
  its own (port skew 35.3/29.9/30.2 ps at SS/TT/FF against 50, from
  73.5/72.6/74.9). The result word's crossing and its load enable run
  through anchors along the south channel (the word had crossed the node
  store in one 212 um wire, -69.8 ps), and the ECO repeats each
  pass-through span that routing took off M7 along every straight M2 to M4
  run over 90 um, and keeps its hold repair off those spans' input ports.
  Open: setup -81.4 ps at SS on one span, `fabric_in[52]` (-1.3 ps at TT,
  met at FF), hold -0.1 ps at FF on `fabric_in[16]`; and the pass-through
  spans' slew, open after three attempts (394 pins over the limit): 190 um
  of M7 read 39 ohm/um in extraction, so the wire alone gives about 370 ps
  against 320. A third ECO round for the spans that still miss
  (`ECO_SPAN_FAILING`) was run as a trial: setup met at every corner and hold -0.13 ps at FF on
  `fabric_in[16]`; it is not this pass's final database. CI (`.ci/run` on
  a clean clone of 52b820d with an empty HOME): 13 passed, 0 failed, about
  22 minutes.

Open items stand in `signoff/pending`; the passes are recorded in
`runs/first-full-pass.rst`, `runs/second-pass.rst`, `runs/third-pass.rst`,
`runs/fourth-pass.rst`, `runs/fifth-pass.rst`, `runs/sixth-pass.rst`,
`runs/seventh-pass.rst`, `runs/eighth-pass.rst`, `runs/ninth-pass.rst`,
`runs/tenth-pass.rst`, `runs/eleventh-pass.rst`, `runs/twelfth-pass.rst` and `runs/thirteenth-pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Testbench on RTL, every level | every run passes | top 16 of 16 (12 runs, the bank-3 arbiter rounds added), lane 15 of 15, node store 15 of 15 | 00ae64f `signoff run --only bench` (top, with the registered slot-flag reductions); whole runs of the sixth pass (lane, node store) | closed |
| Throughput, node-pair tests per 1,000 cycles scaled to 12 columns | at least 800 | 1,128 (846 at 9 columns) | bench workload, 88fba05 | closed |
| Rounding margin never separates touching boxes | proved on random and contact pairs | 30,000 pairs, 0 wrongly separated; fails with the margin at 0 | `model/exact_check.py` | closed |
| Coverage of lines and branches | 90% | lane 100 / 100% (this pass); top 99.85 / 99.79%, node store 100 / 100% (third pass) | lane whole run at ac06d6f; fcc8ee7 | closed |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 28 / 19 (cdcfc15); lane and node store: mutants check passed in their whole runs of this pass | `--only mutants` (top), whole runs | closed |
| Node store, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks: setup +7.0 ps SS, hold +1.4 ps FF | variant eco2 (rebuilt at 00ae64f), `signoff run signoff/cde_node_store.toml --release` at 2a96502 (tenth pass, `runs/tenth-pass-partition-release.txt`) | closed |
| Lane, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks: setup +8.3 ps SS, hold +6.2 ps FF | variant eco (rebuilt at 00ae64f), `signoff run signoff/cde_lane.toml --release` at f977911 (tenth pass, `runs/tenth-pass-partition-release.txt`) | closed |
| Top, whole sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, no check failed: 27 checks pass (among them clocks, routing, drc, lvs, ir, gatesim, mutants, bench, coverage, equiv, rtl, structure, crossings, placement, grid, macros, power, sdc, constrained, exceptions, levels, goals); open on their pending rows: slack (setup -81.4 ps SS on one span, hold -0.1 ps FF on one port register) and electrical (394 pins over the slew limit); record: 17 figures written, not compared | run ad's second ECO round (variant eco2; plan 0992898 with e6d5ad2 and 02532f1, ECO 5ca7775), `signoff run signoff/cde_top.toml -j 6 --record` at cef786b (thirteenth pass, `runs/thirteenth-pass-top-signoff-eco2.txt`); run ab's second round of the twelfth pass had given SIGNOFF FAIL, 26 passed, clocks failed | open |
| Top global routing, detailed routing | no overflow; routed with no violation | CUGR overflow 1,023 (run ad; 321 run ab, 242 run x, 34 run u; by the guides 699 gcells over against 705 on run ab), the top logic's M1 to M3 and the north strip's east end first; detailed routing **0 violations** (run ad in 36.6 minutes at 7 threads; the ECO rounds' incremental routing 1,992 to 0 and 1,240 to 0); the routing check passes | run ad and its ECO rounds, `runs/thirteenth-pass.rst` | overflow open (three arrangements of the north strip missed, seventh pass); detailed routing and the routing check closed |
| Top setup and hold | met, both modes, SS and FF | run ad's second ECO round: setup -81.4 ps at SS on one endpoint, the span `fabric_in[52]` (-1.3 ps at TT, met at FF); hold -0.1 ps at FF on `fabric_in[16]`, met at SS and TT; shift setup met; the result word met (-69.8 ps on run ab); first round -122.7 ps (twelve spans), hold met. A third round as a trial (`ECO_SPAN_FAILING`, variant ecod3, not the final database): setup met at every corner (+3.0 ps SS), hold -0.13 ps at FF on `fabric_in[16]` | `runs/thirteenth-pass-top-signoff-eco2.txt`, `runs/thirteenth-pass-top-signoff-ad3-trial.txt`, `runs/thirteenth-pass.rst` | open |
| Top outline | within 183,000 um2 at 1.6:1 | 335.664 x 544.32 um, 182,709 um2, 1.622 | `flow/floorplan/outline.py`, ac06d6f | closed |
| Plain top channels | at most 12 um | spine 11.64 um, south channel 10.80 um, measured on the routed top | `make targets` on run ad's second ECO round (`runs/thirteenth-pass-targets.txt`) | closed |
| Top clock balance, flat timing, port budgets | met, both modes, SS and FF | clocks check **passes**: port skew on the core clock 35.3/29.9/30.2 ps at SS/TT/FF against 50 (73.5/72.6/74.9 on run ab), clock slew within its limit; flat timing (`make flat-timing`): func setup -81.4 ps at SS (the span under slack), met at FF; hold -0.1 ps at FF; shift setup met; across partitions at SS the node store to lane 0 -45.6 ps (-26.3 on run ab), every other pair met (pose registers to lanes 3 and 2 +51.6 and +60.4 ps, -19.4 and -5.6 on run ab); partition register means 49.0 to 87.0 ps after the top's at SS, 19.5 to 72.1 ps at FF (`scripts/clock_arrivals.sh`); lane budgets: `disp_pose` into lanes 3 and 2 667.0 and 658.0 ps against 650 (744.3 on run ab), `stall` up to 687.0 ps, `ret_data` into lane 0 773.5 ps and lane 1 690.5 ps, hold on lane 1's report outputs -16.7 ps, lane 0's -3.3 ps, lane 2's `ret_data` -2.9 ps (`scripts/lane_budgets.sh`; the scan groups fail in func mode, no constrained path, as before) | run ad's second ECO round, thirteenth pass, `runs/thirteenth-pass-*.txt` | open |
| Scan shift through every chain | every chain shifts | lane 8 of 8, node store 4 of 4, top 40 of 40 (third pass) | `scripts/scan_shift_sim.py`, fcc8ee7 | closed on the previous databases |
| Four-state run, no unknown control output after reset | none | none in 609 cycles | `scripts/four_state_sim.py`, fcc8ee7 | closed |
| Lane utilization | 52% +- 3 | 54.2% (82,122 cells, taps and macros included) | `make targets TARGET_LEVELS=cde_lane` on the lane ECO database (a82a6f8) | closed |
| Node store utilization | 50% +- 3 | 50.9% (third pass) | `scripts/targets`, fcc8ee7 | closed |
| Partition outlines | lane at most 2:1, node store at most 1.5:1 | 151.6 x 177.1 um (1.168), 205.2 x 146.9 um (1.40) | `scripts/targets` on the lane of ac06d6f; plan | closed |
| Sensor | center within 30 um of the lanes' centroid, keep-outs clean | 21.99 um; no cell within 4 um, no foreign shape within 2 um; every pin met in func and shift at SS and FF (worst +650.0 ps setup, +31.7 ps hold) | `make targets`, `scripts/sensor_slack.sh` on run ad's second ECO round (`runs/thirteenth-pass-targets.txt`, `runs/thirteenth-pass-sensor-slack.txt`) | closed |
| SLVT share | at most 35% | lane 16.4%, node store 0%, top 4.8% (final databases; top run ad's second ECO round) | `make targets` (`runs/thirteenth-pass-targets.txt`, `runs/tenth-pass-targets.txt`) | closed |
| Static IR drop, top plus partition | at most 2% on VDD and VDDA | top VDD **1.34%**, VSS 1.05%, VDDA 0.72% (each within the top's 1.4%); with the partition VDD **1.60%** (lane), **1.61%** (node store) | run ad's second ECO round, ir check of its whole run and `make targets` (`runs/thirteenth-pass-targets.txt`) | closed |
| Cells, lane against its planned size | 75,000 synthesized (sheet estimate 22,000) | 75,212 synthesized, 78,476 placed logic cells | `make cde_lane-synth`, `scripts/targets`, ac06d6f | closed |
| Hand-off views, every level | `make handoff` builds them with a manifest | 35 files, manifest passes, on run ad's second ECO round and the partitions' final databases (thirteenth pass) | `make handoff` at 52b820d (clean tree) | views closed; release 1.0 not declared |

The picture above is the top of run ad after the two rounds of its scripted
ECO (thirteenth pass, drawn by `ROUTED=1 scripts/placement_png.sh` from
variant eco2);
`runs/cde_top-placed.png` is the seventh pass's run k after the clock tree.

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
| top, own logic | 12,000 | 10,899 (runs t to ad; sign-off's count) | 19,122 (run ad's second ECO round, `make targets`; ratio 1.59 against 1.50 allowed) |

Synthesized counts are the flow's synthesis statistics (`make LEVEL-synth`)
or signoff's `synth_cells` (`runs/signoff.csv`), and after-routing counts
those of `scripts/targets` (macros aside).

## CI

`.ci/run` calls `make test`, which took about 22 minutes on a clean clone
of commit 52b820d with an empty HOME (13 passed, 0 failed; the lock check is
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
| `make signoff` | every level from the checkout to GDS and hand-off views (the top through both ECO rounds), a whole `signoff run` at every level, and `make own-checks` |
| `make LEVEL-eco`, `LEVEL-eco2` | the scripted ECO on a routed database (variant `eco`), and a second round on its database (variant `eco2`: the node store's routed afresh, the top's timed with the first round's sign-off parasitics and repeating pass-through spans that routing took off M7); `flow/final_variants.txt` names the variant that holds each level's final database |
| `make LEVEL-finish`, `LEVEL-handoff`, `handoff` | one level to GDS; its hand-off views (GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, SDC) in `build/handoff/` |
| `make sensor-slack` | the worst setup and hold slack at the sensor's pin groups in func and shift at SS and FF, from the top's last sign-off run, for the Sensor note |
| `make own-checks` | `targets`, `scan-sim`, `four-state`, `flat-timing` and `flat-timing-test`, the project's own scripts on the built databases |
| `make` | synthesis and placement of the lane and node store, synthesis of the top |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-views` | one level through placement, the clock tree, or its timing views |

`build/` holds every result, and nothing under it is committed.
