================================================
Run 016: Limit repair on routed wires, sign-off
================================================

1 Result
========

The ECO stage now repairs slew, capacitance and fanout once more on the
extracted routed wires (commit 20261bd). ``make signoff`` was then run from
a clean clone of commit 0e92522 with an empty build folder, beside the
design's lock and with nothing copied from earlier builds. It rebuilt the
approved cell files, the netlist, the layout, the views and every own check,
and the sign-off command ran whole with ``--record``. The verdict was
SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and
record were not applicable. ``make signoff`` took 64.8 minutes and exited 0.

The synthesized netlist and the final DEF of the clean clone are byte for
byte those of the working build folder (final DEF sha256 107eff01, netlist
sha256 c8d868a9). The own checks all passed, as listed below.

.. table:: Own checks of run 016

   ====================  ======================================================
   Check                 Result
   ====================  ======================================================
   limits                no slew, capacitance or fanout violator, both modes
   netlists              5 netlists, no withdrawn cell, SLVT 19.3% final
   scan                  9 of 9 chains, 16,310 flops, 64 bits each
   four-state reset      0 of 942 samples X, synthesized and final netlists
   idle power            1.50 of 14.99 mW, 10.0% (limit 15%)
   bench, 2 lanes        12 of 12 runs
   bench, 1 and 4 lanes  12 of 12 runs each
   views                 3 corners within 5 ps, 802 pins in LEF and Liberty
   ====================  ======================================================

The sign-off figures are listed below. The worst paths are in
runs/excerpts/016_paths.txt and the clock reports in
runs/excerpts/016_clock_ss.txt, 016_clock_tt.txt and 016_clock_ff.txt.

.. table:: Sign-off figures of run 016

   =============================  ==========================================
   Figure                         Value
   =============================  ==========================================
   Setup at SS, func mode         +26.0 ps
   Hold at FF, func mode          +10.3 ps
   Setup at SS, shift mode        +5,233 ps
   Electrical                     13 of 13 items
   Clocks                         16 of 16 items, port skew 13.6 ps at SS
   Static IR drop                 1.17% VDD, 0.88% VSS (limit 2.5%)
   Power at TT, workload          134.9 mW, of which SRAMs 117.3 mW
   Mutants                        30 of 30, control 18 of 20
   =============================  ==========================================

In the same checkout, ``signoff run signoff/pme.toml --release --out
build/signoff/release`` then gave SIGNOFF PASS with 30 checks passed, the
record check comparing 22 figures with those just recorded, and frozen,
antenna, levels and faults not applicable. It took 55 minutes. Commit
0e92522 is release 1.0.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
0e92522, 9 steps of 9 in 1,052 s.

2 Slew on a hold buffer
=======================

In run 015 the hold buffer hold288, an HB1xp67 added by the ECO's hold
repair, drove the write data pin wd_in[63] of grid A's bank 6 at 345 ps
against the 320 ps limit at SS. The buffer stood beside its driver, and the
net ran 68 um up to the macro pin on M5 and M7. Hold repair sized the buffer
on a wire estimated before it was routed, and nothing in the stage looked at
slew after the incremental route.

