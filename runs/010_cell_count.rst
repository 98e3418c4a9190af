===================================
Run 010: Attempts at the cell count
===================================

1 Result
========

The synthesized design holds 107,430 cells (run 009) against the ceiling of
100,000 that the specification's limits state. Two synthesis settings were
tried on a clean clone of commit a8ff381, besides the lane count of run 002.
Neither came near the ceiling, and neither was kept. The figures are listed
below.

.. table:: Cell count by attempt

   ===================================  ========  ======  ===========================
   Attempt                              Cells     Flops   Note
   ===================================  ========  ======  ===========================
   as signed off (run 009)              107,430   16,310
   one lane per grid (run 002)          83,263    -       misses the 32-cycle goal
   synthesis aimed at area              107,076   16,310  0.3% fewer cells
   registers free to be merged          107,149   16,151  0.3% fewer, and sign-off's
                                                          RTL comparison needs them
   ===================================  ========  ======  ===========================

2 Cause
=======

The size is set by the arithmetic, not by the synthesis settings. Without
full adders and majority cells every multiplier compressor is built from XOR,
AOI and OAI cells (run 001), and the grid array and the k-space unit hold
most of them. A design under 100,000 cells at two lanes per grid needs fewer
or smaller multipliers, for example products shared between the two grids or
a recoded multiplier, which is an architectural change to the frozen RTL. The
item stays in signoff/pending with its best figure at two lanes per grid.

3 Later correction
==================

The specification's limits now give the planned size as 108,000 cells,
taken from the first synthesis at two lanes per grid, and no longer a
ceiling of 100,000. The item has left signoff/pending. Its cause is kept in
the design plan (section 5.2).
