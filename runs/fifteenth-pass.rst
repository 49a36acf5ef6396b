Fifteenth pass: two mends of the top's logic, the node-fetch check, a rebuild
============================================================================

The machine was replaced before this pass, so the build folder was empty
and every level is rebuilt from the checkout at the pinned thread counts
(node store 4, lane 8 with synthesis at 6). The partitions' RTL is
unchanged. The top's RTL changes in two places, so the top is laid out
again from its synthesis.

AXI write cut by a reset
------------------------

``cde_regs`` raised ``s_axi_awready`` and ``s_axi_wready`` one cycle after
it saw both valids in its port registers, and performed the write at every
edge at which ready was high (``write_fire = s_axi_awready``). A master in
reset drops its valids at once, while the slave's own reset comes two
synchronizer stages later, so the slave still wrote at the edge where ready
rose with the valids already low. A cut ``COUNTER_CLEAR`` cleared the
counters, a cut ``CTRL = 3`` let them count two cycles, and a cut
``INJECT`` during a tree load stored node 5 with both flips, which every
later pose that read it answered with collision and
``node_uncorrectable``. The read channel had the same form.

The port registers sample the valids at every edge, so after an edge at
which ready was high they show whether that edge was a handshake. The
write, the read and their responses are now performed one ``axi_clk``
cycle later and only then (529ea61). No new ready is raised in that cycle.
A write now takes effect at the ``axi_clk`` edge after its handshake, a
read samples the core-domain values at that edge, and ``COUNTER_CLEAR``
reaches the counters at the third ``core_clk`` edge after the handshake
(measured in the bench by a one-cycle ``result_ready`` pulse swept around
the handshake: a word sent two cycles after it is cleared, one sent three
cycles after it is counted). The workload's cycle figure, which includes
the AXI reads of the counters, went from 38,314 to 38,316.

Result words out of completion order
------------------------------------

``cde_dispatch`` formed the word of the lowest-numbered completed
pose-table entry. While the result port was full, completed entries waited
and were then taken by number, so an entry that was freed and reused by a
quick pose overtook a higher entry that had completed long before, again
and again. With ``result_ready`` held low over eight one-test poses, a pose
of two 73-test links (200) and a one-test pose (210), the words left as
0 1 2 3 4 200 210 5 6 7. An order matrix over the completed entries now
sends the oldest first, those completing in one cycle by entry number
(529ea61). Assertions hold the order total over the waiting entries and
require a waiting entry to stay completed.

Testbench
---------

The two cases are in the existing runs, because the design check allows at
most 12 bench runs (the first version, with two runs of their own, failed
it: ``fail bench/runs: 14 runs (at most 12)``). ``axi_reset`` ends with
the cut writes: ``axi_rst_n`` 2 ps after each ``axi_clk`` edge before the
handshake of a write to ``COUNTER_CLEAR``, ``CTRL`` and ``INJECT`` (the
last during a load, node 5 accepted in each core cycle around the cut), and
no effect allowed. ``axi`` ends with the completion order: the case above,
then a stream of one-test poses with ``result_ready`` high about one cycle
in 50, where the result monitor fails a word that leaves while a pose known
to have completed earlier waits, and a completed pose passed by more than
15 words (16 poses can be held with the port refused: eight entries, five
words at the port and three beats at the job port). The ``order`` scene
(``tests/cases/gen_order.py``) gives walks of 1, 73 and 17 tests, checked
with the model.

On the RTL before 529ea61 (``signoff run --only bench``):

.. code-block:: text

   fail run/test=axi_reset: BENCH FAIL: 16 errors in test axi_reset
   ERROR at 16544.5 ns: COUNTER_CLEAR write cut after edge 1: counter 018 reads 0, 112 before
   ERROR at 17280.5 ns: CTRL write cut after edge 1: counter 018 reads 166, 164 before
   ERROR at 28511.5 ns: pose reading node 5 after an INJECT write cut after edge 1, node 5 accepted 6 cycles after edge 0: result 00010b41, expected 00010041
   fail run/test=axi,seed=6: BENCH FAIL: 30 errors in test axi, stopping
   ERROR at 20728.5 ns: long pose 200 left before one-test pose 5, which had completed by cycle 15556, while this one completed at 16559 or later
   words left in the order 0 1 2 3 4 200 210 5 6 7, expected 0 to 7 in any order, then 210, then 200

