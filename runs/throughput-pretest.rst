Throughput and the pre-test
===========================

The reference model's cycle-level estimate (``python3 model/throughput.py
--pipeline lane``) ran the bench scene four times through four lanes with the
lane's first separating-axis pipeline (R and T known 5 cycles after a group,
a verdict 6 cycles after) and the first draft's pre-test,
``|D[k]| > SA + SB + M``.

.. code-block:: text

   columns 12: 0.58 tests a cycle (two pairs in flight)
   exits: pretest 30.8%, face_a 45.2%, face_b 6.7%, cross 0.2%, full 17.0%

The columns alone could serve 1.03 tests a cycle at 3.89 groups a test, so
the pipeline's depth, not the column count, set the rate. Changing the axis
order cannot help, since the faces of A already come first. The pre-test was
changed to bound each box's world extent with its rotation entries rounded up
to quarters (the specification, section Arithmetic), which needs only shifts
and adds and passed the exact check (30,000 pairs, no pair wrongly
separated).

.. list-table::
   :header-rows: 1

   * - Pre-test
     - Pre-test exits
     - Model, tests a cycle at 12 columns
   * - first draft
     - 30.8%
     - 0.58
   * - quarter step
     - 79.6%
     - 1.32

The testbench's workload run later measured 1,302 tests per 1,000 cycles at 12
columns with four slots (commit e321a4b) and 846 at 9 columns with two slots
(commit 601815f), that is 1,128 scaled to 12 columns against the goal of 800.
