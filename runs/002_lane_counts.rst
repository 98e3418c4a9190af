==================================
Run 002: Cell count by lane count
==================================

The same RTL (commit 0a1c550) was synthesized with ``LANES_PER_GRID`` at one
and four, with the settings of run 001, to see how far the lane count moves
the size. The results are listed below.

.. table:: Whole-design counts by lanes per grid

   ======  ========  ======  ==========  =================  ==================
   Lanes   Cells     Flops   Area (um2)  grid_array cells   Cycles / particle
   ======  ========  ======  ==========  =================  ==================
   1       83,263    14,130  9,674       32,250             64
   2       107,902   16,310  12,127      54,908             32
   4       185,303   22,036  19,702      130,829            16
   ======  ========  ======  ==========  =================  ==================

The cycles per particle are from the workload run of the testbench elaborated
at each value (``make bench bench-lanes``). At four lanes every run fails on
forces that differ by a few LSB from the reference model. The RTL sums each
lane's half of a row before the row-factor product, as the design plan's
gather formula reads per lane, while the model sums whole rows. The plan and
the model must agree before four lanes can be used. One lane passes every run.

Note: run 012 settles the order in the plan and makes the model form the
lanes' row sums at each lane count. The bench passes at one, two and four
lanes per grid since then.
