Specification
=============

The collision detection engine tests the oriented bounding box (OBB) trees of
a robot arm's links against an environment OBB tree and answers, for each
pose of the arm, whether any link may touch the environment. It is built in
ASAP7 as a top level, ``cde_top``, over two hardened partitions: four test
lanes (``cde_lane``, instances ``u_lane_0`` to ``u_lane_3``) and one node store
(``cde_node_store``, instance ``u_node_store``). A droop and thermal sensor
(``droop_thermal_sensor``, instance ``u_sensor``) is a black box in the top.
What is seen at the ports and registers is given in the interface document.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (planned)
     - SRAM macros
   * - top
     - ``cde_top``
     - 1
     - 12,000 of its own
     - none
   * - lane
     - ``cde_lane``
     - ``u_lane_0`` to ``u_lane_3``
     - 75,000
     - two ``fakeram7_64x256``, one ``fakeram7_256x32``
   * - node store
     - ``cde_node_store``
     - ``u_node_store``
     - 20,000
     - eight ``fakeram_256x128``
   * - sensor
     - ``droop_thermal_sensor``
     - ``u_sensor``
     - black box
     -

The planned cell counts are derived in the Sizes section. The SRAMs have
typical Liberty views only, so every timing figure that rests on them is an
estimate.

Operation
---------

The dispatcher turns each job beat (one link of one pose) into a thread on one
of the four lanes, eight threads a lane. A thread walks the link's tree and the
environment tree together, depth first. For each pair of nodes it tests the
two boxes with the separating-axis test. If they are separate, the pair is
done. If they may overlap and both are leaves, the thread reports a collision.
Otherwise the larger box is descended: its children are tested one by one
against the other box. A thread whose walk ends without a collision reports
clear. A pose's result is a collision if any of its threads reported one, and
a collision ends the pose's other threads early.

Trees have up to eight children a node, stored at consecutive indices. With
two children a node, about half of all tests would run to the last group of
the column schedule, and the engine could not pass about 0.59 tests a cycle
at 12 columns.

Arithmetic
----------

All values are integers. A rotation entry r stands for r/1024 (12 bits,
signed). Coordinates and half extents are in one length unit, the least
significant bit of a translation. The operator ``rnd(x)`` is
``(x + 512) >>> 10`` (round half up, arithmetic shift) and ``sat12`` clamps to
[-2048, 2047].

World transform of a link node
   A link node (rotation ``N``, center ``n``, half extents ``a``) of a pose
   (rotation ``P``, translation ``t``) is brought into the world frame by the
   lane's transform unit:

   * ``W[i][j] = sat12(rnd(sum_k P[i][k] * N[k][j]))``
   * ``w[i] = t[i] + rnd(sum_k P[i][k] * n[k])`` (19 bits, signed)
   * half extents are unchanged.

   These are 36 products, made on the transform unit's own multipliers.

Pair test
   Box A is the world-frame link box (``W``, ``w``, ``a``) and box B the
   environment box (rotation ``B``, center ``b``, half extents ``e``).

   * ``D[k] = b[k] - w[k]`` (20 bits, signed)
   * ``R[i][j] = sat12(rnd(sum_k W[k][i] * B[k][j]))``, the rotation of B in
     A's frame (27 products)
   * ``T[i] = rnd(sum_k W[k][i] * D[k])`` (23 bits, signed), the offset in A's
     frame (9 products)
   * ``SA = a[0] + a[1] + a[2]``, ``SB = e[0] + e[1] + e[2]``,
     ``L1 = |D[0]| + |D[1]| + |D[2]|``
   * margin ``M = ((2*L1 + SA + SB) >> 9) + (L1 >> 10) + 8``, and
     ``MS = M * 1024``

   The 15 axes are tested in this order, each with products of one rotation
   entry (12 bits) and one other operand (at most 24 bits). All sides are in
   units of 1/1024. Indices are taken modulo 3.

   .. list-table::
      :header-rows: 1

      * - Axes
        - Separated when
        - Products
      * - face of A, i = 0..2
        - ``|T[i]|*1024 > a[i]*1024 + sum_j e[j]*|R[i][j]| + MS``
        - 3 each
      * - face of B, j = 0..2
        - ``|sum_i T[i]*R[i][j]| > sum_i a[i]*|R[i][j]| + e[j]*1024 + MS``
        - 6 each
      * - cross, i = 0..2, j = 0..2 (i outer)
        - ``|T[i+2]*R[i+1][j] - T[i+1]*R[i+2][j]| > a[i+1]*|R[i+2][j]| +
          a[i+2]*|R[i+1][j]| + e[j+1]*|R[i][j+2]| + e[j+2]*|R[i][j+1]| + MS``
        - 6 each

   A pre-test without multipliers comes first. It bounds the extent of each
   box along world axis k by its half extents times its rotation entries
   rounded up to quarters, ``q(r) = (|r| + 255) >> 8`` (0 to 4 for legal
   entries), and the pair is separated if
   ``4*|D[k]| > sum_i a[i]*q(W[k][i]) + sum_j e[j]*q(B[k][j]) + 4*M`` for
   some k. It needs only shifts and adds, and a pair that it separates uses no
   column slot.

Column schedule
   The 117 products of a pair are issued to the ``MULT_COLUMNS`` multiplier
   columns in groups, one group of one pair a cycle. Phase 1 holds R and T
   (36 products), phase 2 the face axes of A (9), and phase 3 the face axes of
   B followed by the cross axes (72), each phase starting a new group. At 12
   columns this gives groups 1 to 3, 4, and 5 to 10. An element of R or T
   (3 products) and an axis (3 products in phase 2, 6 in phase 3) is never
   split between groups, so a group holds ``floor(MULT_COLUMNS/3)`` elements
   or axes of phase 1 and 2 and ``floor(MULT_COLUMNS/6)`` axes of phase 3. A pair ends after the
   group in which its first separating axis (in the order above) completes, or
   after its last group. A phase may only start when the phase before it has
   left the multiplier pipeline, so a lane keeps several pairs in flight (two, see Lane).

Descent
   For an overlapping pair, with ``size = SA`` or ``SB``: the link box is
   descended if it is not a leaf and either the environment box is a leaf or
   ``SA > SB``; otherwise the environment box is descended. Children are
   tested in index order. The environment root is node 0, and each thread
   starts with the pair (link root of its job beat, environment node 0).

Word widths
~~~~~~~~~~~

The widths follow from the input formats (rotation entries of at most 1024 in
magnitude, 16-bit signed centers and translations, 16-bit unsigned half
extents) by plain worst-case bounds.

