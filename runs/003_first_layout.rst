=====================================
Run 003: First layout to global route
=====================================

1 Result
========

The netlist of run 001 went through floorplan, scan insertion, placement,
clock tree and global route with the flow at commit c413339 (``make route``,
8 threads). The figures are listed below.

.. table:: Figures by stage, the router's timer

   ============  ============  ==========  ============  ==========
   Stage         SS setup      SS hold     FF hold       Overflow
   ============  ============  ==========  ============  ==========
   placement     +31.7         +32.6       -             -
   clock tree    +20.1         -           +7.3          -
   global route  +23.5         +32.3       +9.3          508
   ============  ============  ==========  ============  ==========

The die is 301.32 x 200.88 um, and the first floorplan is at 52.52%
utilization (12,127 um2 of cells and 19,663 um2 of macros). Placement ends at
56.0% with 116,453 standard cells. The nine scan chains hold 1,871 or 1,872
flops on clk and 1,335 on net_clk, and scan_en drives a tree of 779 buffers.
SLVT is 13.6% of the placed instances. Global routing uses 26% of the tracks,
with at most 2 overflow units on one edge (M4 238, M6 203, M2 65).

2 Notes
=======

Reordering each chain leaf by leaf of the clock tree after the tree was built
cut the hold buffers at the clock tree from 5,083 to about 540. The macros are
clocked 40 to 65 ps ahead of the register mean, against the plan's 50 ps.

Not run: detailed routing, extraction, sign-off timing, DRC, LVS and IR drop.
