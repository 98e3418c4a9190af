================================================
Run 019: Macro leads set on the routed wires
================================================

1 Result
========

In run 018 the macros' early clocks were set on wires estimated at
placement, and after routing they came out at 50.3 to 70.6 ps ahead of
their registers at SS, against the plan's 50 ps. The north-row macros were
the furthest off. This run sets the leads again on the extracted wires
of the routed stage (section 2; commit 151eb45) and rebuilds the Liberty
views from the new layout (commit 69c1ffa; the LEF is unchanged).

``make signoff`` was then run from a clean clone of commit 69c1ffa with an
empty build folder, beside the design's lock and with nothing copied from
earlier builds. It rebuilt the approved cell files, the netlist, the layout,
the views and every own check, and the sign-off command ran whole with
``--record``. The verdict was SIGNOFF PASS: 29 checks passed, and frozen,
antenna, levels, faults and record were not applicable. ``make signoff``
took 58.6 minutes and exited 0.

The synthesized netlist is that of runs 016 to 018 (sha256 c8d868a9), and
the final DEF of the clean clone (sha256 568154c5) is byte for byte that of
the working build folder. The own checks all passed, as listed below.

.. table:: Own checks of run 019

   ====================  ======================================================
   Check                 Result
   ====================  ======================================================
   limits                no slew, capacitance or fanout violator, both modes
   netlists              5 netlists, no withdrawn cell, SLVT 19.2% final
   scan                  9 of 9 chains, 16,310 flops, 64 bits each
   four-state reset      0 of 942 samples X, synthesized and final netlists
   idle power            1.60 of 15.02 mW, 10.6% (limit 15%)
   bench, 2 lanes        12 of 12 runs
   bench, 1 and 4 lanes  12 of 12 runs each
   views                 3 corners within 5 ps
   ====================  ======================================================

The sign-off figures are listed below. The worst paths are in
runs/excerpts/019_paths.txt and the clock reports in
runs/excerpts/019_clock_ss.txt, 019_clock_tt.txt and 019_clock_ff.txt.

.. table:: Sign-off figures of run 019

   =============================  ==========================================
   Figure                         Value
   =============================  ==========================================
   Setup at SS, func mode         +33.1 ps
   Hold at FF, func mode          +10.9 ps
   Setup at SS, shift mode        +5,467.6 ps
   Electrical                     13 of 13 items
   Clocks                         16 of 16 items, port skew 16.9 ps at SS
   Clock slew at TT               27.4 ps (limit 60 ps)
   Mean clock arrival, clk, SS    463.9 ps at the port registers
   Static IR drop                 1.17% VDD, 0.88% VSS (limit 2.5%)
   Power at TT, workload          134.8 mW, of which SRAMs 117.2 mW
   Standard-cell area             14,859 um2 (14,848 in run 018)
   Hold buffers, final netlist    4,639 (4,479 in run 018)
   Mutants                        30 of 30, control 18 of 20
   DRC                            131 of 651 windows, 0 violations
   =============================  ==========================================

In the same checkout, ``signoff run signoff/pme.toml --release -j 4 --out
build/signoff/release`` then gave SIGNOFF PASS with 30 checks passed, the
record check comparing 22 figures with those just recorded, and frozen,
antenna, levels and faults not applicable. It took 47.2 minutes. Commit
69c1ffa is release 1.3.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
69c1ffa, 9 steps of 9 in 884 s, while the release run went on beside it,
and on a clean clone of commit fa92b62, which adds this record, 9 steps of 9
in 1,129 s.

2 Macro leads
=============

The clock stage brings each group of macros to its lead on the flow's
estimated wires, and in run 018 its report gave leads of 45.7 to 54.4 ps.
On the extraction of the routed layout the same macros were clocked 0 to
21 ps earlier than that. Banks 4 to 6 of each grid, in the north row, were
the earliest, at 65.7 to 70.6 ps. Their clock pins face the die edge at the
top of a channel without rows, so their pin buffers stand 22 to 43 um away,
and the routed wire to such a pin is faster than its estimate.

