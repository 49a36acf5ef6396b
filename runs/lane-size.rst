Lane size and column count
==========================

The first lane synthesized (Yosys, ASAP7 RVT at SS, plain ABC mapping) to
61,563 cells at 12 columns against the sheet's estimate of 22,000. The
columns alone were 19,500 cells (12 x 1,622) and the per-thread box registers
5,064 flip-flops. Three changes followed, each measured with the same recipe.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Commit
   * - first lane, 12 columns, first pre-test
     - 61,563
     - 1492d99
   * - quarter-step pre-test (larger: 10,400 cells against 3,659)
     - 68,027
     -
   * - radix-4 Booth columns (1,622 to 1,201 cells a column)
     - 61,546
     -
   * - ``MULT_COLUMNS`` = 9, the nearest of 9 to 16 to 22,000
     - 56,328
     - df4cb7c

Retiming for 1 GHz added registers (73,407 cells with the flow's speed
mapping and buffers, commit 226f346). With four pairs in flight the logic
cells, buffers and ties aside, were 67,781, over the size bar of 1.5 times
the locked 44,000. A slot study on the workload run decided the count:

.. list-table::
   :header-rows: 1

   * - ``PAIR_SLOTS``
     - Cells (logic)
     - Tests per 1,000 cycles at 9 columns
     - Worst slack, unplaced (ps)
   * - 4
     - 73,404 (67,781)
     - 985
     - +126
   * - 3
     -
     - 955
     -
   * - 2
     - 70,444 (65,095)
     - 846
     - +122

Two slots were kept (commit 601815f). The lane stays about three times the
sheet's estimate, because the 117 products a pair, the transform unit and
eight threads' boxes need it. Nothing was padded or cut.
