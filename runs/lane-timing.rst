Lane timing at synthesis
========================

A flat synthesis of the lane with the flow's speed mapping (LVT, RVT and
SLVT at SS) and OpenSTA at 1 GHz, 30 ps uncertainty, 5% derates and 650 ps on
every port, showed the separating-axis sums, the 41-bit side adders, the
pre-test reaches and the per-thread slice writes as the deepest logic:

.. code-block:: text

   before: worst slack -68.8 ps, TNS -3,341 ps, 520 endpoints under 150 ps
   after:  worst slack +126.0 ps, TNS 0 (scan_en to a clock gate's SE)

The issue decision is now registered with its thread and group, the triple
sums and side adders are split into carry-save and adder stages, the
pre-test registers its thread operands and splits its reaches, and the
transform's slice write is registered (commit 226f346). The pipelines grew
by two cycles (R and T 7 cycles after a group, a verdict 8), and the lane
still matches the model decision by decision. An RVT-only mapping of the
same RTL is still at -327 ps, so the flow keeps the LVT/RVT/SLVT mix.