On the mended RTL the bench passes 16 of 16 and the design check 14 of 14.
Not exercised: a cut between separate address and data handshakes (this
slave takes both at one edge), and cut writes of ``SCRATCH`` and
``SENSOR_CFG``.

Node-fetch check
----------------

Nothing compared a lane's request with the return that answered it. The
top now does so at the partition pins (1b4962f, simulation only): each
lane's requests are matched in order with its credits and returns, and a
request is without conflict when in its first cycle at the node store it
is its lane's oldest waiting request and no other lane's oldest waiting
request names its bank. Such a fetch must take exactly 6 cycles from the
lane's request register to its return register (the specification's
stations) and at most 7 (the target), and a fetch with a conflict at most 7
after its grant, which must come in its round-robin turn.

.. list-table::
   :header-rows: 1

   * - Path, 12 bench runs
     - Count
     - Longest
   * - fetch without conflict
     - 125,459
     - 6 cycles
   * - fetch with a conflict
     - 20,563
     - 13 cycles, after a 7-cycle wait
   * - early exit, report register to every lane's kill register
     - 511
     - 3 cycles
   * - droop, sensor output to every lane's stall register
     - 61
     - 2 cycles

On a copy outside the tree, one register added on the node store's return
at the top failed every run on ``fetch_in_six_cycles`` (7 cycles, not 6),
two registers on ``fetch_in_seven_cycles`` (8 cycles), and one register on
the request path on ``fetch_granted_at_once``. The bench without the check
passes with two added return registers. Not seen to fail:
``fetches_within_threads``. The check runs in the RTL bench and coverage
runs only, and it does not check which node a return carries.

Mutants
-------

On the mended RTL (9cf9925, ``--only lock,design,bench,coverage,mutants``)
the top's bench catches 28 of 30 mutants and 18 of 20 control mutants;
coverage is 99.87% of lines and 99.46% of branches. Survivors 4, 9 and 92
are those examined in the fourteenth pass. Survivor 105 holds the slice
match of lane 2's ``status`` logic at 1, so a thread waiting on its
transform has ``status`` rewritten on every sixth slice. Every move to
report writes ``status`` in the same cycle, and every reader of
``report_status`` at the top is gated by ``report_valid``, so only the lane
pin differs while no thread reports. In a scratch copy with the mutation on
lane 2 alone and a hash of every top output, it fired 15 times in the
``errors`` run (123 thread-cycles of a different ``status``, 6 cycles of a
different pin with ``report_valid`` low) and every top output matched the
unmutated copy in all 12 runs. No scene was added. The sign-off tool's
formal step did not prove it equivalent.

Rebuild on the new machine
--------------------------

``make PIN_CORES=1`` rebuilt both partitions from the checkout into an
empty build folder. The two makes were first started together for the
partitions' views and both began the lane's synthesis, because each
partition's outline reads both synthesis statistics; they were stopped and
started again after the two syntheses had run once each.

* Node store: synthesis 20,645 cells; routed base, partial run, first ECO
  round (detailed routing stopped twice on a pin without an access point,
  DRT-1231, and the retry left 863 violations, as the second round expects),
  second round routed afresh from the guides to 0 violations, views. Whole
  run at 5b03346 (``runs/fifteenth-pass-node-store-signoff.txt``):
  **SIGNOFF PASS**, 29 checks, setup +7.2 ps at SS and hold +3.1 ps at FF
  (+7.0 and +1.4 ps in the tenth pass), record passed.
* Lane: synthesis 75,212 cells; the routed base's partial run gives run
  r4's figures again, setup -3.886 ps at SS on ``ret_data[155]`` and hold
  -0.028 ps at FF. Its ECO round (every net routed afresh) and the node
  store's first round were routing side by side at 30.7 and 16.4 GB
  resident with 1 GB left, so the lane's round was stopped and run again
  after the node store's rounds. The Makefile now orders it so. Started
again at 00:33, its detailed routing had 3,101 violations after the first
optimization iteration when the pass ended, which stopped it, so there is
no lane ECO database, lane whole run or top layout from this machine yet.

Not run in this pass: the lane's ECO round to its end and the lane's whole
run, the top's flow on the mended RTL (synthesis, floorplan, placement,
clock tree, routing, the three ECO rounds), the top's whole run, flat
timing, ``make targets``, the sensor slack and ``make handoff``. The top's
figures in the README stay those of run ad on the RTL before 529ea61.

The top's synthesis of the mended RTL, run apart in a scratch folder, gives
11,222 cells by the flow's count (10,638 before).