.. list-table::
   :header-rows: 1

   * - Value
     - Bound
     - Width
   * - ``W``, ``R``
     - a sum of three products of rotation entries is at most 1.004 in
       magnitude, so ``sat12`` never acts on valid inputs
     - 12 bits
   * - ``w``
     - ``|t| + 3 * 2^15 <= 2^17``
     - 19 bits
   * - ``D``
     - a 16-bit center less a 19-bit world center
     - 20 bits
   * - ``T``
     - ``3 * 2^11 * 2^19 / 2^10 = 3 * 2^20``
     - 23 bits
   * - column operands
     - one 12-bit rotation entry and one of ``B``, ``D``, ``T``, ``a`` or
       ``e``, of which ``T`` is the widest
     - 12 x 24 bits
   * - products and sides
     - a 12 x 24 product has 36 bits, and the largest side (face of B) is at
       most ``3 * 2^22 * 2^11 < 2^35``
     - 36 bits

Rounding margin
~~~~~~~~~~~~~~~

The margin covers the rounding of the transform (1/2048 a rotation entry,
1/2 a unit a coordinate) and of R and T. The reference values are the same
quantities computed in exact rational arithmetic from the given inputs:
``W* = P N``, ``w* = t + P n``, ``D* = b - w*``, ``R* = W*^T B`` and
``T* = W*^T D*``, with rotation entries taken as r/1024. The bounds below are
in real units (a rotation entry 1.0, a length 1).

1. Transform. ``rnd`` is off by at most half a step, so
   ``|W - W*| <= 2^-11`` in every entry and ``|w - w*| <= 1/2``, hence
   ``|D - D*| <= 1/2`` in every coordinate.

2. R. The error of ``R[i][j]`` is its own rounding plus the propagated error
   of column i of W, weighted by column j of B:
   ``|R - R*| <= 2^-11 + 2^-11 * sum_k |B[k][j]|``. A column of a rotation
   rounded to 1/1024 has ``sum_k |B[k][j]| <= sqrt(3) + 3 * 2^-11``, so
   ``|R - R*| <= 2^-11 * 2.74 < 2^-9``.

3. T. ``|T - T*| <= 1/2 + 2^-11 * L1 + 1/2 * sum_k |W*[k][i]|``. The last sum
   is at most 1.75, which gives ``|T - T*| <= L1/2048 + 1.38 < L1/2048 + 2``.

4. Sizes of R and T. A column of R has ``sum_i |R[i][j]| <= 1.75``, and
   ``sum_i |T*[i]| <= 1.75 * (L1 + 1.5)`` because every row and column of
   ``W*`` has an L1 norm of at most 1.75 (``sqrt(3)`` and the input
   rounding).

5. Floors. Each of the two shifts in ``M`` loses less than 1, so
   ``M > (2*L1 + SA + SB)/512 + L1/1024 + 6``.

For each axis, the error of the left-hand side plus the error of the
right-hand side (without ``MS``) must not exceed ``M``. Then a left-hand side
that exceeds its right-hand side by more than ``M`` exceeds it in exact
arithmetic too, so a pair reported separate is separate in exact arithmetic.

.. list-table::
   :header-rows: 1

   * - Axis
     - Left-hand side error
     - Right-hand side error
     - Sum, at most
   * - face of A
     - ``L1/2048 + 2``
     - ``SB/512``
     - ``L1/2048 + SB/512 + 2``
   * - face of B
     - ``1.75 * (L1/2048 + 2) + 1.75 * (L1 + 1.5)/512``
     - ``SA/512``
     - ``8.75*L1/2048 + SA/512 + 3.6``
   * - cross
     - as face of B (two terms of T and R instead of three)
     - ``(SA + SB)/512``
     - ``8.75*L1/2048 + (SA + SB)/512 + 3.6``

Every sum is below the lower bound of ``M`` in step 5, which is
``10*L1/2048 + (SA + SB)/512 + 6``. The term ``2*L1/512`` of ``M`` covers the
error of R times T, ``L1/1024`` covers the error of T times a column of R,
``(SA + SB)/512`` covers the error of R times the half extents, and the
constant covers the half-unit roundings and the floors.

The pre-test is safe in exact arithmetic as well. Because ``q(r)/4`` is at
least ``|r|/1024``, the extent of box A along world axis k,
``sum_i a[i] * |W*[k][i]|``, is at most ``sum_i a[i]*q(W[k][i])/4`` plus the
transform's rounding of ``W`` (``SA/2048``), that of box B is at most
``sum_j e[j]*q(B[k][j])/4``, and ``M`` exceeds the 1/2 error of ``D`` plus
``SA/2048``.

The reference model checks this with exact rationals on random, touching and
near-touching pairs. Note that the proof takes the 12-bit rotations as given.
The rounding of the producer's own rotations to 1/1024 is outside the margin.

Lane
----

A lane (``cde_lane``) runs eight threads. Its units are the thread table, the
issue scheduler, the link-tree store, the traversal stack, the node fetch
ports, the transform unit, the separating-axis unit with ``MULT_COLUMNS``
columns, and the descent logic. ``MULT_COLUMNS`` is set in the lane's RTL
default (9, range 9 to 16) and is never overridden from the top.

Thread table
   One entry a thread slot holds its state, pose-table entry (tag),
   generation bit, the current pair (link node and environment node), the
   world box of the current link node, the box of the current environment
   node, and the stack depth. A slot is started by ``disp_valid`` with the
   job beat's pose and link root, and becomes free when its report has left.

Issue
   The scheduler picks, among the threads that are ready, the next one for
   each of the link-tree store, the node fetch port and the separating-axis
   unit. The droop stall blocks every new issue. A thread
   whose pose-table entry is set in ``kill`` issues nothing more.

Threads
   A thread has at most one node fetch or one pair test outstanding. A killed
   thread stops issuing, waits for its outstanding fetch or test, and only
   then reports, with the killed flag. Its slot is free only after that
   report, so a stale return can never meet a reused slot. The generation bit
   of each return is checked all the same, and a return whose generation
   does not match its thread is dropped.

Link-tree store
   Two ``fakeram7_64x256`` macros hold the 128 link nodes, one node a word.
   A word holds the 224 node bits and eight parity bits at [231:224]. Parity
   bit g is the even parity of node bits [28g +: 28]. The lane computes the
   parity when it writes a load beat from its return port and applies the
   ``INJECT`` flips carried in that beat. A read with a parity error ends the
   thread with collision and the link parity flag.

Traversal stack
   One ``fakeram7_256x32`` holds 32 entries for each of the eight threads,
   the thread number selecting the upper address bits. An entry holds the
   tree that was descended, the next child, the last child and the index of
   the other node of the pair, which uses 31 of the 32 bits. The
   stack rules and the overflow case are in the interface document.

Node fetch
   A request carries the node index, the thread number and the thread's
   generation bit. The lane starts with 4 credits, spends one a request and
   gets one back on ``req_credit`` for each grant. A return is matched to its
   thread by the thread field and the generation bit.

Transform unit
   About six multipliers of its own make the 36 products of the world
   transform when a thread moves to a new link node, after a link descent or
   when it resumes a link node from its stack. The world box is kept in the
   thread table, so the transform never takes a column slot.

