=======================================
Run 007: Whole sign-off of the layout
=======================================

1 Result
========

The whole sign-off (``signoff run signoff/pme.toml -j 4 --record``) was run on
the routed layout of commit 1e32856, whose RTL and flow equal those of commit
3c10bd2. It took 50 minutes. The verdict was SIGNOFF FAIL with 27 checks
passed, drc open on its pending row and record failed. The record check
failed only because the pending row for the missing record had nothing left
to hold, since this run wrote runs/signoff.csv. The checks and their figures
are listed below.

.. table:: Checks of the whole run

   ============  ========  =========================================================
   Check         Verdict   Figure
   ============  ========  =========================================================
   lock          PASS
   design        PASS      14 of 14
   bench         PASS      15 of 15 items, 11 runs
   coverage      PASS      99.50% lines (793 of 797), 99.09% branches (325 of 328)
   mutants       PASS      29 of 30 (96.7%), control 18 of 20 (90%)
   size          PASS      107,880 cells against 1.5 times the stated 100,000
   structure     PASS      6 of 6
   placement     PASS      4 of 4
   grid          PASS      7 of 7
   macros        PASS      11 of 11
   routing       PASS      0 opens, 0 shorts, 0 router violations, 1,057,108 um
   lvs           PASS      7 of 7
   equiv         PASS      6 of 6
   rtl           PASS      7 of 7
   gatesim       PASS      22 of 22
   crossings     PASS      7 of 7
   electrical    PASS      13 of 13
   slack         PASS      setup +25.9 ps at SS, hold +10.8 ps at FF, both modes
   clocks        PASS      skew 45.2 ps, port skew 12.1 ps at SS, slew 28.3 ps
   corners       PASS      17 of 17
   sdc           PASS      21 of 21
   constrained   PASS      19 of 19
   exceptions    PASS      3 of 3
   parasitics    PASS      3 of 3
   power         PASS      151.8 mW at TT, of which 132.8 mW is the SRAMs' estimate
   ir            PASS      VDD 1.81% (12.6 mV), VSS 1.30% (9.1 mV)
   goals         PASS      32, 32 and 1 cycles
   drc           OPEN      M4.S.2 110, M6.W.2 224, V7.M7.EN.1 14 markers
   record        FAIL      no row before this run
   ============  ========  =========================================================

The checks frozen, rebuilt, antenna, levels and faults had nothing to judge.
The deck ran on 131 of the die's 651 windows, which the command draws, so the
other windows were not checked.

2 Own checks
============

The own checks (``make own-checks``) gave the results below on the same
layout.

.. table:: Own checks

   ==================  ========  ===========================================================
   Check               Verdict   Figure
   ==================  ========  ===========================================================
   check-netlists      PASS      no withdrawn cell in 5 netlists, SLVT 10.1% final
   check-scan          PASS      9 of 9 chains, 16,310 flops, 64 bits each
   check-reset-x       FAIL      805 of 942 samples of net_in_ready and net_out_valid X,
                                 on the synthesized and the final netlist
   check-idle-power    FAIL      idle 6.55 mW is 40.1% of the load's 16.33 mW
   ==================  ========  ===========================================================

The idle-power figure of run 006 (37.4%) was taken on a layout with a
slightly different handshake. This one is the figure of the layout signed
here.

3 Diagnosis of the DRC markers
==============================

The report lines are below.

::

   fail rule/M4.S.2: 110 of 'Min. horizontal spacing between M4 : 40nm' at (145.19, 120.40)
   fail rule/M6.W.2: 224 of 'Max. vertical width of M6 : 640nm' at (119.10, 89.10)
   fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Every M4.S.2 marker lies on the pin edge of an SRAM. The merged GDS draws the
SRAMs' pins from their LEF, whose M4 supply rails end 24 nm from the macro's
own signal pins. The sign-off command reads pin shapes as metal, so the rule
is broken inside the black box. The M6.W.2 and V7.M7.EN.1 markers lie on the
stacked vias from the M5 straps to the 1.6 um M8 straps. Each stack draws an
M6 pad as tall as the M8 strap, beyond the 640 nm that M6 allows, and some M7
pads enclose the V7 cuts by less than 11 nm.
