=====================================================
Run 022: Products rebuilt as Booth multipliers
=====================================================

1 Result
========

Every product of the block was rebuilt as a radix-4 Booth multiplier with a
Dadda carry-save tree (design plan, section 12; commit 59c46c9). Each product
module was proved equal to a plain product on every parameter set that the
design uses, and simulated with 10 million random pairs and the corner
operands, with no mismatch. The sign-off bench (12 runs and the 21 extra
runs), coverage and ``make bench-lanes`` pass on the new RTL. The netlist
fell from 106,946 to 102,179 cells, well short of the 92,000 target, because
release 1.3's products were already about as small as the new form under
this synthesis. The three attempts at the cell target are in section 4.

2 Cells by unit and kind
========================

The netlist of ECO 1 (commit daa2d9b, the same RTL as commit c03c4d1) and
that of release 2.0 (commit 59c46c9) were counted by unit and by cell kind
with ``scripts/cell_kinds.py``. Cell areas are those of the approved SS
files.

.. table:: Cells by unit

   ===========  ==========  ===========  ===========  ===========
   Unit         ECO 1       Release 2.0  ECO 1 um2    2.0 um2
   ===========  ==========  ===========  ===========  ===========
   grid array   54,335      52,035       5,965.6      5,900.7
   of which     43,514      41,137       4,408.4      4,337.4
   four lanes
   k-space      26,871      24,581       2,460.1      2,348.5
   spline       9,045       9,007        1,013.1      1,022.1
   force        6,533       6,389        620.7        623.6
   FFT link     4,916       4,910        947.6        947.5
   network      5,013       5,011        971.3        971.4
   sequencer    213         224          27.7         28.5
   top          20          22           2.2          2.3
   total        106,946     102,179      12,008.3     11,844.7
   ===========  ==========  ===========  ===========  ===========

Areas are of standard cells, without the macros. By kind, the block holds the
cells below.

.. table:: Cells by kind

   ================  ==========  ===========  ===========  ===========
   Kind              ECO 1       Release 2.0  ECO 1 um2    2.0 um2
   ================  ==========  ===========  ===========  ===========
   flops             16,311      15,695       4,758.9      4,578.4
   clock gates       224         224          58.8         58.8
   buffers           12,438      12,121       575.1        570.6
   XOR and XNOR      9,160       16,110       1,204.4      2,120.4
   and-or, or-and    45,159      38,435       3,879.6      3,270.7
   NAND and NOR      19,951      17,207       1,189.0      1,023.5
   AND and OR        3,702       2,386        342.5        222.3
   tie               1           1            0.0          0.0
   ================  ==========  ===========  ===========  ===========

The product trees cannot be told from the other logic by cell kind, so they
were measured by synthesizing once more with the product modules kept as
modules of their own. In release 1.3's RTL the ten ``pipe_multiplier``
products of the k-space, spline and force units hold 36,058 cells and
3,246.0 um2 with their registers; the lanes' products are functions and
cannot be kept apart, and the trial puts them at about 6,600 cells a lane. In
release 2.0 the same ten products hold 32,786 cells and 3,019.7 um2, and
the product logic of the whole block, without its registers, 62,577 cells
and 5,584.3 um2 of a netlist of 106,849 cells (the boundaries cost 4,670
cells).

3 Trial and register forms
==========================

``make trial`` (commit 37d93ac) synthesized a lane 32x18 product (P1), a
k-space two-term sum (P2) and a 32x32 product (P3) in release 1.3's form and
in both register forms of the new one, at SS against 937.5 ps. Its table is
in the design plan, section 12.3, and is not repeated here. Synthesis sizes
each build until its own estimate just meets the clock, and every build did,
with 0 to 5 ps to spare. The order of the forms held at 900 and 975 ps
(``make trial PERIOD=900``). The lane products take the added form (1.5%
less area than carry-save), and the other products the carry-save form
(3.8% and 2.8% less than added). In the new form P2 is 11% smaller than
before, P1 0.4% and P3 2.4% larger in area.

4 Cell target
=============

Three attempts were made at 92,000 cells, each a whole synthesis of the
block, listed below.

.. table:: Attempts at the cell target

   ==========================================  ========  ======  ==========  ================
   Attempt                                     Cells     Flops   Area (um2)  Slack with trees
   ==========================================  ========  ======  ==========  ================
   ECO 1, release 1.3's products               106,946   16,311  12,008.3    -
   1. carry-save register in every product     102,225   16,167  11,969.8    +4 ps
   2. the trial's register forms (released)    102,179   15,695  11,844.7    -7 ps
   3. as 2, with the longer synthesis search   102,790   15,695  11,900.7    +1 ps
      (effort max)
   ==========================================  ========  ======  ==========  ================

The slack is synthesis's estimate once clock trees are built. Attempt 3
spends its longer search on timing and comes out larger. A synthesis of
attempt 2 against a period of 1,200 ps gave 102,126 cells, so the product
cells do not come from timing pressure either. The target assumed that the
products took 2,500 cells for a 32x18 and 4,000 for a 32x32, while release
1.3's synthesis built them in 1,977 and 3,229 (trial, today's form), so the
saving it counted on was not there. The target stays open, listed in
tb/pending with the best figure, 102,179 cells.

5 Product comparison
====================

``make products`` (commit e68707d) compares ``pipe_multiplier`` with exact
128-bit arithmetic on the nine parameter sets that the design uses, in both
register forms, and at one stage for the lane product. Each run had
10,000,000 random pairs, every corner of every operand crossed, each
multiplicand corner against every Booth digit value at every digit position,
and 1,000,000 cycles of random stage enables. The equivalence tool proved
each product's function, registers made wires and every stage enabled,
equal to a plain product, with the reference's product as one word cell
(``coarse_cells: words``). The runs are listed below.

.. table:: Product comparison

   ===  ==================  ============  ======  ==========  ==========  ===============
   Set  Operands            Kept bits     Terms   Corners     Mismatches  Proof (s)
   ===  ==================  ============  ======  ==========  ==========  ===============
   1    32 x 18             [47:16]       1       7,705       0           proved, 0.8
   2    18 x 18             [33:16]       1       5,465       0           proved, 0.3
   3    32 x 18, a + b      [47:16]       2       15,985      0           proved, 1.1
   4    32 x 18, a - b      [47:16]       2       15,985      0           proved, 1.0
   5    32 x 32             [55:24]       1       9,945       0           proved, 1.1
   6    33 x 33             [44:16]       1       10,265      0           proved, 0.9
   7    17 x 17             [31:16]       1       5,145       0           proved, 0.4
   8    18 x 18             [32:16]       1       5,465       0           proved, 0.4
   9    32 x 33             [55:16]       1       10,105      0           proved, 1.2
   ===  ==================  ============  ======  ==========  ==========  ===============

The figures are those of the carry-save form; the added form and the
one-stage runs gave the same counts and proofs. The copy of the product
that inverts one result bit when its low 16 bits read 0x5a3c failed the
simulation (27 mismatches in 2 million pairs) and the proof (not
equivalent in 3.3 s). The open tools' ``&cec`` proved sets 1, 2, 7 and 8
in about 4 minutes each and ran out of its 600 s on the other five, which
are undecided there; those runs are not part of ``make products``. The
proofs do not cover latency, stalls or the test enable, which only the
simulation checks.

6 Not run
=========

Mutants, gate-level simulation, equivalence of the netlist with the RTL and
layout were not run on these netlists in this run; run 023 runs them on the
released layout.
