# bidasoa-cde

An OBB-tree collision detection engine for a motion-planning SoC, in ASAP7 at a
1.0 GHz core clock. For each pose of a robot arm (one 256-bit job beat per
link), the engine walks the link's box tree against a 1,024-node environment
tree with a conservative fixed-point separating-axis test and returns one
32-bit result word: collision or free, with error flags. The top level
`cde_top` holds the dispatcher, result port, early-exit combine, droop stall,
AXI4-Lite registers, sensor interface and a 552-bit pass-through, over two
hardened partitions: four test lanes (`cde_lane`) and one node store
(`cde_node_store`), with 20 SRAM macros and a black-box droop and thermal
sensor.

![layout](runs/layout.png)

The design is described in `doc/`: the specification (`doc/specification.rst`),
the ports and registers (`doc/interface.rst`), the review of the plan
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

## Status

Not signed off. The RTL, the reference model and the testbench are complete
at full size; the levels are being taken through placement. The table gives
each target against the latest measured figure, with the commit and run that
produced it (runs are described in `runs/`).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Testbench on RTL, 12 runs | all pass | see below | | |
| Throughput, node-pair tests per 1,000 cycles at 12 columns | at least 800 | | | |

## Using it

Tools: the machine's `signoff` command (the project's sign-off: only its
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5 and Python 3 with
pytest.

| Command | What it does |
|---|---|
| `make test` | the CI test command: model tests, sign-off of lock, design, bench and mutants at every level, the lane through global placement with its checks, `signoff run --early` at every level, and the floorplan check |
| `make` | synthesis and placement of every level |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own scripts (takes hours) |

`build/` holds every result. Nothing under it is committed.
