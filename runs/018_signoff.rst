==================================================
Run 018: Macro clocks built by the flow, sign-off
==================================================

1 Result
========

The clock tree's form, which in run 017 changed from one placement to the
next with the same RTL, was the weakness left after that run. This run
builds the macros' early clocks in the flow instead of leaving them to the
tree builder (section 2; commits 94f7fd4 and 3deb0cd), brings global
routing back to no overflow with M6 keeping a tenth of its tracks (section
3), and rebuilds the Liberty views from the new layout (commit f92face; the
LEF is unchanged).

``make signoff`` was then run from a clean clone of commit f92face with an
empty build folder, beside the design's lock and with nothing copied from
earlier builds. It rebuilt the approved cell files, the netlist, the layout,
the views and every own check, and the sign-off command ran whole with
``--record``. The verdict was SIGNOFF PASS: 29 checks passed, and frozen,
antenna, levels, faults and record were not applicable. ``make signoff``
took 66.6 minutes and exited 0.

The synthesized netlist is that of runs 016 and 017 (sha256 c8d868a9), and
the final DEF of the clean clone (sha256 885754c4) is byte for byte that of
the working build folder. The own checks all passed, as listed below.

.. table:: Own checks of run 018

   ====================  ======================================================
   Check                 Result
   ====================  ======================================================
   limits                no slew, capacitance or fanout violator, both modes
   netlists              5 netlists, no withdrawn cell, SLVT 19.2% final
   scan                  9 of 9 chains, 16,310 flops, 64 bits each
   four-state reset      0 of 942 samples X, synthesized and final netlists
   idle power            1.59 of 15.00 mW, 10.6% (limit 15%)
   bench, 2 lanes        12 of 12 runs
   bench, 1 and 4 lanes  12 of 12 runs each
   views                 3 corners within 5 ps
   ====================  ======================================================

The sign-off figures are listed below. The worst paths are in
runs/excerpts/018_paths.txt and the clock reports in
runs/excerpts/018_clock_ss.txt, 018_clock_tt.txt and 018_clock_ff.txt.

.. table:: Sign-off figures of run 018

   =============================  ==========================================
   Figure                         Value
   =============================  ==========================================
   Setup at SS, func mode         +33.1 ps (+25.0 in run 017)
   Hold at FF, func mode          +10.9 ps
   Setup at SS, shift mode        +5,463.8 ps
   Electrical                     13 of 13 items
   Clocks                         16 of 16 items, port skew 16.8 ps at SS
   Clock slew at TT               27.4 ps (limit 60 ps)
   Mean clock arrival, clk, SS    463.9 ps at the port registers
   Static IR drop                 1.17% VDD, 0.88% VSS (limit 2.5%)
   Power at TT, workload          134.8 mW, of which SRAMs 117.2 mW
   Standard-cell area             14,848 um2 (15,325 in run 017)
   Hold buffers, final netlist    4,479 (6,417 in run 017)
   Mutants                        30 of 30, control 18 of 20
   DRC                            131 of 651 windows, 0 violations
   =============================  ==========================================

In the same checkout, ``signoff run signoff/pme.toml --release -j 4 --out
build/signoff/release`` then gave SIGNOFF PASS with 30 checks passed, the
record check comparing 22 figures with those just recorded, and frozen,
antenna, levels and faults not applicable. It took 54.7 minutes. Commit
f92face is release 1.2.

CI (``.ci/run`` with an empty HOME) passed on clean clones of commit
f92face and of commit 3ff5ee4, which adds this record, 9 steps of 9 in
1,067 s (while the release run went on beside it) and 1,137 s.

2 Clock structure
=================

Up to run 017 the tree builder was asked to clock each macro 50 ps ahead of
its registers, as a latency of -50 ps on the macro's clock pin that it built
as skew. In some placements it did so by delaying every register branch,
which gave a tree of about 3,300 buffers on ``clk`` instead of about 1,300
(Run 017: Global routing without overflow, sign-off, section 5). The clock
stage now builds the lead itself (commits 94f7fd4 and 3deb0cd; PME Force
Unit: Design Plan, section 8):

* the 22 macros' clock pins are taken off the clock before the register
  tree is built, so the tree builder sees only registers and clock gates;
* the three unit gates that clock macros (both grid gates and the k-space
  gate) clock their registers through two BUFx4 delay buffers, so that the
  tree builder feeds each of them earlier;
* once the register tree stands, each group of macros on one source gets a
  root buffer on that source (a gate's output, or for the ungated particle
  buffers a net of the register tree near them), a BUFx12f at each macro's
  clock pin, and a tree of its own with a skew limit of 5 ps;
* delay buffers ahead of each root, and the root's size, are chosen on the
  flow's estimated wires to bring the group's mean arrival to 50 ps before
  the mean of the registers that its macros talk to.

The flow's report of the clock stage (build/layout/reports/cts.macros) gave,
for the final layout:

.. table:: Macro groups at the clock stage, run 018

   ===============  ======  ==========  ===========  ==============  ==========
   Group            Macros  Early (ps)  Delay cells  Root            Early now
   ===============  ======  ==========  ===========  ==============  ==========
   grid A           8       42.8        2            BUFx6f          -0.2
   grid B           8       9.6         1            BUFx6f          -0.3
   influence        4       29.3        1            BUFx3           +0.3
   particle buffer  2       40.3        2            BUFx6f          -0.3
   ===============  ======  ==========  ===========  ==============  ==========

