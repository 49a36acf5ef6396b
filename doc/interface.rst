Interface
=========

The engine is one block, ``cde_top``, with three streaming ports on the core
clock, an AXI4-Lite slave on the AXI clock, and a pass-through bus on the
fabric clock. This document gives what is seen at those ports and registers.
The internal partitions and the arithmetic are given in the specification.

Ports
-----

All streaming ports are valid/ready. A transfer takes place on a rising edge of
``core_clk`` at which both valid and ready are high. On all three streams the
source must hold valid and its data from the cycle in which valid rises until
the transfer. Every port is registered
inside the block, so ``job_ready``, ``tree_ready`` and ``result_valid`` come
from flip-flops and an input is sampled into a flip-flop before any logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``axi_clk_en``
     - in
     - 1
     - ``core_clk``
     - Enable of the AXI clock gate (see below).
   * - ``fabric_clk``
     - in
     - 1
     -
     - Pass-through clock, 1.0 GHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low.
   * - ``job_valid``, ``job_ready``, ``job_data``
     - in, out, in
     - 1, 1, 256
     - ``core_clk``
     - Job stream, one link pose a beat.
   * - ``tree_valid``, ``tree_ready``, ``tree_data``
     - in, out, in
     - 1, 1, 256
     - ``core_clk``
     - Tree-load stream, one node a beat.
   * - ``result_valid``, ``result_ready``, ``result_data``
     - out, in, out
     - 1, 1, 32
     - ``core_clk``
     - Result stream, one word a pose.
   * - ``s_axi_*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot``.
   * - ``fabric_in``
     - in
     - 552
     - ``fabric_clk``
     - Pass-through input (north edge).
   * - ``fabric_out``
     - out
     - 552
     - ``fabric_clk``
     - Pass-through output (south edge), ``fabric_in`` two cycles later.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode. Both are 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     -
     - Scan chains (see Test).

The AXI clock
-------------

``axi_clk`` is ``core_clk`` passed through the clock gate ``u_axi_clock_gate``
whose enable is ``axi_clk_en``. The gate's latch is open while ``core_clk`` is
low, so a rising edge of ``core_clk`` at time t produces a rising edge of
``axi_clk`` exactly when ``axi_clk_en`` was high during the core cycle that
ends at t. ``axi_clk_en`` is not registered ahead of the gate.

The SoC drives ``axi_clk_en`` high in every other core cycle, in the cycle
before each rising edge of its own 500 MHz AXI clock, so that the two rise
together:

.. code-block:: text

   time (ns)        0   1   2   3   4   5   6
   core_clk         /~\_/~\_/~\_/~\_/~\_/~\_/~\_
   SoC AXI clock    /~~~\___/~~~\___/~~~\___/~~~
   axi_clk_en       ~\___/~~~\___/~~~\___/~~~\__
   axi_clk          /~\_____/~\_____/~\_____/~\_

``axi_clk`` is high for 0.5 ns in each 2 ns period. The AXI4-Lite inputs are
sampled, and its outputs launched, on rising edges of ``axi_clk``, which
coincide with the SoC's AXI clock edges. ``axi_clk_en`` must keep running
while ``axi_rst_n`` is asserted, because the AXI registers reset
synchronously. The gate is not forced open during reset. Outside an AXI reset,
``axi_clk_en`` may stay low for whole AXI cycles (while the SoC stops its AXI
clock, for example). ``axi_clk`` then has no edge, and the slave and its
registers keep their state.

Resets
------

Both resets are asynchronous at the port and synchronized inside by two
flip-flops on their own clock. Every register resets synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What keeps running
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Dispatcher, pose table, lanes, node store pipelines, result port,
       tree-valid bit, counters, sensor interface
     - AXI4-Lite slave and its registers; SRAM contents (not cleared)
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (8 ``core_clk`` cycles with ``axi_clk_en``
       running)
     - AXI4-Lite slave, control registers (to their reset values)
     - All core-domain logic and traffic

Within 3 core cycles of the assertion of ``core_rst_n``, ``job_ready``,
``tree_ready`` and ``result_valid`` are low, and they stay low until the reset
has been released and the internal reset has left every pipeline. A pose
whose result had not left the block is lost. A tree load that was interrupted
leaves no valid tree: after a core reset the engine answers every pose with
collision and the ``no_tree`` flag until a complete load has been made.
After a core reset, job beats are accepted and discarded until one carries the
first-beat flag, and tree beats likewise.