Separating-axis unit
   ``MULT_COLUMNS`` signed 12 x 24 multipliers with 36-bit products follow
   the column schedule. Two pairs are in flight (``PAIR_SLOTS``). A phase can
   start only when the results of the phase before it have left the
   multiplier and adder pipeline (7 cycles for R and T, 8 for a verdict), so
   two slots leave the columns idle in many cycles. With the quarter-step
   pre-test most pairs never reach the columns, and the workload run gave
   846 tests per 1,000 cycles at 9 columns with two slots, 955 with three
   and 985 with four. Two slots keep the lane 2,700 cells smaller than
   four. The pre-test runs ahead of the
   columns and a pair that it separates takes no slot.

Descent logic
   Applies the descent rule of the Arithmetic section, pushes the stack entry
   and selects the next pair. A descent into an environment node starts a
   node fetch, and a descent into a link node starts a link-tree read and a
   transform.

Node store
----------

The node store (``cde_node_store``) holds the 1,024 environment nodes and
serves the four lanes' fetches.

Banks
   Four banks, bank = node index bits [1:0] and row = bits [9:2]. A bank is
   two ``fakeram_256x128`` side by side, word bits [127:0] in the first and
   [255:128] in the second. A stored word holds the 224 data bits and nine
   SEC-DED check bits at [232:224].

Request queues and credits
   Each lane has a request queue of 4 entries, bypassed when empty, so a
   fetch without conflict keeps its cycle count. A lane's credit loop is four
   cycles long: the request leaves the lane's register at edge 0, is granted
   in the cycle before edge 2, the credit is registered at the node store at
   edge 2 and at the lane at edge 3, and it can be spent on a request
   registered at edge 4. Four credits therefore let a lane send a request
   every cycle, and a queue of 4 entries holds every request that a lane can
   have in flight, so no request is ever dropped.

Arbiter
   Each bank arbitrates round robin among the lanes' queue heads and grants
   at most one request a cycle, and each lane's queue is served in order.
   Because a lane's queue head names one bank, a lane gets at most one grant
   a cycle.

SEC-DED
   A Hamming code over the 224 data bits with an overall parity bit (nine
   check bits) corrects one error and detects two. The corrector of each
   bank pulses ``ecc_corrected`` or ``ecc_uncorrectable`` for each read with
   such an error, and the return carries the uncorrectable flag. An
   uncorrectable read ends its thread with collision and
   ``node_uncorrectable``, as a link-tree parity error ends it with
   ``link_parity``.

Crossbar
   A 4x4 crossbar of 256-bit returns routes each bank's corrected word to the
   lane that was granted. The pipeline has a fixed latency and each lane has
   at most one grant a cycle, so the crossbar never has two returns for one
   lane in a cycle.

Load path
   Tree-load beats enter on ``load_valid`` and ``load_data``. An environment
   node is encoded with its check bits, the ``INJECT`` flips are applied, and
   the word is written to its bank. A link node is broadcast on all four
   return ports with the load flag, its index and the ``INJECT`` fields, and
   each lane writes its own link-tree store. ``load_busy`` stays high while a
   load write is still in the pipeline. Loads and fetches never meet, because
   a load runs only while no thread is active.

Return word
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - [223:0]
        - node word (corrected)
      * - [226:224]
        - thread
      * - [227]
        - generation
      * - [228]
        - uncorrectable
      * - [229]
        - load: a link-tree node for the lane to store
      * - [236:230]
        - link node index (load)
      * - [244:237], [245]
        - bit A of ``INJECT`` and its flip enable (load)
      * - [253:246], [254]
        - bit B of ``INJECT`` and its flip enable (load)
      * - [255]
        - 0

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``cde_dispatch``
     - ``core_clk``
     - Turns job beats into threads, keeps the pose table (8 entries, each
       with a killed bit) and owns the tree-load exclusive period and the
       tree-valid bit.
   * - ``cde_result``
     - ``core_clk``
     - Forms one result word a pose when its entry completes and drives the
       result port.
   * - ``cde_exit_combine``
     - ``core_clk``
     - Compares the pose tags of the lanes' collision reports and ORs them in
       one cycle, then broadcasts the kill vector over the pose-table entries.
   * - ``cde_droop``
     - ``core_clk``
     - Samples ``DROOP`` and drives the lanes' stall while ``CTRL[0]`` is set.
   * - ``cde_sensor_if``
     - ``core_clk``
     - Drives ``CFG`` and ``EN`` and captures ``TEMP`` with ``TVALID``. It is
       placed beside the sensor.
   * - ``cde_regs``
     - ``axi_clk``
     - AXI4-Lite slave and register file. Core-domain status is read through
       synchronous shadows, so the AXI port depends only on ``axi_rst_n``.
   * - ``cde_passthrough``
     - ``fabric_clk``
     - The two 552-bit pipeline stages, without reset.

An entry of the pose table is freed only after the pose's last beat has
arrived and every thread dispatched for it has reported. Completed entries
form their result words one a cycle in the order in which they completed
(entries that complete in the same cycle by entry number). Later beats of a
killed pose are consumed without dispatch. The kill vector can carry several
poses in one cycle.

The tree-load exclusive period, its start, its end and the tree-valid bit
are specified once, in the interface document (section Tree load against
jobs).

Fixed-cycle paths
-----------------

Every partition port is registered next to its pin, and no station is added
at the top on these paths. Early exit and droop fan out from the die center,
so all four lanes see them in the same cycle.

Node fetch
   A fetch without a bank conflict takes 6 cycles from the lane's request
   register to the lane's return register, one less than the bound of 7:

   .. list-table::
      :header-rows: 1

      * - Edge
        - Register
        - Work before it
      * - 0
        - lane request register
        -
      * - 1
        - node store request register
        - top wire
      * - 2
        - SRAM address and enable (inside the macro)
        - queue bypass and bank arbitration
      * - 3
        - read data register
        - SRAM clock to output (218 ps, typical view)
      * - 4
        - corrected data register
        - SEC-DED check and correct
      * - 5
        - node store return register
        - crossbar
      * - 6
        - lane return register
        - top wire

Early exit
   .. list-table::
      :header-rows: 1

      * - Edge
        - Register
        - Work before it
      * - 0
        - lane report register
        -
      * - 1
        - the top's combine input register
        - top wire
      * - 2
        - kill register
        - pose-tag compare and four-way OR (one cycle)
      * - 3
        - lane kill register
        - top wire

   The lane issues nothing for a killed thread from the cycle after edge 3,
   which is within the bound of 4.

Droop
   .. list-table::
      :header-rows: 1

      * - Edge
        - Register
        - Work before it
      * - 0
        - sensor output
        -
      * - 1
        - ``DROOP`` sampled at the top
        - sensor clock to output (150 ps)
      * - 2
        - lane stall register
        - top wire

   No lane issues from the cycle after edge 2, which is within the bound of
   4.

Throughput
----------