Cell swaps on the routed database of run 018, with its extraction loaded,
showed what each cell could move (slow corner, grid A bank 4). A pin
buffer of BUFx12, BUFx10, BUFx6f or BUFx8 instead of BUFx12f clocked the
macro 9, 9, 13 and 17 ps later, with 55, 59, 76 and 66 ps of slew at its
pin. A different root cell moved a whole group by -8 to +44 ps.

The routed stage now sets the leads again on the extracted wires, before
its timing repair and once more after the first incremental route (commit
151eb45; PME Force Unit: Design Plan, section 8). For each group it tries
every root cell of the clock stage's list, and with each, gives every
macro's pin buffer the one of nine buffer sizes that brings its lead nearest
50 ps while the slew at its clock pin stays within 60 ps at SS. The root
cell with the smallest worst lead error stands. Only the cells' masters
change, and only their nets are routed again. Hold is repaired after the
second round, since a later macro clock takes hold slack from the macro's
inputs.

.. table:: Macro leads by round, run 019 (flow's extraction, SS)

   =============================  ============  =============  ===========
   Step                           Cells         Leads (ps)     Worst error
   =============================  ============  =============  ===========
   Clock stage (run 018 layout)   -             50.3 to 70.6   20.6
   First round                    23 changed    46.9 to 56.9   6.9
   Second round                   7 changed     46.8 to 57.2   7.2
   Final layout, clock report     -             46.8 to 57.2   7.2
   =============================  ============  =============  ===========

Grid A's and grid B's roots became BUFx8, the influence tables' root stayed
BUFx3, and the particle buffers' root became BUFx12f. The pin buffers range
from BUFx10 to BUFx24. The latest macros are banks 4 to 6 of grid B, at
53.7 to 57.2 ps. Their pin buffers are BUFx12, the weakest size whose slew
stays within 60 ps at SS (55 to 56 ps). A weaker cell would clock them
later, but its slew would be 66 ps or more. An earlier root for grid B would
pull its other macros further below 50 ps. At FF the leads are 14.9 to
25.5 ps (19.6 to 32.7 in run 018), and the worst hold slack into a macro is
+27.7 ps (+26.9 in run 018). The ECO added 379 cells (219 in run 018),
mostly hold buffers: the final netlist has 4,639 hold buffers, 160 more.
The register tree is that of run 018: 110 ungated and 1,943 gated buffers
on ``clk``, with the same port-register skew.

3 Worst paths
=============

The worst paths of functional mode are those of run 018, with the same
slacks. The worst setup path at SS (+33.1 ps, 28 stages) runs inside the
spline unit, from ``wide_b[18]`` into the first stage of the wide
multiplier's stored partial products. The launching flop (an SDFHx1,
79.5 ps) and an AO21 cost most there. A stronger launching flop, or a copy
of ``wide_b`` for part of its loads, would be tried next. The worst hold
paths at FF (+10.9 ps) are scan shift paths between neighbours on one clock
leaf, held by the hold margin of the repair. No macro path is among the
worst. In shift mode the worst setup path runs from ``scan_en`` through
its buffer tree to the grid array's unit gate (+5,467.6 ps at SS), and only
the 10 ns shift period limits it.

4 Mutants
=========

The mutation check caught 30 of 30 mutants and 18 of 20 control mutants.
The two survivors are those of runs 004 and 016 to 018 (94 and 100), which
run 004's formal comparison showed cannot be told apart at the ports. They
were not examined again in this run.

5 Commands
==========

The commands below made the figures.

.. code-block:: text

   place-and-route session on the run 018 database (cell swaps, section 2; a scratch script, not kept)
   make layout clock-report check-idle-power     (working build, commit 151eb45)
   make views update-views check-views           (working build, commit 151eb45)
   git clone REPOSITORY pme && cd pme && ln -s EMPTY_FOLDER build
   make signoff
   signoff run signoff/pme.toml --release -j 4 --out build/signoff/release
   python3 scripts/path_excerpt.py ... (runs/excerpts/019_paths.txt)

6 Not checked
=============

The leads are set and reported on the flow's extraction; the sign-off
command does not report them. The slew bound of 60 ps at SS stands for the
sign-off limit of 60 ps at TT with room for the difference between the two
extractions. It was not compared with the sign-off command's slew at the
macro pins. The clock tree was not compared again between layouts: the
register tree is that of run 018, and the comparison of run 018 (section 2)
stands for it.