Within 3 ``axi_clk`` cycles of the assertion of ``axi_rst_n``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are
low. A transfer in progress is lost, and a write or read whose handshake had
not taken place has no effect. The control registers return to their
reset values, which the core domain follows within 2 core cycles.

Job stream
----------

Each beat carries the world pose of one robot link. The beats of a pose are
contiguous: the first carries ``first``, the last carries ``last``, and a pose
has 1 to 8 beats (a one-beat pose carries both flags). Fixed-point formats are
given in the specification.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [107:0]
     - ``rotation``
     - 3x3 link-to-world rotation, entry (r, c) at [12(3r+c) +: 12], signed,
       1.0 = 1024
   * - [155:108]
     - ``translation``
     - x at [123:108], y at [139:124], z at [155:140], signed
   * - [163:156]
     - ``pose_id``
     - returned in the result
   * - [166:164]
     - ``link_id``
     - link number, 0 to 7
   * - [173:167]
     - ``link_root``
     - index of the link's root node in the link tree
   * - [174]
     - ``first``
     - first beat of a pose
   * - [175]
     - ``last``
     - last beat of a pose
   * - [255:176]
     - reserved
     - must be 0

A pose is accepted when its first beat is. Each beat becomes one thread on one
of the four lanes. A pose is in flight from the cycle in which the dispatcher
takes its first beat until its result word is formed. Up to three beats
waiting at the job port and up to five words waiting at the result port are
therefore not counted, and ``STATUS[2]`` can read 0 while answers still wait.

``job_ready`` is low while the pose table is full (eight poses in flight),
while no thread is free, while the port's three-beat buffer ahead of the
dispatcher is full, during a tree load (see below), and in reset. Beats in
that buffer are not yet counted, so up to three beats more can be accepted
after the table fills or the last thread is taken. With eight poses in flight
the remaining beats of an accepted pose also wait until an entry is freed,
which with the result port full needs a word to leave. ``result_ready`` must
therefore never wait for ``job_ready`` or for the end of a pose, because such
a consumer deadlocks with the engine.

Tree-load stream
----------------

Each beat writes one node. Environment nodes go to the node store (1,024
nodes, root at index 0). Link nodes go to all four lanes' link-tree stores
(128 nodes). A load starts with a beat that carries ``first`` and ends with the
beat that carries ``last``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [223:0]
     - ``node``
     - node word (below)
   * - [233:224]
     - ``index``
     - node index (0 to 1,023 for environment nodes, 0 to 127 for link nodes)
   * - [234]
     - ``link``
     - 1 for a link-tree node, 0 for an environment node
   * - [235]
     - ``first``
     - first beat of a load
   * - [236]
     - ``last``
     - last beat of a load
   * - [255:237]
     - reserved
     - must be 0

Node word
---------

Environment nodes are given in the world frame, link nodes in the frame of
their link. Children of a node are stored at consecutive indices.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [47:0]
     - ``center``
     - x [15:0], y [31:16], z [47:32], signed
   * - [95:48]
     - ``half_extent``
     - x [63:48], y [79:64], z [95:80], unsigned
   * - [203:96]
     - ``rotation``
     - box axes as the columns of a 3x3 rotation, entry (r, c) at
       [96 + 12(3r+c) +: 12], signed, 1.0 = 1024
   * - [213:204]
     - ``first_child``
     - index of the first child
   * - [217:214]
     - ``child_count``
     - 0 for a leaf, else 1 to 8
   * - [223:218]
     - reserved
     - must be 0

Rotation entries, in jobs and nodes, must be the entries of a rotation matrix
rounded to the nearest 1/1024. The test is conservative for the boxes that the
given words describe, with their 12-bit rotations taken as exact: the engine's
own rounding never turns touching boxes into separate ones. The rounding of
the rotations by the producer is not covered, so the producer must pad each
box for it (a link box by at least ``(|n[0]| + |n[1]| + |n[2]|)/2048 + 1``
units for a link-frame center n, an environment box by its own rounding).

