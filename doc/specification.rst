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

   A pre-test without multipliers comes first: the pair is separated if
   ``|D[k]| > SA + SB + M`` for some k. Such a pair uses no column slot.

Column schedule
   The 117 products of a pair are issued to the ``MULT_COLUMNS`` multiplier
   columns in groups, one group of one pair a cycle. Phase 1 holds R and T
   (36 products), phase 2 the face axes of A (9), and phase 3 the face axes of
   B followed by the cross axes (72), each phase starting a new group. At 12
   columns this gives groups 1 to 3, 4, and 5 to 10. A pair ends after the
   group in which its first separating axis (in the order above) completes, or
   after its last group. A phase may only start when the phase before it has
   left the columns, so a lane keeps two pairs in flight.

Margin
   The margin covers the rounding of the transform (1/2048 a rotation entry,
   1/2 a unit a coordinate) and of R and T. With the errors bounded as
   ``|R - R*| <= 2^-9`` and ``|T - T*| <= L1/2048 + 2``, every right-hand side
   is at most ``M`` units below its exact value and every left-hand side at
   most ``M`` units above it, so a pair reported separate is separate in
   exact arithmetic. The reference model checks this with exact rationals.

Descent
   For an overlapping pair, with ``size = SA`` or ``SB``: the link box is
   descended if it is not a leaf and either the environment box is a leaf or
   ``SA > SB``; otherwise the environment box is descended. Children are
   tested in index order. The environment root is node 0, and each thread
   starts with the pair (link root of its job beat, environment node 0).

Partitions
----------

Every partition port is registered next to its pin, inputs and outputs alike.
Each gets 650 ps of outside delay, which leaves 320 ps inside after the
uncertainty.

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
        - 1, 1, 6, 6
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

Node fetch
   A fetch without a bank conflict takes 6 cycles from the lane's request
   register to the lane's return register:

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
        - SRAM clock to output
      * - 4
        - corrected data register
        - SEC-DED check and correct
      * - 5
        - node store return register
        - crossbar
      * - 6
        - lane return register
        - top wire

   Each lane has a request queue of 4 entries in the node store, bypassed when
   empty, and starts with 4 credits. The bank is node index bits [1:0] and the
   row bits [9:2]. Each bank arbitrates round robin among the lanes' queue
   heads and grants at most one request a cycle, and each lane's queue is
   served in order.

Early exit
   Lane report register (edge 0), the top's combine input register (1), kill
   register after the one-cycle combine (2), lane kill register (3). The
   lane issues nothing for a killed thread from the cycle after edge 3.

Droop
   ``DROOP`` sampled at the top (edge 1), lane stall register (2), no issue on
   any lane from the cycle after.

Threads
   A thread has at most one node fetch or one pair test outstanding. A killed
   thread stops issuing, waits for its outstanding fetch or test, and only
   then reports, with the killed flag. Its slot is free only after that
   report, so a stale return can never meet a reused slot. The generation bit
   of each return is checked all the same, and a return whose generation
   does not match its thread is dropped.