The reference model runs the bench scene (a 7-link arm among 973
environment nodes, 103 link nodes, 32 poses of which 16 collide, from the
committed generator) through a cycle-level model of the four lanes
(``model/throughput.py``). Each lane has eight threads, and a thread has one
fetch or one test outstanding. A fetch takes 6 cycles plus its wait for a
bank (bank = node index bits [1:0], one grant a bank a cycle, 4 credits a
lane). A new link node costs a link-tree read and 6 cycles on the transform
unit. Every pair spends one cycle in the pre-test, and the others go through
the column schedule with two pairs in flight and one group a cycle. The
scene's jobs are played four times back to back.

Two separating-axis pipelines are modelled. The shortest one that the
schedule allows starts the next phase of a pair 3 cycles after the last group
of the phase before it and knows the verdict 2 cycles after the last group.
The lane's pipeline knows R and T 5 cycles after a group issues and a verdict
6 cycles after, starts phase 3 only once the faces of A have been decided,
and keeps issuing the groups of phase 3 until the verdict is known.

.. list-table::
   :header-rows: 1

   * - Pipeline, pairs in flight, pre-test
     - 9 columns
     - 12 columns
     - 16 columns
   * - shortest, 2, as specified
     - 0.77
     - 0.90
     - 0.94
   * - lane, 2, as specified
     - 0.52
     - 0.58
     - 0.60
   * - lane, 3, as specified
     - 0.69
     - 0.78
     - 0.82
   * - lane, 4, as specified
     - 0.74
     - 0.91
     - 0.96
   * - lane, 2, quarter-step pre-test
     - 1.15
     - 1.32
     - 1.40

Figures are node-pair tests a cycle across the four lanes. At 12 columns the
tests end as follows with the specified pre-test: 30.8% in the pre-test,
45.2% on a face of A (group 4), 6.7% on a face of B, 0.2% on a cross axis and
17.0% after the full test. That is 3.89 groups a test, which alone would
allow 1.03 tests a cycle. With the lane's pipeline a pair holds its slot for
about 13 cycles to a face-of-A exit and 25 cycles to a full test, so two pair
slots, not the columns, set the rate.

The quarter-step pre-test bounds the world extent of each box along world
axis k by its half extents times its rotation entries rounded up to quarters,
``q(r) = (|r| + 255) >> 8``, and separates the pair if
``4*|D[k]| > sum_i a[i]*q(W[k][i]) + sum_j e[j]*q(B[k][j]) + 4*M`` for some k.
It needs only shifts and adds (q is 0 to 4), is never weaker than the
specified pre-test, and passes the exact check. It moves the pre-test share
to 79.7% and the mean to 1.91 groups a test.

The first separating-axis unit, with two pairs in flight and the pre-test
of the first draft (``|D[k]| > SA + SB + M``), gave 0.58 tests a cycle in
this model, short of the goal of 0.8. Following the plan's rule for that
case, the pre-test was changed to the quarter-step form, which is the
specification's pre-test above, and the estimate rose to 1.32. The
testbench's workload run measures the real figure through the
``PAIR_TESTS`` and ``CYCLES`` counters, and the results table in the
README gives it.

Sizes
-----

A level's size is the number of standard cells in its synthesized netlist.
SRAM macros, partitions and the sensor are counted apart, and tap, filler and
decap cells are left out. The cell target holds each level, and the sum of
one lane, the node store and the top, within a factor of 1.5 of its planned
size, either way.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Sheet estimate
     - Synthesized
   * - lane
     - 75,000
     - 22,000
     - 75,209
   * - node store
     - 20,000
     - 20,000
     - 20,637
   * - top, own logic
     - 12,000
     - 12,000
     - 10,632
   * - one lane, the node store and the top
     - 107,000
     - 54,000
     - 106,478
   * - four lanes, the node store and the top
     - 332,000
     - about 120,000 placed
     - 332,105

The node store and the top keep the sheet's estimates, which their synthesis
meets. The lane is planned at its synthesized size with ``MULT_COLUMNS`` at 9,
the lowest value in the accepted range, about 3.4 times the sheet's
estimate. The synthesized figures come from the Yosys statistics
(``synth_stat.txt``, base variant) of each level's synthesis in the build of
the revision that sets these plans. Yosys' own totals (75,212, 20,645 and
10,638) also count the SRAM macros, the partitions and the sensor as cells.
The lane's cells divide among its units as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
   * - multiplier columns
     - ``u_sat.g_column[0:8].u_multiplier``, 9 x 1,527
     - 13,743
   * - separating-axis unit without its columns
     - ``u_sat``
     - 16,315
   * - pre-test
     - ``u_pretest``
     - 15,559
   * - transform unit with its six multipliers
     - ``u_transform``, 5,316 + 6 x 1,114
     - 12,000
   * - thread banks
     - ``g_thread_bank[0:7]``, 72 banks
     - 9,483
   * - link-tree store, SRAMs aside
     - ``u_link_store``
     - 2,405
   * - the rest: thread table, issue, descent, node fetch and port registers
     - ``cde_lane``
     - 5,704
   * - lane
     -
     - 75,209

The thread banks are flattened into the lane's own module, whose line in the
statistics (15,187 cells) holds them together with the rest. Their share was
counted by instance name in the same synthesized netlist
(``1_2_yosys.v``): 4,784 flip-flops and 72 clock gates under
``g_thread_bank``, and the 4,627 inverters on those flip-flops' outputs. A
thread has nine banks (pose 156 bits, environment box 218, link shape 59 and
six transform slices of 31 or 38 bits), 633 bits in all.

The arithmetic sets the lane's size. The columns, the rest of the
separating-axis unit, the pre-test and the transform unit take 57,617 cells,
more than twice the sheet's estimate for the whole lane. A column costs 1,527
cells, so the 12 columns of the sheet's plan would add 4,581.

Partitions
----------

Every partition port is registered next to its pin, inputs and outputs alike.
Each gets 650 ps of outside delay, which leaves 320 ps inside after the
uncertainty. The same budgets hold for all four lane placements, because the
lanes are placed alike (R0) with their pins on the south edge.

.. list-table::
   :header-rows: 1

   * - Part of a path across the top
     - Budget
   * - sending partition, register to pin
     - at most 320 ps
   * - top wire between the pins, SS with OCV
     - at most 300 ps
   * - receiving partition, pin to register setup
     - at most 320 ps
   * - clock uncertainty
     - 30 ps
   * - left for OCV and the skew between the partitions' trees
     - at least 30 ps by the budgets

Because the port registers sit at the pins, the real inside paths are far
shorter than 320 ps, and the margin left on a real path is larger. The flat
timing script reports it, with the skew between the partitions' trees.