Tree depths
-----------

Each thread has a traversal stack of 32 entries. The stack holds one entry for
each descended node that still has children to be tested, and taking a node's
last child for a test removes its entry. Each descent descends one of the two
trees, so a walk never holds more entries than the sum of the two trees'
heights (edges from root to deepest leaf). The largest trees are therefore:

* environment tree height plus link tree height at most 32,
* a link tree of at most 128 nodes and an environment tree of at most 1,024.

A descent with 32 entries on the stack ends the thread with collision and the
``stack_overflow`` flag.

Tree load against jobs
----------------------

A tree load is an exclusive period. When ``tree_valid`` is seen with a beat
that carries ``first``, the dispatcher stops accepting new poses. A new pose
can still be accepted up to 2 cycles after the cycle in which that beat is
first offered, and up to 7 cycles after it when the beat is offered while the
previous load is finishing. It still
accepts the remaining beats of a pose whose first beat it has accepted, so the
pose can end. When every accepted pose has its last beat and every thread has
reported, ``tree_ready`` rises and the first beat is transferred. The tree-valid bit is cleared by the first beat
and set when the last beat's writes have completed, and only then does
``job_ready`` rise again. Gaps in ``tree_valid`` during a load do not end it.
Each pose is tested against the tree that was complete when it was accepted.

Tree beats that arrive with no load in progress and without ``first`` are
accepted and discarded, so ``tree_ready`` is high while no load is pending
and the stream offers such a beat. A beat with ``first`` during a load restarts the load.
A first beat that is withdrawn before it is taken leaves ``job_ready`` low
until some tree beat is taken.

Result stream
-------------

One 32-bit word leaves for each pose, after every thread of the pose has
reported and its last beat has been accepted. Words leave in the order in
which poses complete, which need not be the order of acceptance.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``pose_id``
     - as in the job beats
   * - [8]
     - ``collision``
     - some link of the pose may touch the environment
   * - [9]
     - ``error``
     - any of bits 10 to 13
   * - [10]
     - ``no_tree``
     - the pose was accepted with no valid tree
   * - [11]
     - ``node_uncorrectable``
     - an environment node read had an uncorrectable error
   * - [12]
     - ``link_parity``
     - a link-tree node read had a parity error
   * - [13]
     - ``stack_overflow``
     - a thread descended with a full stack
   * - [15:14]
     - reserved
     - 0
   * - [19:16]
     - ``link_count``
     - number of beats in the pose (1 to 8)
   * - [31:20]
     - reserved
     - 0

An error always comes with ``collision``, so the answer stays conservative.
``collision`` is decided by the fixed-point test, which never reports a
separation for boxes that touch but may report contact for a near miss.
Error flags 11 to 13 are those of the threads that reported before the pose
ended. Once one thread reports a collision, the other threads of the pose are
stopped (early exit), so which further flags appear is not fixed.

Early exit against completion
-----------------------------

When a thread reports a collision, its pose is marked killed within one cycle
and every lane stops the pose's remaining threads within 4 cycles of the
report. A thread that has finished its own traversal in the same cycle reports
normally. Either way the pose's result has ``collision`` set. Later beats of a
killed pose are accepted and consumed without creating threads.

AXI4-Lite
---------

Addresses are byte addresses with bits [1:0] ignored. A write takes effect on
the ``axi_clk`` edge after the one at which both its address and its data
have been transferred, and ``wstrb`` selects bytes. Read and write channels
are independent, and a read and a write to one register in the same cycle
return the old value. An access to an unmapped address gets ``SLVERR`` (read
data 0). A write to a read-only register gets ``OKAY`` and has no effect, and
a read of ``COUNTER_CLEAR`` returns 0 with ``OKAY``. Core-domain values
(counters, status, temperature) are sampled on the ``axi_clk`` edge after the
read's handshake. Bits outside the listed fields read as 0 and ignore
writes.