The ECO stage now extracts the routed wires after its incremental route,
counts the slew, capacitance and fanout violators in both modes, and runs
repair on the extracted wires in up to two rounds, each routed
incrementally. On this layout the first round found the one pin (353 ps in
the flow's extraction), resized one cell and added one buffer on 8 nets, and
the second round found none. Setup and hold in the flow stayed at +10.8 ps
at SS and +10.5 ps at FF. ``scripts/check_limits.py`` reads the final limit
reports of both modes, and ``make layout`` fails on any violator, on a
missing report or on a line that it cannot parse. The check was seen to fail
on run 015's report and on a cut-short row (``make check-limits-cases``).
Both slew rows left signoff/pending.

3 Global route overflow
=======================

Global routing of the final layout still ends with 12 overflow units (M2 2,
M4 1, M6 9), each one track over on a gcell edge that still has free
tracks, and detailed routing ends with no violation. Eleven of the twelve
edges lie in the gcell columns of the M5 strap pairs (x = 0.3 um plus
multiples of 5.4 um: 140.7, 146.1, 162.3, 189.3 and 243.3 um), whose via
stacks take horizontal tracks there. They cluster where the receive pins'
registers on the south edge send their stream west past the first strap
column of the receive zone (x = 162.3 um, y = 0 to 8 um), around the band
above the influence tables, and under particle buffer 1. The router names the
same spot as its tightest: 158.5 to 160.7 um by 0 to 2.3 um, at 114% of what
detailed routing can fill, with 0.2% of the die above 100%.

Each change below was judged at global route, from synthesis, at placement
seeds 1 and 2 (and 3 for the kept flow). None reached zero, and none was
kept. The overflow is given as the router's count of edges over their
adjusted capacity.

.. table:: Changes tried in this run

   =============================================  ===============  ===========================
   Change                                         Seeds 1, 2 (3)   What it showed
   =============================================  ===============  ===========================
   none (the kept flow)                           12, 14 (11)      tightest spot 111 to 114%
   the route after repair made incremental, on    11               the router reroutes the
   the first route's wires                                         same crowded edges
   up to 200 router rounds, early end off         12               the router stops at round
                                                                   11 on edges with free
                                                                   tracks
   M6 share left to detailed routing 10%, not     2, 1             0.4% of the die above
   15%                                                             100%, twice the kept flow
   M4 and M6 at 10%                               1, 4             as above
   M6 at 5%                                       5, 6             M6 capacity as at 10%;
                                                                   the rest is seed noise
   receive pins' registers not placed beside      25, 39           tightest spot unchanged,
   their pins                                                      setup -1.1 ps at seed 2
   receive pins spread evenly over their zone     76, 61           tightest spot moves to the
   (0.2 um apart, not packed in its west 22 um)                    west end of the band
   =============================================  ===============  ===========================

Lowering the M6 share cut the count from about 12 to 1 to 6, but the router's
own estimate of what detailed routing can fill became worse, so it moves the
measure and not the crowding. The receive pins are packed into the west
22 um of their 52 um zone, next to the scan outputs, and spreading them
removes that crowding but spreads the FFT link's receive registers east, so
that their stream to the FFT link crowds the band instead, as run 013 found
with spread pins. Together with the changes of run 013 (pin
spreading, band blockages, density, fixed pin registers, fences,
routability-driven placement), more than three different attempts have now
missed zero overflow. The item stays in signoff/pending with its figure and
cause. What would be tried next is the stream itself: the receive zone
moved west of the scan and clock pins, next to the FFT link's registers, so
that its stream does not cross the strap columns at the zone's west end, or
the M2 to M5 rail stacks spaced out in the strap columns that carry it.

4 Worst paths
=============

The worst setup paths at SS in functional mode are those of run 015: from
``b_operand`` of the force unit into the first stage of its multiplier
(+26.0 ps, 25 to 29 stages), where the launching flop and an OR2 fan-out of
the operand bit cost most. A copy of the operand register for half of its
loads would be tried next. The worst hold paths at FF (+10.3 ps) are scan
shift paths between neighbours on one clock leaf, held by the hold margin of
the repair. In shift mode the worst setup path runs from ``scan_en`` through
its buffer tree to a lane's clock gate (+5,233 ps at SS), which is limited
only by the 10 ns shift period.

5 Mutants
=========

The mutation check caught 30 of 30 mutants and 18 of 20 control mutants.
The two survivors are those of run 004 and run 011: 94 holds ``~discard`` at
1 in the force unit's write strobe, and 100 resets a lane's
``product_issue`` to 1. Run 004's formal comparison
of the mutated and real units with free inputs found no difference at the
ports in any reachable state, so no test can catch them. They were not
examined again in this run.

6 Commands
==========

The commands below made the figures.

.. code-block:: text

   git clone REPOSITORY pme && cd pme && ln -s EMPTY_FOLDER build
   make signoff
   signoff run signoff/pme.toml --release -j 4 --out build/signoff/release
   python3 scripts/path_excerpt.py build/signoff/pme/timing/MODE/CORNER/CHECK.rpt \
     --title TITLE --paths 3
   make clock-report
   .ci/run                      (clean clone, empty HOME)

The overflow comparisons ran ``make route`` in worktrees of their own, with
``place(seed)``, ``route(adjust)`` and ``place(pin_registers)`` set by hand in
flow/settings.tcl, the router options set by hand in flow/route.tcl, and the
even spread of the receive pins written for the trial in flow/pins.tcl and
not kept.

7 Not checked
=============

The sign-off command's DRC ran on 131 of the die's 651 windows, and 72,080
markers in 13 rules that stock blocks also break were not judged. The clock
report at TT was made in the working build folder, whose final DEF is the
same as the clean clone's.