Lane ports
   .. list-table::
      :header-rows: 1

      * - Port
        - Dir
        - Width
        - Description
      * - ``core_clk``, ``rst_n``
        - in
        - 1
        - clock, synchronized core reset
      * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
        - in/out
        - 1, 1, 8, 8
        - test
      * - ``disp_valid``
        - in
        - 1
        - start a thread
      * - ``disp_thread``
        - in
        - 3
        - thread slot, free by the dispatcher's count
      * - ``disp_tag``
        - in
        - 3
        - pose-table entry
      * - ``disp_root``
        - in
        - 7
        - link-tree root
      * - ``disp_pose``
        - in
        - 156
        - job beat bits [155:0] (rotation and translation)
      * - ``report_valid``
        - out
        - 1
        - a thread has ended
      * - ``report_thread``, ``report_tag``
        - out
        - 3, 3
        - which thread and pose entry
      * - ``report_status``
        - out
        - 5
        - [0] collision, [1] node uncorrectable, [2] link parity,
          [3] stack overflow, [4] killed
      * - ``kill``
        - in
        - 8
        - one bit a pose-table entry, held while the entry is killed
      * - ``stall``
        - in
        - 1
        - droop stall, stops issue
      * - ``req_valid``, ``req_node``, ``req_thread``, ``req_gen``
        - out
        - 1, 10, 3, 1
        - node fetch request
      * - ``req_credit``
        - in
        - 1
        - one credit back for each granted request
      * - ``ret_valid``, ``ret_data``
        - in
        - 1, 256
        - node return or link-tree load beat
      * - ``test_count``
        - out
        - 2
        - node-pair tests decided this cycle

Node store ports
   .. list-table::
      :header-rows: 1

      * - Port
        - Dir
        - Width
        - Description
      * - ``core_clk``, ``rst_n``
        - in
        - 1
        - clock, synchronized core reset
      * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
        - in/out
        - 1, 1, 4, 4
        - test
      * - ``req_valid``, ``req_node``, ``req_thread``, ``req_gen``
        - in
        - 4, 40, 12, 4
        - one field a lane, lane l at [l*w +: w]
      * - ``req_credit``
        - out
        - 4
        - one a lane
      * - ``ret_valid``, ``ret_data``
        - out
        - 4, 1024
        - one 256-bit return a lane
      * - ``load_valid``, ``load_data``
        - in
        - 1, 256
        - tree-load beat, as at the top's port
      * - ``load_busy``
        - out
        - 1
        - a load write is still in the pipeline
      * - ``inject``
        - in
        - 29
        - the ``INJECT`` register
      * - ``ecc_corrected``, ``ecc_uncorrectable``
        - out
        - 4, 4
        - one pulse a bank for each read with such an error

Floorplan
---------

The top is a rectangle of 335.664 x 544.32 um. The four lanes stand in two
columns of two, with a plain channel, the spine, between the columns. Lanes 0
(upper) and 2 (lower) form the west column and are mirrored (MY). Lanes 1 and
3 form the east column and are placed R0. The node store lies along the south
edge, centered under the spine, between the top logic region to its west and
the east logic region to its east. The sensor sits in the center channel between the two
lane rows. Utilization is counted as standard cells, tap cells and macros
over the core area, as the flow and sign-off count it.

.. code-block:: text

                    north: fabric_clk, fabric_in (M5, pass band)
      +------------------------------------------------------+  y = 544.32
      |         north strip: fabric_in port buffers          |  y = 540.00
      |  +---------------------+    +---------------------+  |
      |  | u_lane_0 (MY)       |    | u_lane_1 (R0)       |  |
      |  |                     |    |                :    |  |
      |  |      node pins     C|    |C node pins     :pass|  |
      |  +---------------------+    +---------------------+  |  y = 362.88
      |  center channel           [SENSOR]         stage 1   |
      |  +---------------------+    +---------------------+  |  y = 336.96
      |  | u_lane_2 (MY)       |    | u_lane_3 (R0)       |  |
      |  |                     |    |                :    |  |
      |  |      node pins     C|    |C node pins     :pass|  |
      |  +---------------------+    +---------------------+  |  y = 159.84
      |  south channel                             stage 2   |
      +-------+--------------------------------+-------------+  y = 149.04
      | top   |  u_node_store (R0)             | east logic  |
      | logic |  lane 2/0 pins   lane 3/1 pins |             |
      +-------+--------------------------------+-------------+  y = 0
      x = 0   65.23                            270.43   335.66
                    south: fabric_out (M7, pass band)
      west: job, AXI, clocks, resets, tree load, test   east: result
      C: the lane's clock and control pins, facing the spine

.. list-table::
   :header-rows: 1

   * - Block
     - Size (W x H)
     - Aspect
     - Macro area
     - Utilization (target, expected)
   * - lane
     - 151.632 x 177.12 um
     - 1.17 (limit 2)
     - 2 x 33.25 x 46.8 + 8.36 x 42.0 = 3,463 um2
     - 52%, 51.7%
   * - node store
     - 205.2 x 146.88 um
     - 1.40 (limit 1.5)
     - 8 x 16.72 x 84.0 = 11,236 um2
     - 50%, 49.8%
   * - top
     - 335.664 x 544.32 um
     - 1.622 (1.6 within 2%, taller than wide)
     - partitions and sensor
     -

The outline script (``flow/floorplan/outline.py``) sizes each partition's
core from its synthesized cell area, grown by the factor from synthesis to
placement (1.06 for the lane, 1.20 for the node store), and its macros and
taps. From RTL freeze on, the two partition outlines are fixed at the sizes
above (``flow/floorplan/frozen_outlines.json``), so that a later synthesis
of a partition leaves its abstract and the top's floorplan as they are. The
expected utilizations are those of the synthesis in the Sizes section (9,511
um2 of lane cells, 2,866 um2 of node store cells).

Die size
~~~~~~~~

The partitions and the channels set the die's height, and the ratio and the
die-area goal then set its width.

.. list-table::
   :header-rows: 1

   * - South to north
     - Height (um)
   * - core margin
     - 2.16
   * - node store
     - 146.88
   * - south channel
     - 10.80
   * - lanes 2 and 3
     - 177.12
   * - center channel
     - 25.92
   * - lanes 0 and 1
     - 177.12
   * - north strip (3.78 um of rows and a 0.54 um margin)
     - 4.32
   * - die
     - 544.32

The lower lane row stands on the lanes' 2.16 um grid at the highest point
that keeps the south channel within the 12 um of a plain channel. That is
161.04 um rounded down to y 159.84, which leaves 10.80 um. The center channel is as tall as the sensor and its placement halo above
and below (16 + 2 x 4 = 24 um), rounded up to the same grid.

.. list-table::
   :header-rows: 1

   * - West to east
     - Width (um)
   * - core margin
     - 2.16
   * - west column
     - 8.208
   * - lanes 0 and 2
     - 151.632
   * - spine
     - 11.664
   * - lanes 1 and 3
     - 151.632
   * - east column
     - 8.208
   * - core margin
     - 2.16
   * - die
     - 335.664

