Nineteenth pass: make signoff from a clean checkout
===================================================

The machine was new: the build folder was empty, so every figure below
comes from this pass's runs.

The fault
---------

``make -j 3 signoff`` on a clean checkout of e3f8176 stopped after about
two minutes with exit code 2:
``synth_odb.tcl, 4 cannot read file
build/cde_lane/results/asap7/cde_lane/eco/cde_lane_slow.lib``. The flow's
step that writes the top's synthesized database (``1_synth.odb``) reads
the Liberty and LEF views of both partitions (``flow/cde_top/config.mk``),
but in the Makefile the database depended on the top's netlist alone. The
views were a prerequisite of the top's outline and whole run only, and
the outline itself depends on the top's synthesized database, so make
built that database first: at once with -j 3, and after the two
partitions' whole runs but before their views with -j 1. No run before
this pass had started from an empty build folder past the node store's
second ECO round (fourteenth pass).

A second fault lay in the hand-off: ``make LEVEL-handoff`` depended on
the phony ``LEVEL-views``, so ``make signoff`` wrote the partitions' views
again after the whole runs, newer than the top's synthesized database,
outline and whole run. A second ``make signoff`` in the same checkout
then built the whole top again.

The mend (7405d84)
------------------

* The top's synthesized database depends on the views of both partitions'
  final databases.
* Every level's views are a file stage (the typical Liberty, written
  last, from the final database's GDS); ``make LEVEL-handoff`` depends on
  that file and writes the views only where the final database is newer.
  ``make LEVEL-views`` still writes them on demand.

The check (1fc1cb5)
-------------------

``tests/test_make_stages.py`` runs ``make signoff`` on a copy of the
project (Makefile, flow, signoff, rtl, views, scripts) with
``tests/cases/make_stages``: a stand-in for the flow's Makefile, the
sign-off command, openroad and the two Python scripts that the Makefile
calls. Each stand-in fails where a file that its real step reads is
missing (the top's steps read both partitions' Liberty, LEF and GDS; an ECO
round its source database and the parasitics that it names; a view run
its database and one corner), writes the files that the real step writes,
and logs its start and end. ``OWN_CHECKS=`` leaves out the own checks,
which need real databases.

* At -j 1 and -j 3: exit 0, every whole run, routed base and ECO round
  once, three view runs a level, the lane's ECO round after the node
  store's second, the top's synthesized database after both partitions'
  views; a second ``make signoff`` runs no stage.
* A failing whole run makes ``make signoff`` fail.
* With the new dependency taken out, ``make -j 1 signoff`` fails on the
  top's synthesized database, missing ``cde_lane_slow.lib``, as on the
  clean checkout. With the hand-off's old dependency put back, the second
  ``make signoff`` builds the top again from its synthesized database.
* The Makefile of e3f8176 under the stand-ins at -j 3 failed in the same
  way (an own run, not kept in the test).

``.ci/run`` on a clean clone of 1fc1cb5 with an empty HOME: 13 passed,
0 failed, 23.5 minutes.

The clean run
-------------

``make -j 3 signoff`` on a clean clone of 7405d84 with its own empty build
folder, started at 21:14 (``runs/nineteenth-pass-make-signoff.txt``):

* Node store: routed base at 22:27; its partial run read setup -5.74 ps
  at SS, the seventh pass's figure, and hold -2.91 ps at FF. First ECO
  round at 00:02, second at 00:58, views at 01:00.
* Node store whole run (variant eco2), 01:07: **SIGNOFF PASS**, 28 checks
  passed (lock not applicable in a clone without the locked limits beside
  it), setup +7.2 ps at SS, hold +3.1 ps at FF, the fifteenth pass's
  figures; the record check passed (17 figures as in
  ``runs/signoff.csv``).
* Lane: routed base at 22:56, beside the node store's first ECO round
  (the machine's used memory peaked at 43.2 GB of 47 at 22:40); its partial
  run read setup -3.886 ps and hold -0.028 ps, run r4's figures. Its ECO
  round waited for the node store's second round (started about 00:58,
  routed 22,541 to 0 violations, written at 02:18), views at 02:21.
* Top: netlist at 21:15; synthesized database at 02:22, one minute after
  the lane's views, then the outline (335.664 x 544.32 um, as in the plan;
  11,222 cells after synthesis, as in the sixteenth pass) and the
  floorplan at 02:27. Global placement was running at 02:35.
* Lane whole run (variant eco): started at 02:18; by 02:35 design, bench,
  coverage, slack, lvs, clocks, gatesim and drc had passed, with func
  setup +4.9 ps at SS and hold +5.8 ps at FF in its reports, the sixteenth
  pass's figures. It had not ended when this record was written.

Every figure compared with a record is the same as the one recorded for
the final databases, which were built stage by stage in earlier passes:
the flow repeats at the pinned thread counts.

What is open
------------

The run had not ended when the pass landed: the lane's whole run, the
top's flow to its routed base (about two hours), its partial runs and four
ECO rounds (about three hours), its whole run (about 70 minutes), the
hand-off and the own checks remained, some seven hours in all by the
times of earlier passes. Any stop of
the machine ends it; in the same clone and build folder ``make -j 3
signoff`` goes on from the first missing stage.
