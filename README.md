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

![the top of the mended RTL after its fourth ECO round's routing (eighteenth pass), signal wires drawn and supplies hidden: the four lanes in two columns with the spine between them, the node store at the south with the top logic west and the east logic east of it, the sensor in the center channel beside the spine, M7 spans over the lanes (the pass-through band over lanes 1 and 3 at the east, the node crossings and control spans over lanes 2 and 0 at the west)](runs/cde_top-routed.png)

The design is described in `doc/`, in five documents: the Specification, the
Interface (ports and registers), the Design review, the Integration notes
and the Sensor note.
Runs that decided something are recorded in `runs/`.

## Status

**Not signed off.** The lane and the node store are **SIGNOFF PASS** in
whole runs of their final databases. The top's whole run of its final
database gives **SIGNOFF OPEN**: 28 checks pass, slack among them
(setup +7.9 ps at SS, hold +6.5 ps at FF), and electrical is open on its
pending row (329 pins over the 320 ps slew limit, a three-attempt miss).
Flat timing across the three levels is met in both modes at SS and FF
(func setup +4.9 ps at SS). The top's cell count (ratio 1.63 against 1.50)
and its global routing overflow stay missed, and the lanes' `stall` and
`disp_pose` inputs still exceed their 650 ps outside budget at SS (and
`ret_data[75]` its hold budget at FF by 3.0 ps) although flat timing
meets them; each is on its row in the table below. Release 1.0 is not declared
(see Release).

RTL freeze was declared at commit c13b3c3. The RTL changes after it (scan
port gating at the top, packed arrays in the lane, the dispatcher's
registered slot-flag reductions, the assertions' reset gate, which
synthesis does not read, and at 529ea61 two mends of the top's own logic)
name their reasons in their commit. The mends: the AXI4-Lite slave
performs a write or a read, and its response, only for an edge at which
its handshake took place, so a write cut by an AXI reset has no effect;
and the dispatcher forms result words in the order in which poses
complete. The testbench checks each (`axi_reset_cut` in the `axi_reset`
run, `completion_order` in the `axi` run), and both fail on the RTL before
the mend (`runs/fifteenth-pass.rst`).

Final databases (`flow/final_variants.txt`): the node store after two
rounds of its scripted ECO (variant eco2), the lane after one (variant
eco), and the top of the mended RTL, laid out from synthesis
(`runs/sixteenth-pass.rst`) and taken through four rounds (variant eco4,
`make cde_top-eco` to `make cde_top-eco4`; the last two in
`runs/seventeenth-pass.rst` and `runs/eighteenth-pass.rst`). The fourth
round (fcc2ca4) takes out two buffers in series before `u_result.space`
and a close repeater on `result_ready`'s span, and puts a balance pad back
before the clock pins of lanes 2 and 3; on the third round flat timing had
missed by 12.0 ps at SS.

`make signoff` is a chain of stage files that a stopped run takes up
again, at the thread counts each final database was built with. From a
clean checkout it stopped at the top's synthesized database, which was
made before the partitions' views that it reads; that is mended and
checked (see Release), but no clean `make signoff` has ended yet.
CI (`.ci/run` on a clean clone of 1fc1cb5 with an empty HOME, nineteenth
pass): 13 passed, 0 failed, about 24 minutes.

Open items stand in `signoff/pending`; the passes are recorded in
`runs/first-full-pass.rst`, `runs/second-pass.rst`, `runs/third-pass.rst`,
`runs/fourth-pass.rst`, `runs/fifth-pass.rst`, `runs/sixth-pass.rst`,
`runs/seventh-pass.rst`, `runs/eighth-pass.rst`, `runs/ninth-pass.rst`,
`runs/tenth-pass.rst`, `runs/eleventh-pass.rst`, `runs/twelfth-pass.rst`,
`runs/thirteenth-pass.rst`, `runs/fourteenth-pass.rst`,
`runs/fifteenth-pass.rst`, `runs/sixteenth-pass.rst`,
`runs/seventeenth-pass.rst`, `runs/eighteenth-pass.rst` and
`runs/nineteenth-pass.rst`, and
`runs/README.rst` has a row for each run that decided something.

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
| Top, whole sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, no check failed: 28 checks pass (slack, clocks, routing, drc, lvs, ir, gatesim, mutants, bench, coverage, equiv, rtl, structure, crossings, placement, grid, macros, power, sdc, constrained, exceptions, corners, parasitics, size, design, lock, levels, goals); open on its pending row: electrical (329 pins over the slew limit); record: figures written, not compared | the mended RTL's fourth ECO round (variant eco4, ECO fcc2ca4), `signoff run signoff/cde_top.toml -j 6 --record`, started on the working tree that fcc2ca4 committed within the minute (eighteenth pass, `runs/eighteenth-pass-top-signoff.txt`); the third round gave the same verdict at 25233ce (`runs/eighteenth-pass-top-signoff-eco3.txt`) | open |
| Top global routing, detailed routing | no overflow; routed with no violation | mended RTL: CUGR overflow 364 (1,023 on run ad; 321 run ab, 242 run x, 34 run u); detailed routing **0 violations** (42.8 minutes at 14 threads; the ECO rounds' incremental routing 2,957 to 0, 1,297 to 0, 664 to 0 and 45 to 0); the routing check passes | the mended RTL's base and ECO rounds, `runs/sixteenth-pass.rst`, `runs/seventeenth-pass.rst`, `runs/eighteenth-pass.rst` | overflow open (three arrangements of the north strip missed, seventh pass); detailed routing and the routing check closed |
| Top setup and hold | met, both modes, SS and FF | **met**: setup +7.9 ps (worst at SS, a fabric_out path; +76.6 TT, +121.2 FF), hold +6.5 ps (worst at FF), both modes, every corner | whole run of the mended RTL's fourth ECO round, `runs/eighteenth-pass-top-signoff.txt`, `runs/eighteenth-pass-top-eco4.txt` | closed |
| Top outline | within 183,000 um2 at 1.6:1 | 335.664 x 544.32 um, 182,709 um2, 1.622 | `flow/floorplan/outline.py`, ac06d6f | closed |
| Plain top channels | at most 12 um | spine 11.64 um, south channel 10.80 um, measured on the routed top | `make targets` on the mended RTL's fourth ECO round (`runs/eighteenth-pass-targets.txt`) | closed |
| Top clock balance, flat timing, port budgets | met, both modes, SS and FF | clocks check **passes**: port skew on the core clock 38.9 ps at SS against 50, clock slew 22.3 ps; flat timing (`make flat-timing`) **met** in both modes at SS and FF: func setup +4.9 ps at SS (the lanes' own SRAM paths; the top's worst +7.9 ps, `result_ready` into `u_result.space` +17.5 ps, `disp_pose` into lanes 3 and 2 +14.8 and +26.6 ps), hold +18.0 ps at SS and +4.0 ps at FF, func at FF +121.2 ps (the third round read -12.0 ps at SS); partitions' register means after the top's at SS: lanes +54.1, +46.5, +29.5, +16.5 ps, node store -7.1 ps (`scripts/clock_arrivals.sh`; the budgets assume 20); lane budgets (`scripts/lane_budgets.sh`): `stall` into every lane (667.6 to 722.5 ps) and `disp_pose` into lanes 2 and 3 (714.3 and 727.5 ps) over 650 ps at SS, `ret_data[75]` into lane 2 -3.0 ps against 0 at FF, on their pending row (the scan groups fail in func mode, no constrained path, as before) | the mended RTL's fourth ECO round, eighteenth pass, `runs/eighteenth-pass-flat-timing.txt`, `runs/eighteenth-pass-clock-arrivals.txt`, `runs/eighteenth-pass-lane-budgets.txt` | clock balance and flat timing closed; lane budgets open |
| Scan shift through every chain | every chain shifts | top 40 of 40 on the final layout; lane 8 of 8, node store 4 of 4 on the databases rebuilt in the fifteenth and sixteenth passes | `scripts/scan_shift_sim.py` (top eighteenth pass at fcc2ca4, `runs/eighteenth-pass-scan-top.txt`; partitions sixteenth pass at b5d16ce) | closed |
| Four-state run, no unknown control output after reset | none | none in 611 cycles on the mended RTL (609 before) | `scripts/four_state_sim.py`, sixteenth pass at b5d16ce | closed |
| Lane utilization | 52% +- 3 | 54.2% (82,122 cells, taps and macros included) | `make targets TARGET_LEVELS=cde_lane` on the lane ECO database (a82a6f8) | closed |
| Node store utilization | 50% +- 3 | 50.9% (third pass) | `scripts/targets`, fcc8ee7 | closed |
| Partition outlines | lane at most 2:1, node store at most 1.5:1 | 151.6 x 177.1 um (1.168), 205.2 x 146.9 um (1.40) | `scripts/targets` on the lane of ac06d6f; plan | closed |
| Sensor | center within 30 um of the lanes' centroid, keep-outs clean | 21.99 um; no cell within 4 um, no foreign shape within 2 um; every pin met in func and shift at SS and FF (worst +660.7 ps setup, +38.9 ps hold) | `make targets`, `scripts/sensor_slack.sh` on the mended RTL's fourth ECO round (`runs/eighteenth-pass-targets.txt`, `runs/eighteenth-pass-sensor-slack.txt`) | closed |
| SLVT share | at most 35% | lane 16.4%, node store 0%, top 8.3% (final databases) | `make targets` (`runs/eighteenth-pass-targets.txt`; partitions `runs/fourteenth-pass-targets.txt`) | closed |
| Static IR drop, top plus partition | at most 2% on VDD and VDDA | top VDD **1.27%**, VSS 1.05%, VDDA 0.72% (each within the top's 1.4%); with the partition VDD **1.52%** (lane), **1.54%** (node store) | the mended RTL's fourth ECO round, ir check of its whole run and `make targets` (`runs/eighteenth-pass-targets.txt`) | closed |
| Cells, lane against its planned size | 75,000 synthesized (sheet estimate 22,000) | 75,212 synthesized, 78,476 placed logic cells | `make cde_lane-synth`, `scripts/targets`, ac06d6f | closed |
| Hand-off views, every level | `make handoff` builds them with a manifest | 35 files, manifest passes, on the mended RTL's fourth ECO round and the partitions' final databases (eighteenth pass) | `make handoff NUM_CORES=4` on fcc2ca4 with this pass's records uncommitted | views closed; release 1.0 not declared |
| `make signoff` from a clean checkout | ends with every level's whole run, the hand-off and the own checks | the stage order is mended (the top's synthesized database had been made before the partitions' views); the run of 7405d84 passed that point and gave the node store **SIGNOFF PASS** with its recorded figures, and had not ended when the pass landed (lane's whole run, top's layout and rounds to go) | `make -j 3 signoff` on a clean clone of 7405d84 (`runs/nineteenth-pass.rst`); `tests/test_make_stages.py` at 1fc1cb5 | open |

The picture above is the top of the mended RTL after the fourth round of
its scripted ECO (eighteenth pass, drawn by `ROUTED=1 scripts/placement_png.sh`
from variant eco4 at fcc2ca4);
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
| top, own logic | 12,000 | 11,216 (the mended RTL, sign-off's count; 11,222 by the flow's; 10,899 before the mend) | 19,612 (the mended RTL's fourth ECO round, `make targets`; ratio 1.63 against 1.50 allowed) |

Synthesized counts are the flow's synthesis statistics (`make LEVEL-synth`)
or signoff's `synth_cells` (`runs/signoff.csv`), and after-routing counts
those of `scripts/targets` (macros aside).

## Release

Release 1.0 is not declared: the top is not signed off (electrical open on
its pending row, and the top's cell count missed), and no `make signoff`
from a clean checkout has ended.

`make -j 3 signoff` on a clean checkout of e3f8176 stopped after about two
minutes: the top's synthesized database (`1_synth.odb`), whose step reads
the partitions' Liberty and LEF views, was made before the partitions were
laid out. It now waits for the views (7405d84). The hand-off also reads the
views as files instead of writing them again: written again, they were
newer than every stage of the top that reads them, and the next
`make signoff` rebuilt the whole top. `tests/test_make_stages.py` runs
`make signoff` at -j 1 and -j 3 on a copy of the project whose flow,
sign-off command, openroad and Python scripts are stand-ins that fail where
a file that their real step reads is missing: every stage is built once and
in order, a second `make signoff` builds nothing, and the test fails on
either fault put back.

`make -j 3 signoff` on a clean clone of 7405d84 with an empty build folder
(nineteenth pass, `runs/nineteenth-pass.rst`,
`runs/nineteenth-pass-make-signoff.txt`) passed that point: the top's
synthesized database was made at 02:22, a minute after the lane's views.
By then the node store's whole run had given **SIGNOFF PASS** (setup
+7.2 ps, hold +3.1 ps), and every figure compared with a record (setup
in both partitions' partial runs on their routed bases, the node store's
whole run, the lane's slack, the top's outline and synthesized cells) was
the same as recorded for the final databases. The run had not ended when the pass landed: the lane's
whole run, the top's layout, its four ECO rounds and whole run, the
hand-off and the own checks remained, about seven hours.

At the thread counts of the final databases the whole chain takes more
than a session: in this run the partitions took seven hours to the lane's
views (21:14 to 02:21), and the top's chain about seven more. The lane's detailed routing alone takes
about 70 minutes (90 in its ECO round, sixteenth pass), each of the top's
first three ECO rounds about 45 (35 to 45 at 14 threads), its fourth about
50 at 8 threads, the top's whole run about 70. The lane's ECO round waits
for the node store's two rounds, since in the fifteenth pass the two
routing side by side reached 30.7 and 16.4 GB resident, about all of the
machine's 48 GB; the lane's first detailed routing still runs beside the
node store's and its first ECO round.

## CI

`.ci/run` calls `make test`, which took about 24 minutes on a clean clone
of commit 1fc1cb5 with an empty HOME (13 passed, 0 failed; the lock check is
not applicable in a clone without the locked limits beside it): the model tests and exact check, the three
levels' lock, design, bench, coverage and mutants, the project's own checks
on their good and bad inputs (`tests/`, the make stage order among them), the lane through global placement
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
| `make signoff` | every level from the checkout to GDS and hand-off views (the node store through two ECO rounds, the lane through one, the top through four), a whole `signoff run` at every level, `make handoff` and `make own-checks`; each stage is a file (routed GDS per variant, partial runs' parasitics in `build/signoff_stages/`, each level's views, each whole run's exit code in `build/signoff/LEVEL.exit`), so a stopped run started again in the same checkout goes on from the first missing stage; the top's synthesized database, outline and whole run wait for the partitions' views; each level is built at the thread counts of its final database (`PIN_CORES`); `make -j 3 signoff` builds the partitions side by side, the lane's ECO round after the node store's (see Release); `SIGNOFF_FLAGS=--release` applies the release bars; `OWN_CHECKS` names the own checks that it runs (all five by default); `tests/test_make_stages.py` checks the stage order with stand-ins |
| `make LEVEL-eco`, `LEVEL-eco2`, `cde_top-eco3`, `cde_top-eco4` | the scripted ECO on a routed database (variant `eco`), a second round on its database (variant `eco2`: the node store's routed afresh, the top's timed with the first round's sign-off parasitics, repeating pass-through spans that routing took off M7 and moving the gates before the sensor's flops to them), the top's third round (variant `eco3`: the spans that still miss setup and the single-load wires of the other failing paths, repeated along an L from driver to load, the node store's crossings off M7, the logic before `u_result.space` moved by hand (`ECO_MOVE`), a delay cell where the hold repair leaves a register short, before a span's port buffer where the register ends a span, balance pads out before the partitions' clock pins) and its fourth (variant `eco4`, listed edits only: buffers taken out (`ECO_REMOVE_BUFFERS`) and a pad put before a clock pin (`ECO_CLOCK_PADS`)); `ECO_WIRE_LAYERS` (repeaters placed by a route's shapes) is set by no round of the final layout: the third round's second start used it, with `flow/scripts/eco.tcl` as at ae0e9ad (`runs/seventeenth-pass.rst`); make judges the stage files by date, so after a change to `flow/scripts/eco.tcl` a file target of a top round rebuilds the partitions' rounds first, and the phony targets run one round alone; `flow/final_variants.txt` names the variant that holds each level's final database |
| `make LEVEL-finish`, `LEVEL-handoff`, `handoff` | one level to GDS; its hand-off views (GDS, LEF, Liberty at slow, fast and typical, netlist, SPEF, SDC) in `build/handoff/`, the views written first where the final database is newer than them |
| `make sensor-slack` | the worst setup and hold slack at the sensor's pin groups in func and shift at SS and FF, from the top's last sign-off run, for the Sensor note |
| `make own-checks` | `targets`, `scan-sim`, `four-state`, `flat-timing` and `flat-timing-test`, the project's own scripts on the built databases |
| `make` | synthesis and placement of the lane and node store, synthesis of the top |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-views` | one level through placement, the clock tree, or its timing views |

`build/` holds every result, and nothing under it is committed.