At 544.32 um of height, an exact 1.6:1 die would be 340.2 um wide and
185,178 um2, over the die-area goal of 183,000 um2, which allows at most
336.2 um. The ratio target (1.6 within 2%, at most 1.632) needs at least
333.5 um. The lanes and the core margins take 307.584 um, which leaves 25.9
to 28.6 um for the spine and the two side columns, in steps of the 0.432 um
placement grid. The spine is 27 steps (11.664 um), the widest under the 12
um limit of a plain channel. The side columns are 19 steps (8.208 um) each,
the widest that keep the die under the goal, because 20 steps would make it
183,179 um2. The die is then 182,709 um2 at a ratio of 1.622.

A mirrored lane's M5 pins fall on the top's M5 tracks only when its origin
plus its width is an odd multiple of 0.024 um, so lanes 0 and 2 are placed
0.024 um east of the grid point. Between the lane edges, the spine is
therefore 11.640 um wide and the west column 8.232 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
   * - ``u_lane_0``
     - 10.392, 362.88
     - MY
   * - ``u_lane_1``
     - 173.664, 362.88
     - R0
   * - ``u_lane_2``
     - 10.392, 159.84
     - MY
   * - ``u_lane_3``
     - 173.664, 159.84
     - R0
   * - ``u_node_store``
     - 65.232, 2.16
     - R0
   * - ``u_sensor``
     - 177.822, 341.82
     - R0

Channels and regions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Area
     - Extent (um)
     - Width (um)
     - Holds
   * - spine (plain)
     - x 162.024 to 173.664, beside both lane rows
     - 11.64
     - the four lanes' clock and control pins and their wires
   * - south channel (plain)
     - y 149.04 to 159.84
     - 10.80
     - the node wires of lanes 2 and 3, the south anchors of the node wires of
       lanes 0 and 1, pass-through stage 2
   * - center channel
     - y 336.96 to 362.88
     - 25.92
     - the sensor, the north anchors of the node wires of lanes 0 and 1,
       pass-through stage 1
   * - north strip
     - y 540.00 to 543.78
     - 3.78
     - the ``fabric_in`` port buffers
   * - west and east columns
     - x 2.16 to 10.392 and 325.296 to 333.504, beside the lanes
     - 8.23, 8.21
     - rows for the top's own cells
   * - top logic
     - x 2.16 to 65.232, y 2.16 to 149.04
     -
     - dispatcher, register file, tree load and the west stage of the result
       word, beside the west pins
   * - east logic
     - x 270.432 to 333.504, y 2.16 to 149.04
     -
     - the east stage of the result word beside the result pins, and the
       ``fabric_out`` port buffers in its bottom rows

The channels run the full width of the core. The flow keeps rows 2.16 um
clear of every partition, so the south channel has 6.48 um of rows.

Lanes
~~~~~

One LEF serves all four placements. Its pins form two groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Layer, pitch
     - Edge (LEF)
     - Position (um)
   * - node: ``req_*``, ``ret_*``
     - 273
     - M5, 0.192 um
     - south
     - 32.17 to 84.40 from the west edge
   * - clock: ``core_clk``
     - 1
     - M4
     - west
     - 1.98 from the south end
   * - control: ``scan_*``, ``rst_n``, ``disp_*``, ``kill``, ``stall``,
       ``report_*``, ``test_count``
     - 212
     - M4, 0.192 um
     - west
     - 2.94 to 43.45 from the south end

The LEF's west edge faces the spine in every placement. Lanes 1 and 3 are
placed R0 with their west edge on the spine, and lanes 0 and 2 are mirrored,
so that their LEF west edge is their east side in the top. The four control
groups therefore stand on the spine's walls, each in the lowest 43.5 um of
its lane, and the spine carries only their wires. The node groups also lie
toward the spine, but clear of the sensor. The sensor's routing keep-out ends
36 um (22 + 12 + 2) east of the lanes' centroid, which is 30.168 um east of
lane 1's west edge. The node group's offset of 32.168 um puts the first node
pin of lane 1 2 um beyond it, so that no node wire of lane 1 meets the
keep-out in the center channel. The pin order is the same for all
four lanes, so one set of budgets holds for every placement.

The two ``fakeram7_64x256`` stand back to back along the north edge, their
pin edges facing out, and the ``fakeram7_256x32`` in the north east corner
(LEF view). The width left over is split into two pin channels, west of the
pair and between the pair and the stack, because the macros' pins are on one
vertical edge on M4. A soft blockage 4 um wide beside each pin edge keeps
room for hold buffers.

Node store
~~~~~~~~~~

The eight ``fakeram_256x128`` sit in one row along the south edge, one bank
to each pair placed back to back, with pin channels between and beside the
pairs. The lane
ports are on the north edge on M5, each pin directly under the pin of the
same port on the lane. The pins of lanes 2 and 3 are under their own lanes'
pins, and those of lanes 0 and 1 are 0.096 um east of them, so that the two
groups interleave at half the lane pitch. In the top, the west group spans x
77.6 to 129.9 um and the east group x 205.8 to 258.2 um. The load, control
and test pins are on the west edge (M4, 0.096 um pitch) from y 114.9 to
144.3 um of the node store, facing the top logic.

Macros are placed R0 or MY only, so that their pins stay on a vertical edge.

Top pins
~~~~~~~~

Job, AXI4-Lite, clocks, resets, tree load and test pins are on the west
edge (M4, 0.144 um pitch) from y 55.9 to 157.7 um, beside the top logic and
the south channel. The result pins are on the east edge at the middle of the
east logic region. The pass-through pins are described below.

Pass-through
~~~~~~~~~~~~

