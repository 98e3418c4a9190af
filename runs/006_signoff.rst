==========================================
Run 006: Sign-off of the routed design
==========================================

1 Runs
======

Two sign-off runs were made at the end of the session. A whole run
(``signoff run signoff/pme.toml -j 4``) was made on the routed layout of the
frozen RTL before the bank gap of commit f461347 and before the chain-end
buffers lost their bus brackets (commit 3c10bd2). A run of the checks that
those two commits touch (``--only parasitics,power,ir,slack,equiv``) was then
made on the layout of commit 3c10bd2. The verdict of each check is listed
below with the run that gave it.

.. table:: Sign-off checks

   ============  ========  ==========================================================
   Check         Verdict   Notes
   ============  ========  ==========================================================
   lock          PASS
   design        PASS
   bench         PASS      11 runs
   coverage      PASS      99.5% lines, 99.1% branches
   size          PASS      107,902 cells against 1.5 times the stated 100,000
   structure     PASS
   grid          PASS
   placement     PASS
   macros        PASS
   lvs           PASS      metal and vias traced to every pin; no device extracted
   equiv         PASS      6 of 6, on both layouts
   rtl           PASS      7 of 7
   crossings     PASS      7 of 7
   electrical    PASS      13 of 13
   slack         PASS      36 of 36; setup +25.9 ps at SS, hold +10.8 ps at FF
   clocks        PASS      16 of 16
   corners       PASS
   sdc           PASS
   constrained   PASS
   exceptions    PASS
   parasitics    PASS      3 of 3 on the last layout; the first failed on 18 chain-end
                           nets named with brackets
   power         PASS      4 of 4 on the last layout; an error on the first
   gatesim       PASS      22 of 22, synthesized and final netlists, first layout
   ir            PASS      1.81% (12.6 mV) on the last layout
   goals         PASS      throughput goals 32, 32 and 1.0
   ============  ========  ==========================================================

The checks routing, drc and mutants of the whole run had not ended when the work was committed. The earlier whole run, on the layout
with the scan-chain fault of run 005, failed drc on M4.S.2 (92 markers, the
SRAMs' own rails drawn as metal in the merged GDS, since left out), M6.W.2
(216) and V7.M7.EN.1 (14), both on the M5 to M8 supply via stacks of the
power grid, and routing on two M4 markers where stacked banks abutted (fixed
by the bank gap).

2 Own checks
============

The project's own checks gave the results below on the layout of commit
f461347 or 3c10bd2.

.. table:: Own checks

   ==================  ========  ===========================================================
   Check               Verdict   Figure
   ==================  ========  ===========================================================
   check-scan          PASS      9 of 9 chains, 16,310 flops, 64 bits each
   check-netlists      PASS      no withdrawn cell in 5 netlists; SLVT 10.1% final
   check-reset-x       FAIL      805 of 942 samples of net_in_ready and net_out_valid X
   check-idle-power    FAIL      37.4% of the workload's power (5.80 of 15.50 mW)
   ==================  ========  ===========================================================

The idle-power figure is from the routed layout of the same flow with the
RTL that briefly held the link in WAIT during the network reset (later
reverted); the two differ in a handful of cells of the handshake.

3 Diagnosis of the misses
=========================

The four-state reset check shows the core side reading the input FIFO head
before the network handshake has cleared the FIFO's pointers, and the link
state machine, which has no reset, never leaves X. Holding the link in WAIT
during the reset removed the first symptom but kept the request low for the
whole reset, so the core went on reading the FIFO, which the interface
specification does not allow, and the change was reverted. A proper fix
blocks the core's FIFO read until a synchronized sign of a finished
handshake arrives, and gives the minimum reset length the synchronizer
delays that this adds.

The idle power is dominated by the clock tree above the clock gates, which
toggles with no particles. A fix gates whole units near the root of the
tree.
