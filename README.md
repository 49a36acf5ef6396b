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

![top after routing: four lanes, the node store (south), the pass-through column between the lane pairs, the sensor east of it in the center channel, and the M7 crossings over the lanes](runs/cde_top-routed.png)

The design is described in `doc/`, in four documents: the Specification, the
Interface (ports and registers), the Design review and the Integration notes.
Runs that decided something are recorded in `runs/`.

## Status

**Not signed off.** RTL freeze was declared at commit c13b3c3; the RTL
changes after it (scan port gating at the top, packed arrays in the lane)
name their reasons in their commit. Every level now has a GDS and a whole
`signoff run` on record in `runs/signoff.csv`:

* node store: **SIGNOFF PASS** after its scripted ECO;
* lane: **SIGNOFF OPEN**, 25 checks passed, with two items open (its size,
  and hold -4.3 ps at FF on three shift paths);
* top: **SIGNOFF OPEN**, 21 checks passed, on the top rebuilt with this
  flow. The first whole run, on the database routed in the second pass,
  failed for the faults that `runs/third-pass.rst` traces (unrepeated wires
  into the partitions, a far clock tap, the sensor's supply straps, a stale
  lane abstract), and the flow has been changed for each. The setup miss
  fell from 2.44 to 1.62 ns and the hold miss from 624 to 40 ps at SS; slack,
  slew, IR drop at the sensor, routing, DRC and LVS stay open.

Open items stand in `signoff/pending`; the passes are recorded in
`runs/first-full-pass.rst`, `runs/second-pass.rst` and `runs/third-pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Testbench on RTL, every level | every run passes | all pass at every level | this commit, `signoff run` of each level | closed |
| Throughput, node-pair tests per 1,000 cycles scaled to 12 columns | at least 800 | 1,128 (846 at 9 columns) | bench workload run | closed |
| Rounding margin never separates touching boxes | proved on random and contact pairs | 30,000 pairs, 0 wrongly separated; fails with the margin at 0 | `model/exact_check.py` | closed |
| Coverage of lines and branches | 90% | top 99.85 / 99.79%, lane 100 / 100%, node store 100 / 100% | whole runs of this commit | closed |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | lane 28 / 15, node store 27 / 15, top 28 / 18 | lane: whole run of this commit; node store and top: `--only mutants` with this commit's bench | closed |
| Node store, whole sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +10.9 ps SS, hold +1.2 ps FF, clock slew 59.3 ps TT) | 38e3cb9, ECO variant, `--record` | closed |
| Lane, whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: setup +9.8 ps SS, hold -4.3 ps FF (3 endpoints), size open | this commit, `signoff run signoff/cde_lane.toml --record` | open |
| Top, whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 21 checks passed: setup -1.618 ns SS, hold -0.126 ns FF, 445 slew pins, port skew 76 ps, IR VSS 10.2% and VDDA 9.3% at the sensor, 272 routing violations, 45 DRC markers, 2 LVS shorts (first database: FAIL, setup -2.444 ns, hold -0.624 ns) | this commit, run c, `signoff run signoff/cde_top.toml --record`, `runs/third-pass-top-rebuilt.txt` | open |
| Top global routing | no overflow | 12,230 (CUGR), from 36,302; detailed routing 272 violations after four passes | this commit, run c of `runs/third-pass.rst` | open |
| Top clock balance | partitions and gates at the registers' mean | every sink within 25 ps of the mean at SS; not read at FF on the rebuilt top | this commit, flow log 4_1_cts | open at FF |
| Flat timing across levels | met, both modes, SS and FF | rebuilt top: setup -1,618.4 ps, hold -40.3 ps at SS, -1,243.4 and -125.7 ps at FF (first database: -3,586.5 and -624.1 ps at SS) | this commit, `make flat-timing`, `runs/third-pass-flat-timing-rebuilt.txt` | open |
| Scan shift through every chain | every chain shifts | lane 8 of 8 (rebuilt lane), node store 4 of 4, top 40 of 40 | `scripts/scan_shift_sim.py` | closed |
| Four-state run, no unknown control output after reset | none | none in 609 cycles | `scripts/four_state_sim.py`, this commit | closed |
| Lane utilization | 52% +- 3 | 55.2% (7,669 hold buffers) | `scripts/targets`, rebuilt lane | open |
| Node store utilization | 50% +- 3 | 50.9% | `scripts/targets` | closed |
| Outlines | top 1.6:1 tall, lane at most 2:1, node store at most 1.5:1 | top 349.5 x 559.4 um (1.601) in the rebuilt flow, 337.4 x 542.2 (1.607) in the signed run; 151.6 x 177.1 (1.17), 205.2 x 146.9 (1.40), partitions frozen | `flow/floorplan/outline.py`, `scripts/targets` | closed |
| Plain top channels | at most 12 um | south channel 10.8 um; the spine between the lane columns is 29.8 um | `scripts/targets` | open (spine) |
| Sensor | center within 30 um of the lanes' centroid, keep-outs clean | 28.9 um; no cell within 4 um, no foreign shape within 2 um (rebuilt top, routed) | `scripts/targets`, this commit | closed |
| SLVT share | at most 35% | lane 15.6%, node store 0%, top 8.7% (rebuilt) | `scripts/targets` | closed |
| Static IR drop, top plus partition | at most 2% on VDD and VDDA | rebuilt top: VDD 1.69% (top 1.44 + lane 0.25), 1.76% with the node store; VDDA 9.29% at the sensor (first database: VDD 2.05%, VDDA cut off) | `scripts/targets` on the whole runs of this commit | open (VDDA) |
| Cells against the sheet | lane 22,000, node store 20,000, top 12,000 | lane 83,506, node store 28,922, top 22,651 after routing | `scripts/targets` | open (lane, top) |

The picture above is the rebuilt top after routing (the flow's routing image, scaled down).

## Cell counts

Synthesized by the flow (ASAP7, LVT/RVT/SLVT at SS, buffers included) and
after routing, against the sheet's estimates. The lane is far over its
estimate: at 9 columns the separating-axis unit, the quarter-step pre-test,
the transform unit and eight threads' boxes need it, and nothing was padded
or cut (`runs/lane-size.rst`). Scan hold buffers added 7,669 cells to the
rebuilt lane after stitching.

| Level | Sheet | Synthesized | After routing |
|---|---|---|---|
| lane (each of 4) | 22,000 | 75,209 | 83,506 |
| node store | 20,000 | 20,637 | 28,922 |
| top, own logic | 12,000 | 10,632 | 22,651 |
| unique | 54,000 | 106,478 | 135,079 |

Synthesized counts are signoff's `synth_cells` (`runs/signoff.csv`), and
after-routing counts those of `scripts/targets` (macros aside), both on the
databases of the whole runs in the status table.

## CI

`.ci/run` calls `make test`, which took 20 minutes on a clean clone of
commit 02cb0a0 with an empty HOME (13 passed, 0 failed): the model tests and exact check, the three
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
