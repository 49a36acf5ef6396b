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

![the top of the mended RTL after its third ECO round's routing (seventeenth pass), signal wires drawn and supplies hidden: the four lanes in two columns with the spine between them, the node store at the south with the top logic west and the east logic east of it, the sensor in the center channel beside the spine, M7 spans over the lanes (the pass-through band over lanes 1 and 3 at the east, the node crossings and control spans over lanes 2 and 0 at the west)](runs/cde_top-routed.png)

The design is described in `doc/`, in five documents: the Specification, the
Interface (ports and registers), the Design review, the Integration notes
and the Sensor note.
Runs that decided something are recorded in `runs/`.

## Status

**Not signed off.** RTL freeze was declared at commit c13b3c3; the RTL
changes after it (scan port gating at the top, packed arrays in the lane,
the dispatcher's registered slot-flag reductions, in the ninth pass the
assertions' reset gate, which synthesis does not read, and in the fifteenth
pass two mends of the top's own logic) name their reasons in their commit.

The fifteenth pass (`runs/fifteenth-pass.rst`) mended two faults of the
top's own logic at 529ea61. The AXI4-Lite slave now performs a write or a
read, and its response, only for an edge at which its handshake took place,
so a write cut by an AXI reset has no effect. The dispatcher forms result
words in the order in which poses complete, where a reused low pose-table
entry could overtake a completed higher one without bound. The testbench checks
each (`axi_reset_cut` in the `axi_reset` run, `completion_order` in the
`axi` run), and both fail on the RTL before the mend. The top also asserts the node fetch's
stations at the partition pins (1b4962f, not read by synthesis). The mends
change the top's synthesized logic (11,222 cells in the flow's synthesis
count, 10,638 before), so the top is laid out again from synthesis.

In the sixteenth pass (`runs/sixteenth-pass.rst`) the lane was rebuilt
through its ECO round and signed off again on this machine, and the top of
the mended RTL was laid out from synthesis through its second ECO round.
On that layout the flow's placement had put the gates before the sensor's
output flops 110 um east, across the sensor, and routing took `TEMP[0]`
round the die's north edge (-641 ps at SS); the second ECO round moves
them to the flops (`ECO_SENSOR_GATES`, dba606c).

In the seventeenth pass (`runs/seventeenth-pass.rst`) the top's third ECO
round (ae0e9ad) took the balance pads out before lanes 2 and 3 and the node
store, moved the logic before `u_result.space` about 85 um east to the
buffers that bring `result_ready` along the south channel, repeated those
routes' wires about every 60 um, and padded the 24 fabric_in stage flops
under 10 ps of hold before their spans' port buffers. The top's whole
sign-off run on it passes every check that reads the layout but
electrical (open on its pending row, 329 slew pins), slack among them
(setup +7.8 ps at SS, hold +6.0 ps at FF), and gives **SIGNOFF FAIL** on its
levels check alone: the partitions' sign-off reports predate a comment
change in `rtl/cde_counters.sv` (dbcac15), which their runs read; 6bbfaac
restores the file, after which `signoff run --only levels` passes, and the
whole run is to be made again. Flat timing misses func setup at SS by 12.0
ps (-52.2 ps on run ad).

The top is planned within its die-area goal: 335.664 x 544.32 um (182,709
um2, 1.622 tall), an 11.66 um spine and a 10.8 um south channel. In the
seventh pass (`runs/seventh-pass.rst`) every level was rebuilt from the
checkout on a new machine:

* node store: **SIGNOFF PASS** (28 checks, whole run with `--record`,
  variant eco2: setup +7.0 ps SS, hold +1.4 ps FF), the same figures as
  the sixth pass's; whole run again in the ninth pass after the assertion
  change: **SIGNOFF PASS**, 29 checks (record among them), and with
  `--release` in the tenth pass: **SIGNOFF PASS**; rebuilt again on the
  new machine in the fifteenth pass, whole run: **SIGNOFF PASS**, 29
  checks (setup +7.2 ps SS, hold +3.1 ps FF, record passed);
* lane: **SIGNOFF PASS** (28 checks, whole run with `--record`, variant eco:
  setup +8.3 ps SS, hold +6.2 ps FF). Rebuilt, its database before the ECO
  gave run r4's figures exactly (setup -3.9 ps, hold -0.03 ps), and the
  scripted ECO (`make cde_lane-eco`: 8 ps of setup and 6 ps of hold margin,
  every net routed afresh from the guides) the same 28 cell changes; whole
  run again in the ninth pass after the assertion change: **SIGNOFF PASS**,
  29 checks, and with `--release` in the tenth pass: **SIGNOFF PASS**;
  rebuilt on the new machine in the fifteenth pass, its routed base gave
  run r4's figures again (setup -3.9 ps, hold -0.03 ps); its ECO round in
  the sixteenth pass (3 cells resized, 15 hold buffers, routed afresh to 0
  violations) and whole run: **SIGNOFF PASS**, 29 checks (setup +4.9 ps
  SS, hold +5.8 ps FF, record passed; `runs/sixteenth-pass-lane-signoff.txt`);
* top: **not signed off**. The final database is the mended RTL's layout
  (529ea61, laid out from synthesis in the sixteenth pass) after its third
  ECO round (seventeenth pass, `runs/seventeenth-pass.rst`); its whole run
  gives **SIGNOFF FAIL** on the levels check alone (the partitions' reports
  predate a comment change in `rtl/cde_counters.sv`, since taken back at
  6bbfaac; `--only levels` then passes): 27 checks pass, slack, clocks,
  drc, lvs and ir among them (setup +7.8 ps, hold +6.0 ps), and electrical
  is open on its pending row (329 pins over the slew limit, a
  three-attempt miss). Before the mend, run ad (plan 0992898 with the
  result word's anchors and the clock tree's re-hung and fed leaves) after
  its three ECO rounds gave SIGNOFF OPEN with no check failed (fourteenth pass,
  `runs/fourteenth-pass.rst`: 28 checks passed, setup +16.5 ps, hold +2.7
  ps, 357 slew pins).
  The eighth to tenth passes routed the top, made the scripted ECO read as
  sign-off does, and closed the IR drop, the drc and the sensor's
  placement (`runs/tenth-pass.rst`); the eleventh and twelfth took the
  reset and result transfer paths off the node store; the thirteenth
  closed the port skew in the clock tree plan (`runs/thirteenth-pass.rst`).
  In the fourteenth pass the third ECO round repeats the spans and the
  single-load wires that still miss setup, and the node store's return
  crossings that routing took off M7 along the die's edges, and puts a
  delay cell before a register whose hold the repair leaves short; the
  node store to lane 0 went from -45.6 to +64.5 ps in flat timing. Flat
  timing then missed setup by 52.2 ps at SS on `result_ready`: read flat,
  the input budgets' reference register falls inside a lane, whose
  registers' clock arrived 50 to 88 ps after the top's (the budgets assume
  20 ps), and the paths into the lanes held that lag as margin. On the
  mended RTL's third round, with the pads out before lanes 2 and 3 and the
  node store (lanes 0 and 1 have none of their own left), it misses by
  12.0 ps. A trial
  round that takes 9 balance pads out of the partitions' clock feeds
  (variant eco4t, not the final database, no whole run) passes flat func
  timing at SS and FF (+1.3 ps) with the top's own slack met (+16.3 ps).
  `make signoff` is now a chain of stage files that a stopped run takes up
  again, at the thread counts each final database was built with; a
  release run of it from a clean clone was started in this pass and was
  lost with the machine (see the Release section below).
  CI (`.ci/run` on a clean clone of 5cb44a6 with an empty HOME,
  seventeenth pass): 13 passed, 0 failed, about 26 minutes.

Open items stand in `signoff/pending`; the passes are recorded in
`runs/first-full-pass.rst`, `runs/second-pass.rst`, `runs/third-pass.rst`,
`runs/fourth-pass.rst`, `runs/fifth-pass.rst`, `runs/sixth-pass.rst`,
`runs/seventh-pass.rst`, `runs/eighth-pass.rst`, `runs/ninth-pass.rst`,
`runs/tenth-pass.rst`, `runs/eleventh-pass.rst`, `runs/twelfth-pass.rst`, `runs/thirteenth-pass.rst`, `runs/fourteenth-pass.rst`, `runs/fifteenth-pass.rst`, `runs/sixteenth-pass.rst` and `runs/seventeenth-pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Testbench on RTL, every level | every run passes | top 16 of 16 (12 runs; `axi_reset` now also cuts writes by an AXI reset before their handshake and `axi` checks the completion order, and both fail on the RTL before 529ea61), lane 15 of 15, node store 15 of 15 | 9cf9925 `signoff run --only lock,design,bench,coverage,mutants` (top, fifteenth pass); whole runs of the sixth pass (lane, node store) | closed |
| Node fetch without a bank conflict, lane request register to lane return register | at most 7 cycles | 6 cycles in all 125,459 fetches without conflict over the 12 bench runs (the assertions also require exactly 6, the specification's stations, so one added station fails); fetches with a conflict take at most 7 after their grant (20,563, longest 13 after a 7-cycle wait) | assertions `fetch_in_six_cycles` and `fetch_in_seven_cycles` in `cde_top` at the partition pins, figures printed by each run, `signoff run --only bench` at 9cf9925 | closed |
| Early exit, collision report to the last lane | at most 4 cycles | 3 cycles from the lane's report register to every lane's kill register in all 511 kills, issue stopped in the next cycle | assertion `early_exit_in_two_cycles` and the runs' figures, 9cf9925 | closed |
| Droop, `DROOP` to issue stopped on all lanes | at most 4 cycles | 2 cycles from the sensor output to every lane's stall register in all 61 stalls with `CTRL[0]` set, issue stopped in the next cycle | assertion `droop_in_one_cycle`, `+test=droop` and the runs' figures, 9cf9925 | closed |
| Throughput, node-pair tests per 1,000 cycles scaled to 12 columns | at least 800 | 1,128 (846 at 9 columns) | bench workload, 88fba05 | closed |
| Rounding margin never separates touching boxes | proved on random and contact pairs | 30,000 pairs, 0 wrongly separated; fails with the margin at 0 | `model/exact_check.py` | closed |
| Coverage of lines and branches | 90% | top 99.87 / 99.46% (fifteenth pass, with the mended RTL and the new cases); lane 100 / 100%, node store 100 / 100% (third pass) | top `signoff run --only lock,design,bench,coverage,mutants` at 9cf9925; lane whole run at ac06d6f; fcc8ee7 | closed |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 28 / 18 on the mended RTL (93.3 / 90.0%), survivors 4, 9, 92 and 105: the counters' low half stuck at 0 in one bit, a transform constant's bit 15, lane 2's `env_node` reset and `status` slice write (the first three examined in the fourteenth pass, `runs/fourteenth-pass.rst`; 105, drawn where that draw had 106, writes `status` while a thread waits on its transform, which every move to report overwrites, and the top reads `report_status` only with `report_valid`: it fired 15 times in the `errors` run with every top output the same, `runs/fifteenth-pass.rst`); lane and node store: mutants check passed in their whole runs (tenth pass) | top at 9cf9925 (`--only ...,mutants`), whole runs | closed, survivors listed |
| Node store, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks: setup +7.2 ps SS, hold +3.1 ps FF (rebuilt on the new machine; +7.0 and +1.4 ps in the tenth pass) | variant eco2 rebuilt in the fifteenth pass, `signoff run signoff/cde_node_store.toml -j 4` at 5b03346 (`runs/fifteenth-pass-node-store-signoff.txt`); with `--release` at 2a96502 (tenth pass) | closed |
| Lane, whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks: setup +4.9 ps SS, hold +5.8 ps FF (rebuilt on the new machine; +8.3 and +6.2 ps in the tenth pass) | variant eco rebuilt in the sixteenth pass, `signoff run signoff/cde_lane.toml -j 4` at b5d16ce (`runs/sixteenth-pass-lane-signoff.txt`); with `--release` at f977911 (tenth pass) | closed |
| Top, whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on levels alone: 27 checks pass (slack, clocks, routing, drc, lvs, ir, gatesim, mutants, bench, coverage, equiv, rtl, structure, crossings, placement, grid, macros, power, sdc, constrained, exceptions, corners, parasitics, size, design, lock, goals); levels failed since the partitions' reports predate a comment change in `rtl/cde_counters.sv` (dbcac15, taken back at 6bbfaac, after which `signoff run --only levels` passes, `runs/seventeenth-pass-top-levels.txt`); open on its pending row: electrical (329 pins over the slew limit); record: figures written, not compared. Run ad (RTL before 529ea61): SIGNOFF OPEN, no check failed (28 passed, 357 slew pins) | the mended RTL's third ECO round (variant eco3, ECO ae0e9ad), `signoff run signoff/cde_top.toml -j 6 --record` on the tree of 6fc02e3 (seventeenth pass, `runs/seventeenth-pass-top-signoff.txt`); run ad: 640b97e (fourteenth pass, `runs/fourteenth-pass-top-signoff-eco3.txt`) | open |
| Top global routing, detailed routing | no overflow; routed with no violation | mended RTL: CUGR overflow 364 (1,023 on run ad; 321 run ab, 242 run x, 34 run u); detailed routing **0 violations** (42.8 minutes at 14 threads; the ECO rounds' incremental routing 2,957 to 0, 1,297 to 0 and 664 to 0); the routing check passes | the mended RTL's base and ECO rounds, `runs/sixteenth-pass.rst`, `runs/seventeenth-pass.rst` | overflow open (three arrangements of the north strip missed, seventh pass); detailed routing and the routing check closed |
| Top setup and hold | met, both modes, SS and FF | **met**: setup +7.8 ps (worst at SS; +76.6 TT, +121.2 FF), hold +6.0 ps (worst at FF), both modes, every corner, in the whole run of the mended RTL's third ECO round; the round's first start had left setup -175.0 ps at SS on four fabric_in flops whose hold pads stood at the span ends, and its second -18.2 ps on `result_ready` to `u_result.space` (-72.0 ps after the second round) | `runs/seventeenth-pass-top-signoff.txt`, `runs/seventeenth-pass-top-eco3.txt`, `runs/seventeenth-pass.rst` | closed |
| Top outline | within 183,000 um2 at 1.6:1 | 335.664 x 544.32 um, 182,709 um2, 1.622 | `flow/floorplan/outline.py`, ac06d6f | closed |
| Plain top channels | at most 12 um | spine 11.64 um, south channel 10.80 um, measured on the routed top | `make targets` on the mended RTL's third ECO round (`runs/seventeenth-pass-targets.txt`) | closed |
| Top clock balance, flat timing, port budgets | met, both modes, SS and FF | clocks check **passes**: port skew on the core clock 38.9 ps at SS against 50, clock slew 22.3 ps; flat timing (`make flat-timing`): hold met in both modes at SS and FF (+17.4 / +4.0 ps), shift met, func at FF met (+121.2 ps); func setup at SS **-12.0 ps** (TNS -27.5 ps) on `result_ready` into `u_result.space`, -7.8 and -7.7 ps on `disp_pose` into lane 3 (the top's sign-off reads them met: flat, the input budgets' reference register is one of lane 1's, whose registers with lane 0's arrive 46.5 to 54.1 ps after the top's at SS, with no pad of their own left to take out; lanes 2 and 3 and the node store +5.6, -7.5 and -7.1 ps after the round took their pads out, `scripts/clock_arrivals.sh`); lane budgets: `stall` into every lane and `disp_pose` into lanes 2 and 3 over 650 ps (`scripts/lane_budgets.sh`; the scan groups fail in func mode, no constrained path, as before); run ad read -52.2 ps flat | the mended RTL's third ECO round, seventeenth pass, `runs/seventeenth-pass-flat-timing.txt`, `runs/seventeenth-pass-clock-arrivals.txt`, `runs/seventeenth-pass-lane-budgets.txt` | open |
| Scan shift through every chain | every chain shifts | top 40 of 40 on the mended RTL's final layout; lane 8 of 8, node store 4 of 4 on the databases rebuilt in the fifteenth and sixteenth passes | `scripts/scan_shift_sim.py` (top seventeenth pass at ae0e9ad, `runs/seventeenth-pass-scan-top.txt`; partitions sixteenth pass at b5d16ce) | closed |
| Four-state run, no unknown control output after reset | none | none in 611 cycles on the mended RTL (609 before) | `scripts/four_state_sim.py`, sixteenth pass at b5d16ce | closed |
| Lane utilization | 52% +- 3 | 54.2% (82,122 cells, taps and macros included) | `make targets TARGET_LEVELS=cde_lane` on the lane ECO database (a82a6f8) | closed |
| Node store utilization | 50% +- 3 | 50.9% (third pass) | `scripts/targets`, fcc8ee7 | closed |
| Partition outlines | lane at most 2:1, node store at most 1.5:1 | 151.6 x 177.1 um (1.168), 205.2 x 146.9 um (1.40) | `scripts/targets` on the lane of ac06d6f; plan | closed |
| Sensor | center within 30 um of the lanes' centroid, keep-outs clean | 21.99 um; no cell within 4 um, no foreign shape within 2 um; every pin met in func and shift at SS and FF (worst +660.7 ps setup, +38.9 ps hold) | `make targets`, `scripts/sensor_slack.sh` on the mended RTL's third ECO round (`runs/seventeenth-pass-targets.txt`, `runs/seventeenth-pass-sensor-slack.txt`) | closed |
| SLVT share | at most 35% | lane 16.4%, node store 0%, top 8.3% (final databases; top the mended RTL's third ECO round) | `make targets` (`runs/seventeenth-pass-targets.txt`; partitions `runs/fourteenth-pass-targets.txt`) | closed |
| Static IR drop, top plus partition | at most 2% on VDD and VDDA | top VDD **1.27%**, VSS 1.05%, VDDA 0.72% (each within the top's 1.4%); with the partition VDD **1.52%** (lane), **1.54%** (node store) | the mended RTL's third ECO round, ir check of its whole run and `make targets` (`runs/seventeenth-pass-targets.txt`) | closed |
| Cells, lane against its planned size | 75,000 synthesized (sheet estimate 22,000) | 75,212 synthesized, 78,476 placed logic cells | `make cde_lane-synth`, `scripts/targets`, ac06d6f | closed |
| Hand-off views, every level | `make handoff` builds them with a manifest | 35 files, manifest passes, on the mended RTL's third ECO round and the partitions' final databases (seventeenth pass) | `make handoff` on the tree of 6fc02e3 | views closed; release 1.0 not declared |

The picture above is the top of the mended RTL after the third round of
its scripted ECO (seventeenth pass, drawn by `ROUTED=1 scripts/placement_png.sh`
from variant eco3 at ae0e9ad);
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
| top, own logic | 12,000 | 11,216 (the mended RTL, sign-off's count; 11,222 by the flow's; 10,899 before the mend) | 19,613 (the mended RTL's third ECO round, `make targets`; ratio 1.63 against 1.50 allowed) |

Synthesized counts are the flow's synthesis statistics (`make LEVEL-synth`)
or signoff's `synth_cells` (`runs/signoff.csv`), and after-routing counts
those of `scripts/targets` (macros aside).

## Release

Release 1.0 is not declared: the top is not signed off (electrical open on
its pending row, flat timing and the top's cell count missed, and the
whole run of the mended RTL's final layout failed its levels check on a
comment change since taken back, to be made again), and no `make signoff`
from a clean checkout has ended. The one started in the fourteenth pass, on
a clean clone of e5127f3, was lost with the machine before it ended; its
node store base and first-round netlists had matched the final ones (same
MD5). At the thread counts of the final databases the whole chain takes
about ten hours. The lane's detailed routing alone takes about 70 minutes
(90 in its ECO round on this machine, sixteenth pass), each of the top's
three ECO rounds about 45 (35 to 45 at 14 threads), the top's whole run
about 75.
In the fifteenth pass the lane's ECO round and the node store's first ECO
round, routing side by side, reached 30.7 and 16.4 GB resident, about all of
the machine's 48 GB, so the lane's round was stopped and run after the node
store's. `make -j 3 signoff` starts both partitions at once and can meet
the same limit.

## CI

`.ci/run` calls `make test`, which took about 26 minutes on a clean clone
of commit 5cb44a6 with an empty HOME (13 passed, 0 failed; the lock check is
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
| `make signoff` | every level from the checkout to GDS and hand-off views (the node store through two ECO rounds, the lane through one, the top through three), a whole `signoff run` at every level, `make handoff` and `make own-checks`; each stage is a file (routed GDS per variant, partial runs' parasitics in `build/signoff_stages/`, the partitions' views, each whole run's exit code in `build/signoff/LEVEL.exit`), so a stopped run started again in the same checkout goes on from the first missing stage; each level is built at the thread counts of its final database (`PIN_CORES`); `make -j 3 signoff` builds the partitions side by side, which can exceed the machine's memory when the lane's ECO round routes beside the node store's (see Release); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make LEVEL-eco`, `LEVEL-eco2`, `cde_top-eco3` | the scripted ECO on a routed database (variant `eco`), a second round on its database (variant `eco2`: the node store's routed afresh, the top's timed with the first round's sign-off parasitics, repeating pass-through spans that routing took off M7 and moving the gates before the sensor's flops to them), and the top's third round (variant `eco3`: the spans that still miss setup and the single-load wires of the other failing paths, repeated along an L from driver to load, the node store's crossings off M7, the logic before `u_result.space` moved by hand (`ECO_MOVE`), a delay cell where the hold repair leaves a register short, before a span's port buffer where the register ends a span, balance pads out before the partitions' clock pins); make judges the stage files by date, so after a change to `flow/scripts/eco.tcl` a file target of a top round rebuilds the partitions' rounds first, and the phony targets run one round alone; `flow/final_variants.txt` names the variant that holds each level's final database |
| `make LEVEL-finish`, `LEVEL-handoff`, `handoff` | one level to GDS; its hand-off views (GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, SDC) in `build/handoff/` |
| `make sensor-slack` | the worst setup and hold slack at the sensor's pin groups in func and shift at SS and FF, from the top's last sign-off run, for the Sensor note |
| `make own-checks` | `targets`, `scan-sim`, `four-state`, `flat-timing` and `flat-timing-test`, the project's own scripts on the built databases |
| `make` | synthesis and placement of the lane and node store, synthesis of the top |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-views` | one level through placement, the clock tree, or its timing views |

`build/` holds every result, and nothing under it is committed.