The pass-through runs on M7 in a band from x 260.248 to 331.504 um (1,113
M7 tracks). The band starts 2 um east of lane 1's last node wire over lane
3 and ends 2 um inside the core's east edge, over the east column. It passes
over the outer part of lanes 1 and 3, where no other top wire runs over a
partition. The top's M7 supply straps are left out of the band from the
node store's top edge to the die's top edge, but for every second pair
(x 271.7, 289.0, 306.3 and 323.6 um, 17.28 um apart, the easternmost over the
east ends of the lanes' M6 stripes), so that no stripe of lanes 1 and 3
runs more than 17.28 um between feeds (design review, fifth-pass plan
change, G1). The flop columns of both stage blocks, the ``fabric_in`` pins
and their port buffers leave those pairs free (one 1.728 um column each),
so that every span climbs to M7 beside its cell; the spans have every M7
track of the band outside the four pairs. The ``fabric_in`` pins enter on M5 over the band itself, each above
its stage 1 column, and the ``fabric_out`` pins leave on M7 over the east
logic from x 272.432 um, whose rows hold their port buffers.

.. list-table::
   :header-rows: 1

   * - Part
     - Place
   * - ``fabric_clk``, ``fabric_in`` pins (553)
     - north edge, on M5 tracks of the band
   * - ``fabric_in`` port buffers
     - north strip, each under its own pin
   * - stage 1 (552 flip-flops)
     - center channel under lane 1, across the band
   * - stage 2 (552 flip-flops)
     - south channel under lane 3, across the band
   * - ``fabric_out`` port buffers
     - bottom rows of the east logic region, each over its own pin
   * - ``fabric_out`` pins (552)
     - south edge, on M7 tracks of the band

The pins take only tracks that no supply strap covers, spread evenly over
them in bit order. Each stage is a block of flip-flops in bit order, 41
columns at 1.728 um pitch and 15 rows (one of them spare, for taps), the
flip-flops in every other row so that each has room for its via stacks to
M7, held in place; each stage 1 flip-flop's span inverter (INVx4) stands
beside it in its row. Every wire from a pin to its stage or from stage 1 to
stage 2 is therefore one lane's height of M7. The top's wiring plan
(``flow/scripts/cde_top_port_buffers.tcl``, after the first repair) moves
each port buffer under or over its own pin. The repeaters that repair had
placed between a port buffer and its stage flip-flop are removed, and the
wire is repaired again from the buffer's new place.

Node wires
~~~~~~~~~~

The top routes on M1 to M7, and only M7 (vertical) crosses a partition, so
every horizontal run between partitions is made in a channel. Node wires run
straight north from the node store. Those of lanes 2 and 3 cross the south
channel on M5. Those of lanes 0 and 1 rise to M7 at the node store, run over
lane 2 or 3, whose own routing stops at M6, and drop to the lane's pin in the
center channel.

Each node wire of lanes 0 and 1, requests and returns alike, gets a BUFx12f
in the south channel under the node store's pin (2.16 um above the node
store) and one in the center channel under the lane's pin (2.16 um below the
lane). The 209.5 um of M7 between them is kept from later repair. Repair
would otherwise put the wire's repeaters over lanes 2 and 3, where the
legalizer moves them up to 40 um aside into a channel, and the wire would run
out along the channel and back. The wiring plan places these anchors after
the first repair. The SDC sets the cells' 320 ps slew limit on the whole
design, because the partitions' timing views carry no pin limits.

.. list-table::
   :header-rows: 1

   * - Wires
     - Layer
     - x (um)
     - M7 tracks
   * - node wires of lane 0, over lane 2
     - M7
     - 77.6 to 129.9
     - 1213 to 2030
   * - node wires of lane 1, over lane 3
     - M7
     - 205.8 to 258.2
     - 3216 to 4033
   * - node wires of lanes 2 and 3, in the south channel
     - M5
     - 77.6 to 129.9, 205.8 to 258.2
     -
   * - pass-through, stage 1 to stage 2
     - M7
     - 260.2 to 331.5
     - 4066 to 5179

M7 tracks are counted from the die's west edge, at x = 0.016 + 0.064 n um.
The node-store returns do not cross the pass-through. Both run north and
south on M7, and the pass band starts 2 um east of the last node wire over
lane 3. In the south channel the node wires stay west of x 258.2 um and
stage 2 starts at 260.2 um, and in the center channel the same holds for the
wires of lane 1 and stage 1. The sensor's routing keep-out (x 175.8 to 203.8
um) lies between the two return bands and meets neither.

Sensor
~~~~~~

The sensor (24 x 16 um, pins on its west edge on M4) is placed in the center
channel with its center 22 um east of the four lanes' centroid, the thermal
hot spot (the limit is 30 um). The centroid lies at x 167.8, y 349.9 um, in
the middle of the spine and of the center channel, and the sensor's center at
x 189.8, y 349.8 um. Its placement halo begins at x 173.822 um, 0.16 um east
of lane 1's west edge, so the spine runs past the sensor at its full width.
Its pins face west, toward the spine.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
     - Contents allowed
   * - placement
     - 4 um around the sensor
     - no cells
   * - routing and power
     - 2 um around the sensor, every layer
     - the sensor's own pin routes only

The top's VDD and VSS grid has a hole over the sensor and its 2 um margin, on
every layer from the M1 and M2 rails to the M8 and M9 mesh. The sensor's VSS
pin gets a route of its own from outside that window, and VDDA reaches its
pin on straps of its own. The keep-out check runs on the routed top.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power
   * - lane, node store
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins as M6 stripes
   * - top
     - M1 to M7
     - M1 and M2 rails and M5 and M6 straps in its own regions, M7 stitches
       to the partitions' M6 stripes, M8 and M9 mesh

VDD and VSS are fed from bumps assumed on a 40 um grid, each a 16 um pad on
M9 with several feed points into the mesh. VDDA comes from two dedicated
bumps next to the sensor and runs on its own M9 and M8 straps to the sensor's
supply pin. It is never joined to VDD. VSS is shared.

The static IR-drop limit of 2% is shared out between the levels, because
their drops add: 1.4% at the top and 0.6% in each partition. The top's 1.4%
also binds VDDA. At the sensor's 2 mA, 1.4% of 0.7 V (9.8 mV) allows at most
4.9 ohm from the VDDA bumps to the sensor's pin. The top's IR run includes
the hole over the sensor.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power for IR (estimate)
     - Per block
   * - ``fakeram_256x128``
     - 5 mW
     - 40 mW a node store
   * - ``fakeram7_64x256``
     - 4 mW
     - 8 mW a lane
   * - ``fakeram7_256x32``
     - 1.5 mW
     - 1.5 mW a lane

SLVT cells are at most 35% of the cells at every level.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Domain
   * - ``core_clk``
     - port
     - 1.0 ns
     - lanes, node store, dispatcher, result, exit combine, droop, sensor
       interface
   * - ``axi_clk``
     - generated at the output of ``u_axi_clock_gate`` from ``core_clk``,
       ``-edges {1 2 5}``
     - 2.0 ns, high 0.5 ns
     - ``cde_regs``
   * - ``fabric_clk``
     - port
     - 1.0 ns
     - ``cde_passthrough``

``u_axi_clock_gate`` hangs from the core tree, so both domains share its
trunk and CRPR applies to every path between them. Its enable is the port
``axi_clk_en``, which goes straight into the gate's latch with only buffers
between. A register ahead of the gate would shift the AXI edges by a core
cycle against the SoC's own AXI clock. The phase that the SoC must give
``axi_clk_en`` is drawn in the interface document (section The AXI clock).
Paths between ``core_clk`` and ``axi_clk`` are single-cycle on the 1 ns
between adjacent edges. ``fabric_clk`` is asynchronous to both, and no logic
crosses between it and the other two.

The top's core tree is built without the tree builder's latency balancing.
The partitions then hang from the nets between the clock port and the tree's
root buffer, and each clock gate moves up the tree. Each partition and gate is
padded with buffers until the mean arrival at its registers, at SS, is within
20 ps of that at the top's ungated registers. A partition's internal latency
is taken as the mean of the shortest and longest clock paths in its slow
view. The root buffer is delayed as far as the latest partition needs.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en = 0``, ``scan_mode = 0``
     - as above
   * - ``shift``
     - ``scan_en = 1``, ``scan_mode = 1``
     - 10 ns on every clock port from the tester. Every clock gate passes
       every edge, so ``axi_clk`` follows ``core_clk``.

