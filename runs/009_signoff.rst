=====================================
Run 009: Whole sign-off, chain ends
=====================================

1 Result
========

The chains of commit a6b71f6 open and close on the clock leaves nearest the
register mean (run 008, section 3). The design was laid out again and signed
off whole (``signoff run signoff/pme.toml -j 4 --record``) on that layout,
and the own scripts were run on it (``make own-checks``). The layout was
built by ``make layout`` in a build folder that already held the library and
synthesis results of the same inputs. A clean clone of commit a8ff381, built
by ``make layout`` from an empty build folder in 6 minutes 46 seconds, gave
the same synthesized netlist, final DEF and final netlist byte for byte
(sha256 c8d868a9, 676374e0 and 156f7ebe), so the run judged the files that
``make signoff`` builds from a clean checkout. ``make signoff`` itself was not
run from the clean clone. The verdict was SIGNOFF PASS, with
28 checks passed and none failed or open. The checks and their figures are
listed below.

.. table:: Checks of run 009

   ============  ========  =========================================================
   Check         Verdict   Figure
   ============  ========  =========================================================
   lock          PASS      2 of 2
   design        PASS      14 of 14
   bench         PASS      15 of 15 items, 11 runs
   coverage      PASS      100% lines, 99.69% branches
   mutants       PASS      29 of 30 (96.7%), control 17 of 20 (85%)
   size          PASS      107,430 cells, 16,310 flops, against 1.5 times 100,000
   structure     PASS      6 of 6
   placement     PASS      4 of 4
   grid          PASS      7 of 7
   macros        PASS      11 of 11
   routing       PASS      0 opens, 0 shorts, 0 router violations, 1,076,657 um
   lvs           PASS      7 of 7
   drc           PASS      0 markers in judged rules on 131 windows
   equiv         PASS      6 of 6
   rtl           PASS      7 of 7
   gatesim       PASS      22 of 22
   crossings     PASS      7 of 7
   electrical    PASS      13 of 13
   slack         PASS      setup +24.8 ps at SS, hold +10.9 ps at FF, both modes
   clocks        PASS      port skew 15.2 ps at SS (limit 46.9), slew 25.9 ps
   corners       PASS      17 of 17
   sdc           PASS      21 of 21
   constrained   PASS      19 of 19
   exceptions    PASS      3 of 3
   parasitics    PASS      3 of 3
   power         PASS      134.6 mW at TT, of which 117.3 mW is the SRAMs' estimate
   ir            PASS      VDD 1.17% (8.2 mV)
   goals         PASS      32, 32 and 1 cycles
   ============  ========  =========================================================

The checks frozen, rebuilt, antenna, levels and faults had nothing to judge.
The deck ran on 131 of the die's 651 windows, which the command draws, so the
other windows were not checked.

2 Own checks
============

The own scripts gave the results below on the same layout.

.. table:: Own checks of run 009

   ==================  ========  ===========================================================
   Check               Verdict   Figure
   ==================  ========  ===========================================================
   check-netlists      PASS      no withdrawn cell in 5 netlists, SLVT 12.8% final
   check-scan          PASS      9 of 9 chains, 16,310 flops, 64 bits each
   check-reset-x       PASS      0 of 942 samples unknown, synthesized and final netlist
   check-idle-power    PASS      idle 1.53 mW is 10.4% of the load's 14.68 mW
   ==================  ========  ===========================================================

3 Chain ends
============

The port skew of the core clock in functional mode before and after the
change is listed below. Chain 0 now
starts and ends in the FFT link's receive buffer, and no chain ends in grid
A, whose registers the unit gate clocks 30 to 50 ps after those of grid B.

.. table:: Port skew of the core clock

   ==================  ==============================  ==============================
   Corner              Run 008                         Run 009
   ==================  ==============================  ==============================
   SS, func            54.1 ps, 2 of 530 registers     15.2 ps, none of 535
   TT, func            passed, figure not kept         11.1 ps
   FF, func            passed, figure not kept         9.5 ps
   ==================  ==============================  ==============================

Setup at SS read by the flow's own timer fell from +23.4 ps to +14.6 ps with
the new chain order, and sign-off read +24.8 ps against run 008's +35.6 ps.

4 Open items
============

The cell count (107,430 synthesized against the stated ceiling of 100,000)
and the four-lane option stay in signoff/pending. The two surviving control
mutants of the network link, which run 008 describes, stay listed as a
weakness of the testbench.

5 Known weaknesses
==================

The points below were found while the fixes of runs 008 and 009 were made.
None fails a check, and none was changed.

* The tree builder places the unit gates part of the way down the tree and
  pads the path above them with buffers. The number of ungated buffers moved
  from 81 to 117 between two layouts of the same RTL, which moved the idle
  figure between 9.6% and 11.0%.
* Macros below a unit gate miss the planned 50 ps early clock. Their leads
  ranged from 10.5 to 81 ps on one layout, and were once -7 ps on an earlier
  one. Hold into the macros passed at FF on every layout signed off.
* The M5 straps of the macro grid end 23 nm past the die edge (21 shapes).
  Neither the router nor the sign-off checks flag them.
* At power-up both resets must fall within 2 clk cycles of each other, as
  the interface specification states. From an all-X start, a skew of up to
  3 ns passed and some runs failed from 3.5 ns.
* The six-cycle window in which the network side ignores the acknowledge is
  derived from the synchronizer depths at the present clock periods. A much
  slower ``clk`` would need it derived again.