"Early" is how much earlier than its target each group was clocked before
and after the delay cells, on the estimated wires. After routing, the flow's
clock report on its own extraction (runs/excerpts/018_clock_ss.txt and
018_clock_ff.txt) gives leads of 50.3 to 70.6 ps at SS and 19.6 to 32.7 ps
at FF, and +26.9 ps for the worst hold slack into a macro at FF. Banks 4 to 6 of each grid are the earliest, at 65.7 to
70.6 ps. The clock pins of the macros in the north row face the die edge at
the top of a channel without rows, so their pin buffers stand 22 to 43 um
away (34 to 43 um for banks 4 to 6), and the routed wire to such a pin is
faster than its estimate.

To see whether the tree now stays the same between layouts of the same RTL,
two more layouts were made with the flow of commit 3deb0cd, in copies of the
checkout with their own build folders, each from the same synthesized
netlist with one placement setting changed: the band above the influence
tables at 45% instead of 35% (the setting of run 016), and the pin registers
at 3 um from their pins instead of 6 um. Each was laid out to GDS, and the
clock report and the idle power check were run on its final netlist.

.. table:: Clock tree and idle power in three layouts of the same RTL

   ====================================  ==============  ==============  ==============
   Figure                                Kept (run 018)  Band at 45%     Pin regs at 3
   ====================================  ==============  ==============  ==============
   ``clk``, ungated buffers              110             94              109
   ``clk``, gated buffers                1,943           1,270           1,990
   ``net_clk``, ungated / gated          45 / 202        54 / 203        28 / 185
   Mean register arrival, SS (ps)        497.2           493.3           525.6
   Port-register skew, SS (ps)           18.8            20.7            15.1
   Macro leads, SS (ps)                  50.3 to 70.6    42.8 to 75.1    52.5 to 73.9
   Worst hold into a macro, FF (ps)      +26.9           +25.1           +22.0
   Idle power at TT (mW)                 1.59 of 15.00   1.57 of 15.21   1.60 of 14.95
   Idle share of full load               10.6%           10.3%           10.7%
   Global route overflow                 0               1               0
   ====================================  ==============  ==============  ==============

The ungated buffer count lies between 94 and 110 and the idle share between
10.3 and 10.7% in the three layouts, against 73 and 207 buffers and 10.0
and 13.3% in the layouts of runs 016 and 017. The gated part of the tree
still changes with the placement (1,270 to 1,990 buffers): the tree builder
gave the band-at-45% placement leaves of 15 to 25 registers, and the other
two leaves of 6 to 10. A fixed sink cluster size of 16 with a largest span
of 30 um was tried on the three placements at the clock stage and left 1,759
to 2,288 buffers, so it was not kept. The gated buffers run only while
their unit gate is open, which is why the idle figure does not follow them.

3 Routing
=========

With the new trees, the first layout (M6 keeping 0.15 of its tracks) ended
its second global route with one gcell edge over its adjusted capacity, an
M6 edge in the top gcell row at x = 130.5 um beside the net_in pins, which
still had free tracks. M6 now keeps a tenth of its tracks (commit 94f7fd4),
and both global routes of the final layout end with no overflow on any
layer. Detailed routing and the ECO then end with no router, antenna or
wiring fault.

In the first layout detailed routing also left two end-of-line violations on
M2 at the pin of one flop of the k-space pipeline, which routing its nets
again did not clear. The ECO stage now reads the router's remaining
violations, routes again the nets that they name and every net of the cells
that they name, and in its second and third rounds first moves those cells
by two sites east and then west. On that layout the second round cleared
both. The final layout had no violation to mend, so the rounds ended at
once.

4 Worst paths
=============

The worst setup path at SS in functional mode (+33.1 ps, 28 stages) runs
inside the spline unit, from ``wide_b[18]`` into the first stage of the wide
multiplier's stored partial products, where the launching flop (an SDFHx1,
79.5 ps) and an AO21 cost most; the next paths share that start, followed by
a lane's operand path into its product registers (+34.8 ps). A stronger
launching flop or a copy of ``wide_b`` for part of its loads would be tried
next. The worst hold paths at FF (+10.9 ps) are scan shift paths between
neighbours on one clock leaf, held by the hold margin of the repair. In
shift mode the worst setup path runs from ``scan_en`` through its buffer tree
to the grid array's unit gate (+5,463.8 ps at SS), which is limited only by
the 10 ns shift period.

5 Power and clocks
==================

With the shallower tree the standard cells take 15.00 mW at full load and
1.59 mW idle at TT on the flow's extraction (18.73 and 2.49 mW in run 017),
and the workload's total at sign-off fell from 138.6 to 134.8 mW. The mean
clock arrival at the port registers of ``clk`` at SS fell from 589.0 to
463.9 ps in the sign-off command's clock check, so the chip must balance its
clock to the new views (the integration notes, PME Force Unit: Integration
Notes, section 2). The hold buffers of the final netlist fell from 6,417 to
4,479 and the standard-cell area from 15,325 to 14,848 um2.

6 Mutants
=========

The mutation check caught 30 of 30 mutants and 18 of 20 control mutants.
The two survivors are those of runs 004, 016 and 017 (94 and 100), which run
004's formal comparison showed cannot be told apart at the ports. They were
not examined again in this run.

7 Commands
==========

The commands below made the figures.

.. code-block:: text

   make layout clock-report check-idle-power    (copies of the checkout at the flow of commit 3deb0cd,
                                                  one placement setting changed by hand)
   make layout views update-views check-views   (working build, commit 3deb0cd)
   git clone REPOSITORY pme && cd pme && ln -s EMPTY_FOLDER build
   make signoff
   signoff run signoff/pme.toml --release -j 4 --out build/signoff/release

8 Not checked
=============

The two comparison layouts were not signed off; their figures are the
flow's own, on its extraction. Only these three placements were compared,
each at the flow's placement seed. The leads are set on the flow's
estimated wires at the clock stage, and not corrected after routing.
