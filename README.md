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

![the top of run x after its second ECO round's routing, signal wires drawn and supplies hidden: the four lanes in two columns with the spine between them, the node store at the south with the top logic west and the east logic east of it, the sensor in the center channel beside the spine, M7 spans over the lanes (the pass-through band over lanes 1 and 3 at the east, the node crossings and control spans over lanes 2 and 0 at the west)](runs/cde_top-routed.png)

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
* top: **routed with no violation**, not signed off: its whole run gives
  **SIGNOFF OPEN**, 27 checks passed, with slack and electrical open on
  their pending rows (eleventh pass, `runs/eleventh-pass.rst`). The eighth
  to tenth passes routed it, made the scripted ECO read as sign-off does,
  and closed the IR drop (VDD 1.37% at the top, 1.64% with the node
  store), the drc and the sensor's placement (`runs/tenth-pass.rst`). In
  the eleventh pass the ECO gained a second round (`make cde_top-eco2`),
  which balances the port registers' clock leaves: an early leaf takes a
  slower twin, late leaves get a repeater of their own. On run x (plan
  c9f55db) it took port skew from 51.9/54.0/57.5 ps to 41.2/43.6/47.2 ps
  at SS/TT/FF against 50, so the clocks check passes, and the sensor's
  outputs load 4.4 fF against 8. Open: setup -175.8 ps at SS on the core
  reset's paths, whose tree crossed the node store in one 211 um wire
  with no site for a repeater (332 ps of wire); -29.3 ps at TT on
  `fabric_in[92]`; hold -5.2 ps at FF on `tree_data` into the registers
  behind the new clock repeater; and 497 pins over the slew limit. The
  plan now puts the reset synchronizer at the junction of the south
  channel and the spine, and the counters' result transfer registers by
  the result port (cec7357, 20c3b24). Run z of that plan routed with
  CUGR overflow 140 and 0 violations, met every reset path (worst +103.6
  ps at SS before its ECO) and passed the clocks check after one ECO
  round, but the transfer registers' path to the counters now crosses the
  node store (setup -197.0 ps at SS in a partial run); the next plan puts
  them at the junction too. The pass-through spans' slew
  stays open after three attempts: 190 um of M7 read 39 ohm/um in
  extraction, so the wire alone gives about 370 ps against 320. CI
  (`.ci/run` on a clean clone of 29c3258 with an empty HOME): 13 passed,
  0 failed.

Open items stand in `signoff/pending`; the passes are recorded in
`runs/first-full-pass.rst`, `runs/second-pass.rst`, `runs/third-pass.rst`,
`runs/fourth-pass.rst`, `runs/fifth-pass.rst`, `runs/sixth-pass.rst`,
`runs/seventh-pass.rst`, `runs/eighth-pass.rst`, `runs/ninth-pass.rst`,
`runs/tenth-pass.rst` and `runs/eleventh-pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Testbench on RTL, every level | every run passes | top 16 of 16 (12 runs, the bank-3 arbiter rounds added), lane 15 of 15, node store 15 of 15 | 00ae64f `signoff run --only bench` (top, with the registered slot-flag reductions); whole runs of the sixth pass (lane, node store) | closed |
| Throughput, node-pair tests per 1,000 cycles scaled to 12 columns | at least 800 | 1,128 (846 at 9 columns) | bench workload, 88fba05 | closed |
| Rounding margin never separates touching boxes | proved on random and contact pairs | 30,000 pairs, 0 wrongly separated; fails with the margin at 0 | `model/exact_check.py` | closed |
| Coverage of lines and branches | 90% | lane 100 / 100% (this pass); top 99.85 / 99.79%, node store 100 / 100% (third pass) | lane whole run at ac06d6f; fcc8ee7 | closed |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 28 / 19 (cdcfc15); lane and node store: mutants check passed in their whole runs of this pass | `--only mutants` (top), whole runs | closed |
| Node store, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks: setup +7.0 ps SS, hold +1.4 ps FF | variant eco2 (rebuilt at 00ae64f), `signoff run signoff/cde_node_store.toml --release` at 2a96502 (tenth pass, `runs/tenth-pass-partition-release.txt`) | closed |
| Lane, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks: setup +8.3 ps SS, hold +6.2 ps FF | variant eco (rebuilt at 00ae64f), `signoff run signoff/cde_lane.toml --release` at f977911 (tenth pass, `runs/tenth-pass-partition-release.txt`) | closed |
| Top, whole sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks pass (among them clocks, routing, lvs, drc, ir, gatesim, mutants, bench, coverage, equiv, rtl, structure, crossings, placement, grid, macros, power, sdc, constrained, exceptions, levels, goals); open on their pending rows: slack (setup -175.8 ps SS on the core reset's paths across the node store, -29.3 ps TT on `fabric_in[92]`, hold -5.2 ps FF on `tree_data`), electrical (497 pins over the slew limit) | run x's second ECO round (variant eco2, plan c9f55db, ECO cee8cc7), `signoff run signoff/cde_top.toml -j 8 --record` (eleventh pass, `runs/eleventh-pass-top-signoff-eco2.txt`); its first round: SIGNOFF OPEN, 26 passed, clocks open (`runs/eleventh-pass-top-signoff-x.txt`) | open |
| Top global routing, detailed routing | no overflow; routed with no violation | CUGR overflow 242 (run x; 140 run z, 232 run w, 34 run u), top logic M3 first; detailed routing **0 violations** (run x in about 40 minutes; the second ECO round's incremental routing 860 to 0 in six iterations); the routing check passes (no short) | run x and its ECO rounds, `runs/tenth-pass.rst`, `runs/eleventh-pass.rst` | overflow open (three arrangements of the north strip missed, seventh pass); detailed routing and the routing check closed |
| Top setup and hold | met, both modes, SS and FF | run x's second ECO round: setup -175.8 ps at SS (27 endpoints: the core reset tree's branch to the east logic crosses the node store, 332 ps of wire; one counter's gate stood east of its flop), -29.3 ps at TT (`fabric_in[92]`), met at FF (+25.4 ps); hold -5.2 ps at FF on `tree_data` (8 endpoints behind the ECO's clock repeater), met at SS and TT; shift setup met; first round -137.3 ps and -0.7 ps; run u of the ninth pass had met setup everywhere and missed hold by 0.04 ps | `runs/eleventh-pass-top-signoff-eco2.txt`, `runs/eleventh-pass.rst` | open |
| Top outline | within 183,000 um2 at 1.6:1 | 335.664 x 544.32 um, 182,709 um2, 1.622 | `flow/floorplan/outline.py`, ac06d6f | closed |
| Plain top channels | at most 12 um | spine 11.64 um, south channel 10.80 um, measured on the routed top | `make targets` on run x's second ECO round (`runs/eleventh-pass-targets.txt`) | closed |
| Top clock balance, flat timing, port budgets | met, both modes, SS and FF | clocks check **passes** (port skew 41.2/43.6/47.2 ps at SS/TT/FF against 50; 51.9 to 65.2 ps in runs w and x's first round); flat timing (`make flat-timing`): func setup -175.8 ps at SS (the reset paths), met at FF; the pose registers to lanes 2 and 3 -39.9 ps at SS (-0.8 ps in run w); hold -2.5 ps at FF (`tree_data`); shift setup met, hold -2.5 ps at FF; partition register means -24.4 to 44.1 ps from the top's at SS (`scripts/clock_arrivals.sh`); lane budgets: `disp_pose` into lanes 2 and 3 up to 788.3 ps against 650, into lane 1 666.3 ps, `rst_n` into lanes 2 and 3 673.1 ps (`scripts/lane_budgets.sh`) | run x's second ECO round, eleventh pass, `runs/eleventh-pass-*.txt` | clocks closed; flat timing and lane budgets open |
| Scan shift through every chain | every chain shifts | lane 8 of 8, node store 4 of 4, top 40 of 40 (third pass) | `scripts/scan_shift_sim.py`, fcc8ee7 | closed on the previous databases |
| Four-state run, no unknown control output after reset | none | none in 609 cycles | `scripts/four_state_sim.py`, fcc8ee7 | closed |
| Lane utilization | 52% +- 3 | 54.2% (82,122 cells, taps and macros included) | `make targets TARGET_LEVELS=cde_lane` on the lane ECO database (a82a6f8) | closed |
| Node store utilization | 50% +- 3 | 50.9% (third pass) | `scripts/targets`, fcc8ee7 | closed |
| Partition outlines | lane at most 2:1, node store at most 1.5:1 | 151.6 x 177.1 um (1.168), 205.2 x 146.9 um (1.40) | `scripts/targets` on the lane of ac06d6f; plan | closed |
| Sensor | center within 30 um of the lanes' centroid, keep-outs clean | 21.99 um; no cell within 4 um, no foreign shape within 2 um; its outputs load 4.4 fF (limit 8); every pin met in func and shift at SS and FF (worst +632.3 ps setup, +33.9 ps hold) | `make targets`, `make sensor-slack` on run x's second ECO round (`runs/eleventh-pass-targets.txt`, `runs/eleventh-pass-sensor-slack.txt`) | closed |
| SLVT share | at most 35% | lane 16.4%, node store 0%, top 4.8% (final databases; top run x's second ECO round) | `make targets` (`runs/eleventh-pass-targets.txt`, `runs/tenth-pass-targets.txt`) | closed |
| Static IR drop, top plus partition | at most 2% on VDD and VDDA | top VDD **1.37%**, VSS 1.05%, VDDA 0.72% (each within the top's 1.4%); with the partition VDD **1.63%** (lane), **1.64%** (node store) | run x's second ECO round, ir check of its whole run and `make targets` (`runs/eleventh-pass-targets.txt`) | closed |
| Cells, lane against its planned size | 75,000 synthesized (sheet estimate 22,000) | 75,212 synthesized, 78,476 placed logic cells | `make cde_lane-synth`, `scripts/targets`, ac06d6f | closed |
| Hand-off views, every level | `make handoff` builds them with a manifest | 35 files, manifest passes, on run x's second ECO round and the partitions' final databases (eleventh pass) | `make handoff` at 20c3b24 (tree with uncommitted records) | views closed; release 1.0 not declared |

The picture above is the top of run x after the two rounds of its scripted
ECO (eleventh pass, drawn by `ROUTED=1 scripts/placement_png.sh` from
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
| top, own logic | 12,000 | 10,899 (runs t to x; sign-off's count) | 19,446 (run x's second ECO round, `make targets`; ratio 1.62 against 1.50 allowed) |

Synthesized counts are the flow's synthesis statistics (`make LEVEL-synth`)
or signoff's `synth_cells` (`runs/signoff.csv`), and after-routing counts
those of `scripts/targets` (macros aside).

## CI

`.ci/run` calls `make test`, which took 18 minutes on a clean clone
of commit 29c3258 with an empty HOME (13 passed, 0 failed; the lock check is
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
| `make LEVEL-eco`, `LEVEL-eco2` | the scripted ECO on a routed database (variant `eco`), and a second round on its database (variant `eco2`: the node store's routed afresh, the top's timed with the first round's sign-off parasitics and balancing the port registers' clock leaves); `flow/final_variants.txt` names the variant that holds each level's final database |
| `make LEVEL-finish`, `LEVEL-handoff`, `handoff` | one level to GDS; its hand-off views (GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, SDC) in `build/handoff/` |
| `make sensor-slack` | the worst setup and hold slack at the sensor's pin groups in func and shift at SS and FF, from the top's last sign-off run, for the Sensor note |
| `make own-checks` | `targets`, `scan-sim`, `four-state`, `flat-timing` and `flat-timing-test`, the project's own scripts on the built databases |
| `make` | synthesis and placement of the lane and node store, synthesis of the top |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-views` | one level through placement, the clock tree, or its timing views |

`build/` holds every result, and nothing under it is committed.
