=====================================
Run 001: First synthesis of the block
=====================================

1 Result
========

The whole RTL at commit 0a1c550, with two lanes per grid, was synthesized on
the approved cell list at SS (``make synth counts``). The netlist holds
107,902 standard cells, 16,310 of them flip-flops, and no withdrawn cell. SLVT
cells are 17.5% of the instances. The cells by unit are listed below.

.. table:: Cells by unit, two lanes per grid

   ==================  =======  ======  ======  ==========  ======
   Unit                Cells    Flops   Macros  Area (um2)  Plan
   ==================  =======  ======  ======  ==========  ======
   net_rx              5,030    2,686   2       3,725       3,000
   pme_ctrl            218      58      0       28          1,000
   spline              9,136    1,444   0       1,020       4,000
   grid_array          54,908   7,728   16      17,027      27,000
   the 4 lanes         44,000   4,100   0       4,464       21,000
   kspace              27,110   1,356   4       8,018       13,000
   fft_link            4,898    2,615   0       946         4,000
   force_sum           6,558    419     0       625         3,000
   total               107,902  16,310  22      31,390      55,000
   ==================  =======  ======  ======  ==========  ======

2 Cause
=======

The multipliers set the size. Without full adders and majority cells every
compressor is built from XOR, AOI and OAI cells, so a 32x18 product takes
about 2,500 cells and a 32x32 about 4,000. Each lane holds three 32x18 and one
18x18 product (the plan's list), and the k-space unit four of each kind.
Keeping every register by name, which the sign-off comparison with the RTL
needs, adds about 5%.

3 Decision
==========

The lane count that comes nearest 50,000 cells is one lane per grid (83,263
cells, run 002), but it spreads and gathers at 64 cycles per particle against
the specification's goal of 32. Two lanes per grid is therefore kept. The
block is about twice the planned 50,000 cells and 8% over the ceiling of
100,000 that the specification's limits file states in its comment. The
sign-off size check allows 1.5 times that figure, so it does not fail, and
the miss is listed in signoff/pending under the project's own key.

The synthesis tool's estimate misses the clock by 344 ps on the lanes' gather
row sums (``sum_first`` fanning out to 64 bits) and by 194 ps on the k-space
multipliers' first stage. These figures have ideal clocks and fan-out wires
and no buffering. Placement repair closed them (run 003), so no RTL change
was made for them.