Both modes use 30 ps of setup and 10 ps of hold uncertainty. Timing is closed
at SS (0.63 V, 100 C) and, for hold, also at FF, each with 5% OCV. Port delays
are counted from the mean clock arrival at the port registers.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low at the port.
Each passes a two-flop synchronizer (``cde_reset_sync``) on its own clock, and
every register resets synchronously, because the kit's scan flops have no
asynchronous reset. Each partition receives the synchronized core reset on
``rst_n`` from a register in the top and registers it once at its boundary.
In ``scan_mode`` the synchronizers are bypassed. The port behavior of each
reset is given in the interface document (section Resets).

Every ``cde_clock_gate`` is held open while its domain is in reset, so that
gated registers see the reset. The exception is ``u_axi_clock_gate``. It
makes the AXI clock itself, and held open it would clock the AXI domain at
1 GHz in reset and release it on an edge that the SoC's AXI clock does not
have.

Core reset alone
   The dispatcher, pose table, lanes, node store pipelines, request queues,
   credits, result port, counters, droop stall and sensor interface return to
   their reset states. The tree-valid bit is cleared, so the SRAM contents
   are kept but never used until a complete load. After the reset, job and
   tree beats are discarded until one with the first-beat flag arrives. The
   AXI domain keeps running and reads the core-domain status at its reset
   values.

AXI reset alone
   ``cde_regs`` and the control registers return to their reset values. The
   core domain keeps running and follows the new control values.

The minimum length is the time from the assertion at the port until the
farthest register of the domain has taken the reset. The port reset is then
still asserted when the first register sees it, so every register of the
domain is in reset together before any leaves it.

.. list-table::
   :header-rows: 1

   * - ``core_rst_n``
     - Core cycles
   * - first and second synchronizer stages
     - 2
   * - the top's port registers, and the register that drives each
       partition's ``rst_n``
     - 1
   * - partition boundary register
     - 1
   * - one cycle of reset at every pipeline register behind it
     - 1
   * - margin (an assertion that the first stage misses or resolves late,
       and two spare)
     - 3
   * - minimum length
     - 8

.. list-table::
   :header-rows: 1

   * - ``axi_rst_n``
     - AXI cycles
   * - first and second synchronizer stages
     - 2
   * - register file and slave outputs
     - 1
   * - margin (an assertion that the first stage misses or resolves late)
     - 1
   * - minimum length
     - 4, which is 8 core cycles with ``axi_clk_en`` running

The ports stop accepting within 3 cycles of the assertion: two synchronizer
stages and the port register.

Scan
----

Every register sits on a scan chain, and the chains shift on the rising edge
of their own clock. A chain never mixes clock domains, so no lockup latches
are used. A chain never ends on a synchronizer's first stage, so that the
first stage drives the second stage alone. Chains hold at most about 1,500
flip-flops. Clock gates are ASAP7 ``ICGx*`` cells behind ``cde_clock_gate``,
with the test enable driven by ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Block
     - Chains
     - ``scan_in`` bits at the top
   * - lane i
     - 8
     - [8i+7:8i]
   * - node store
     - 4
     - [35:32]
   * - top, core domain
     - 2
     - [37:36]
   * - top, AXI domain
     - 1
     - [38]
   * - top, fabric domain
     - 1
     - [39]

The fabric chain holds the 1,104 pass-through flip-flops. At the top, every
``scan_in`` and ``scan_out`` is gated by ``scan_en``, so that no functional
path runs between the pins and a chain end.

Verification
------------

The reference model (Python) is bit-exact with the Arithmetic section and the
interface's word formats. Its exact check (``model/exact_check.py``) proves
the rounding margin on random, touching and near-touching pairs, and its
throughput estimate (``model/throughput.py``) gives the figure of the
Throughput section.

The self-checking top-level testbench runs on Verilator, reads generated
vectors from ``tests/cases/`` and compares every result word with the model.
It reads its figures through the AXI4-Lite counters and drives AXI from an
SoC clock of its own, with ``axi_clk_en`` in the phase that the interface
gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - sustained bench scene, ``FIGURE pair_tests_per_kcycle`` and
       ``FIGURE mult_columns``, activity for power
   * - ``+test=free``
     - collision-free poses that walk whole trees, near-touching pairs
   * - ``+test=conflicts``
     - lanes on one bank in back-to-back cycles, queues and credits
   * - ``+test=early_exit``
     - kills with fetches held by bank conflicts, later beats of a killed
       pose, the next pose dispatched at once
   * - ``+test=tree_load``
     - loads under saturated jobs, gaps in ``tree_valid``, a job before the
       first load
   * - ``+test=deep``
     - deepest legal trees, stack overflow on a degenerate tree
   * - ``+test=errors``
     - ``INJECT`` on environment and link nodes, error flags and counters
   * - ``+test=droop``
     - ``DROOP`` events, stall bound, ``CTRL[0]``, then the edge scene: pairs
       one step from contact in each world-box bit, each axis and the margin
   * - ``+test=axi``
     - every register, byte strobes, unmapped addresses, read and write in
       one cycle, the result port and pose table full under back-pressure,
       then result words in completion order with the result port refused
       and then slow, a completed pose passed by at most 15 words
   * - ``+test=core_reset``
     - core reset alone in mid-traffic and mid-load, access in the first
       cycle after
   * - ``+test=axi_reset``
     - AXI reset alone in mid-traffic and in each cycle of a transfer, then
       asserted after each ``axi_clk`` edge before the handshake of a write
       to ``CTRL``, ``COUNTER_CLEAR`` and ``INJECT`` (during a load), with
       no effect allowed
   * - ``+test=reset_min``
     - both resets at their minimum lengths, alone and together, from a
       random start state

RTL assertions check the fixed-cycle bounds, at most one return a lane a
cycle, queue and credit bounds, and the one-cycle combine. At the partition
pins, ``cde_top`` matches each lane's requests with its credits and returns
in order. A fetch is without conflict when, in its first cycle at the node
store, it is its lane's oldest waiting request and no other lane's oldest
waiting request names its bank. Such a fetch must take exactly 6 cycles from
the lane's request register to its return register (``fetch_in_six_cycles``,
``fetch_in_seven_cycles``), and a fetch with a conflict at most 7 after its
grant, which must come in its round-robin turn. Every run prints the fetches
checked and the longest of each kind, and the early-exit and droop paths'
longest. Sign-off runs the
testbench on RTL and netlists, coverage and mutants, and the gate-level runs
start from random and all-ones states. The project's own scripts cover a scan shift through
every chain, a four-state Icarus run in which no control output is unknown
after reset, flat timing across both levels, and the floorplan, keep-out and
IR targets that sign-off does not measure (``make own-checks``).