During a core reset the AXI4-Lite slave keeps responding. Counters and status
then read their reset values. During an AXI reset the core continues, and
control registers revert to their reset values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0xCDE1_01nn
     - [31:16] 0xCDE1, [15:8] revision 0x01, [7:0] ``MULT_COLUMNS`` (nn)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] droop response enable, [1] counters run
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] tree valid, [1] tree load in progress, [2] any pose in flight,
       [3] droop stall active, [7:4] poses in flight (0 to 8)
   * - 0x00C
     - ``SENSOR_CFG``
     - RW
     - 0
     - [7:0] sensor ``CFG``, [8] sensor ``EN``
   * - 0x010
     - ``TEMP``
     - RO
     - 0
     - [9:0] last ``TEMP`` with ``TVALID``, [16] a value has been captured
   * - 0x014
     - ``PAIR_TESTS``
     - RO
     - 0
     - node-pair tests completed
   * - 0x018
     - ``CYCLES``
     - RO
     - 0
     - core cycles counted
   * - 0x01C
     - ``POSES``
     - RO
     - 0
     - results sent
   * - 0x020
     - ``COLLISIONS``
     - RO
     - 0
     - results sent with ``collision``
   * - 0x024
     - ``ECC_CORRECTED``
     - RO
     - 0
     - environment node reads with a corrected error
   * - 0x028
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - environment node reads with an uncorrectable error
   * - 0x02C
     - ``PARITY_ERRORS``
     - RO
     - 0
     - threads ended by a link-tree parity error
   * - 0x030
     - ``STACK_OVERFLOWS``
     - RO
     - 0
     - threads ended by a stack overflow
   * - 0x034
     - ``DROOP_EVENTS``
     - RO
     - 0
     - rising edges of the sampled ``DROOP``
   * - 0x038
     - ``COUNTER_CLEAR``
     - WO
     - 
     - writing 1 to [0] clears the counters at 0x014 to 0x034
   * - 0x040
     - ``INJECT``
     - RW
     - 0
     - error injection on tree-load writes (below)
   * - 0x044
     - ``SCRATCH``
     - RW
     - 0
     - no effect

All counters are 32 bits, wrap, and count only while ``CTRL[1]`` is set. They
are cleared by a core reset and by ``COUNTER_CLEAR``. The clear is applied at
the ``core_clk`` edge after the ``axi_clk`` edge at which the write takes
effect (the third ``core_clk`` edge after the handshake while ``axi_clk_en``
runs). ``CYCLES`` counts every core cycle while ``CTRL[1]`` is set. A
node-pair test is counted once for each pair of nodes whose boxes the lane has
decided, whether the decision came from the pre-test or the multiplier
columns.

``INJECT`` fields: [9:0] node index, [10] node kind (1 link, 0 environment),
[18:11] bit A, [26:19] bit B, [27] flip bit A, [28] flip bit B. While a flip
bit is set, every tree-load write of the named node stores its word with that
bit of the stored 256-bit word inverted (the node's check bits, or parity,
are computed first). For an environment node the stored word is the 224 data
bits at [223:0] and the nine SEC-DED check bits at [232:224]; for a link node
the eight parity bits are at [231:224]. Bits above those are not stored, and
flipping them has no effect. When bit A and bit B name the same bit and both
flips are set, the two flips cancel. One flipped environment bit is corrected on every
read and counted; two are detected as uncorrectable. A flipped link bit is
detected as a parity error.

Test
----

In ``scan_mode`` the reset synchronizers are bypassed, so the reset ports act
directly, and every clock gate passes the clock while ``scan_en`` is high.
There are 40 scan chains, each in one clock domain, of at most about 1,500
flip-flops: eight for each lane (``scan_in[8i+7:8i]`` for lane i), four for the
node store (``scan_in[35:32]``), and four for the top's own registers
(``scan_in[37:36]`` core domain, ``scan_in[38]`` AXI domain, ``scan_in[39]``
fabric domain). The chains shift on the rising edge of the clock of their
domain, which in ``shift`` mode is a 100 MHz clock from the tester on each
clock port. While ``scan_en`` is high, ``scan_out`` is the inverted or true
value of the chain's last flip-flop, as the chain's polarity gives. While
``scan_en`` is low, every ``scan_out`` is 0 and ``scan_in`` is not read.

Pass-through
------------

``fabric_out`` is ``fabric_in`` delayed by two ``fabric_clk`` cycles. The stages
have no reset. The fabric must hold its bus valid signals low for two
``fabric_clk`` cycles after its own reset.
