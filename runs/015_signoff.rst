===========================================
Run 015: Sign-off from a clean checkout
===========================================

1 Result
========

``make signoff`` was run from a clean clone of commit 17dec3c with an empty
build folder. It stopped after the layout, because the GDS copy of the views
found no build/views folder. Commit bb5dd02 makes the folder, and
``make signoff`` was run again in the same clone, which kept the library,
synthesis and layout stages, since their inputs had not changed, and went on
from the views. The synthesized netlist, the final DEF and the final netlist
are byte for byte those of the build folder in which the layout was made
(final DEF sha256 8e32366d). The sign-off command ran whole with ``--record``
beside the own checks.

The sign-off command failed one check, electrical, on one pin: the hold
buffer hold288 (an HB1xp67) drives the write data pin wd_in[63] of grid A's
bank 6 with a slew of 345 ps at SS against the library's 320 ps, in both
modes. The flow's own final report shows the same pin at 353 ps, but the ECO
stage repairs hold and not slew, so it was left. Both items are now in
signoff/pending, and the fix (a stronger delay cell or a repair of slew in
the ECO stage) is for the next layout. The verdict was SIGNOFF FAIL, with 28
checks passed, electrical failed, and frozen, antenna, levels, faults and
record not applicable. The command took 66 minutes beside the own checks. The own checks all passed, as listed below.

.. table:: Own checks of run 015

   ====================  ======================================================
   Check                 Result
   ====================  ======================================================
   netlists              5 netlists, no withdrawn cell, SLVT 19.3% final
   scan                  9 of 9 chains, 16,310 flops, 64 bits each
   four-state reset      0 of 942 samples X, synthesized and final netlists
   idle power            1.50 of 14.99 mW, 10.0% (limit 15%)
   bench, 2 lanes        12 of 12 runs
   bench, 1 and 4 lanes  12 of 12 runs each
   views                 3 corners within 5 ps, 802 pins in LEF and Liberty
   ====================  ======================================================

The sign-off figures are listed below (excerpts in runs/excerpts/015_*.txt).

.. table:: Sign-off figures of run 015

   =============================  ==========================================
   Figure                         Value
   =============================  ==========================================
   Setup at SS, func mode         +26.0 ps
   Hold at FF, func mode          +10.3 ps
   Electrical                     11 of 13 items, one pin over its slew limit
   Clocks                         16 of 16 items
   =============================  ==========================================

2 Layout
========

The layout is that of runs 013 and 014 together: the unit gates placed by
the flow with the macros' lead built below them, the band between the
influence tables and the particle buffers kept a quarter full in global
placement, 15% of the M4 to M7 tracks left to detailed routing, and no rows
on the north and south edges. The flow's own figures are listed below.

.. table:: Flow figures of the final layout

   ==========================================  ==========================
   Figure                                      Value
   ==========================================  ==========================
   Overflow, final global route                12 (M2 2, M4 1, M6 9)
   Router, antenna and wiring faults           0, 0, 0
   Setup at SS after the ECO, flow             +10.8 ps
   Hold at FF after the ECO, flow              +10.5 ps
   Shapes past the die, DEF and GDS            0 and 0
   SLVT share of the final netlist             19.3%
   ==========================================  ==========================

Global routing still ends with 12 overflow units, so detailed routing did not
start from zero overflow. The item stays in signoff/pending with the causes
found in run 013.

3 Clock structure on two layouts
================================

The clock report (``make clock-report``, flow extraction, one corner a
session) of this layout is committed in runs/excerpts/015_clock_ss.txt and
015_clock_ff.txt. It is compared below with the layout of run 014, which has
the same RTL and the same unit gate places but the placement of run 014's
flow.

.. table:: Clock figures of two layouts of the same RTL

   ==========================================  ===============  ===============
   Figure                                      Run 014          Run 015
   ==========================================  ===============  ===============
   Ungated tree buffers, clk / net_clk         112 / 33         73 / 43
   Gated tree buffers, clk / net_clk           1,048 / 214      1,216 / 137
   clk register arrival at SS, mean (ps)       480.9            542.2
   Port registers off the mean at SS (ps)      12.4             8.4
   Macro lead at SS (ps)                       43.6 to 82.1     48.9 to 76.1
   Worst hold into a macro at FF (ps)          25.0             21.8
   Idle power, share of full load at TT        11.5%            10.0%
   ==========================================  ===============  ===============

The unit gates stand at the same places in both layouts, but the number of
ungated tree buffers still differs, because the tree builder builds the
ungated registers' tree from their placement, which the band blockage of run
013 moved. The idle figure stays under its limit of 15% in both.

4 Worst paths
=============

The worst setup paths at SS in functional mode all run from ``b_operand`` of
the force unit into the first stage of its multiplier (+26.0 ps), 25 to 29
stages of the compressor, and its launching flop and an OR2 fan-out of the
operand bit cost most. Splitting that fan-out with a copy of the operand
register, or a wider first stage, would be tried next. The worst hold paths
at FF are scan shift paths between neighbours on one clock leaf
(+10.3 ps), held by the hold margin of the repair. The paths are in
runs/excerpts/015_paths.txt.

5 Not checked
=============

The sign-off command's DRC ran on the windows that it draws, as in run 009.
The release bars (``--release``) were not run. The command wrote this run's
20 figures to runs/signoff.csv, and the record check compares the next run
with them. CI was started on a clean clone of commit 6379882 and had passed
its first five steps when this record was written.
