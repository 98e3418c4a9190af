=====================================================
Run 017: Global routing without overflow, sign-off
=====================================================

1 Result
========

The overflow of the final global route was the one target still missed
after run 016. This run found where it lay, tried the changes of section 3,
and kept one set (commit ec8a380): global routing of the final layout now
ends with no overflow, and detailed routing starts from there and ends
clean. The views were rebuilt from that layout (commit 9d7e615) and the
overflow row left signoff/pending (commit fcdc978).

``make signoff`` was then run from a clean clone of commit fcdc978 with an
empty build folder, beside the design's lock and with nothing copied from
earlier builds. It rebuilt the approved cell files, the netlist, the layout,
the views and every own check, and the sign-off command ran whole with
``--record``. The verdict was SIGNOFF PASS: 29 checks passed, and frozen,
antenna, levels, faults and record were not applicable. ``make signoff``
took 61.5 minutes and exited 0.

The synthesized netlist is that of run 016 (sha256 c8d868a9), and the final
DEF of the clean clone is byte for byte that of the working build folder
(sha256 8046f736). The own checks all passed, as listed below.

.. table:: Own checks of run 017

   ====================  ======================================================
   Check                 Result
   ====================  ======================================================
   limits                no slew, capacitance or fanout violator, both modes
   netlists              5 netlists, no withdrawn cell, SLVT 20.7% final
   scan                  9 of 9 chains, 16,310 flops, 64 bits each
   four-state reset      0 of 942 samples X, synthesized and final netlists
   idle power            2.49 of 18.73 mW, 13.3% (limit 15%)
   bench, 2 lanes        12 of 12 runs
   bench, 1 and 4 lanes  12 of 12 runs each
   views                 3 corners within 5 ps
   ====================  ======================================================

The sign-off figures are listed below. The worst paths are in
runs/excerpts/017_paths.txt and the clock reports in
runs/excerpts/017_clock_ss.txt, 017_clock_tt.txt and 017_clock_ff.txt.

.. table:: Sign-off figures of run 017

   =============================  ==========================================
   Figure                         Value
   =============================  ==========================================
   Setup at SS, func mode         +25.0 ps
   Hold at FF, func mode          +10.5 ps
   Setup at SS, shift mode        +5,316.9 ps
   Electrical                     13 of 13 items
   Clocks                         16 of 16 items, port skew 13.6 ps at SS
   Static IR drop                 1.17% VDD, 0.96% VSS (limit 2.5%)
   Power at TT, workload          138.6 mW, of which SRAMs 117.2 mW
   Standard-cell area             15,325 um2 (14,651 in run 016)
   Mutants                        30 of 30, control 18 of 20
   DRC                            131 of 651 windows, 0 violations
   =============================  ==========================================

In the same checkout, ``signoff run signoff/pme.toml --release -j 4 --out
build/signoff/release`` then gave SIGNOFF PASS with 30 checks passed, the
record check comparing 22 figures with those just recorded, and frozen,
antenna, levels and faults not applicable. It took 52 minutes. Commit
fcdc978 is release 1.1.

CI (``.ci/run`` with an empty HOME) passed on clean clones of commit
fcdc978 and of commit cb24655, which adds this record, 9 steps of 9 in
913 and 916 s.

2 Where the overflow lay
========================

The layout of run 016 was first rebuilt from a clean build folder at commit
875043b. Its final DEF was byte for byte that of run 016 (sha256 107eff01),
and global routing ended with the same 12 overflow units. Each change below
was then judged at global route from the same synthesized netlist, in a copy
of the checkout with its own build folder, at the flow's eight threads.

Across these routes the overflow edges gathered in four places, and a change
that relieved one moved the count to the others:

* the gcell column under the M5 strap pair at x = 162.3 um, from the south
  edge up to about 9 um, which the receive stream crossed on its way from
  the receive pins (packed at 158.7 to 181.1 um, east of the scan outputs)
  west to the FFT link's logic;
* the mouths of the channels between the influence tables, at the foot of
  the band (y = 84 to 96 um), in the strap columns at x = 221.7 and 243.3 um
  beside tables 2 and 3 and at 81.3 and 140.7 um;
* the gcell row just under the particle buffers (y = 115.1 to 115.7 um,
  x = 129 to 173 um);
* the strap column at x = 59.7 um between y = 120 and 127 um, and the
  packed pins of the north edge.

The overflow edges lie in strap columns because the via stacks of each M5
strap pair take horizontal tracks there. Counted from the DEF of the global
route by a short script that was not kept, the gcell column under the VDD
strap at x = 162.3 um keeps 9 to 11 of the 12 M4 tracks of a gcell, against
11 or 12 in the columns beside it, where the stacks from the M2 rails land;
and 2 to 7 of the 9 M6 tracks, against 9 beside it, where a stack from M5 to
M8 stands with its 0.6 um M6 pad.

3 Changes tried
===============

All figures are the router's count of gcell edges over their adjusted
capacity after the route stage's second global route, its tightest area as
a share of what detailed routing can fill, and the flow's setup slack at SS
and hold slack at FF at the end of the route stage. Seed 1 is the flow's
placement seed. The kept flow gave 12, 14 and 11 at seeds 1, 2 and 3 in
run 016.

.. table:: Changes judged at global route

   ============================================  ========  =========  =============  =============
   Change                                        Overflow  Tightest   Setup SS       Hold FF
   ============================================  ========  =========  =============  =============
   none (the flow of run 016)                    12        114%       +11.7          +10.0
   no port buffers on the pin registers' inputs  40        115%       +13.4          +11.3
   M5 to M8 stacks of four cuts, not eight       12        115%       +12.1          +8.4
   strap columns at 40% placement density (C)    12        111%       +13.5          +9.4
   pin registers 6 um from their pins (I6)       33        106%       +14.5          +10.3
   pin registers 10 um from their pins           45        104%       +12.7          +9.3
   C and I6                                      14        106%       +5.9           +8.4
   C and pin registers at 10 um                  19        105%       +13.0          +9.7
   C, I6 and the band at 35% (A)                 13        106%       +13.1          +10.8
   I6 and the band at 35%                        16        105%       +6.6           +8.7
   A at seed 2                                   24        105%       +11.1          +10.0
   A with the M6 share at 10%                    2         118%       +12.3          +10.2
   the flow, no net weighted by slack            11        113%       +13.6          +9.1
   A, no net weighted by slack (B)               5         105%       +11.8          +9.6
   B at seeds 2 and 3                            9, 6      106, 107%  +17.7, +1.3    +6.3, +5.2
   B with M6 straps of 0.16 um, seeds 1 to 3     7, 10, 1  105-116%   +5.6 to +9.5   +9.1 to +10.8
   B with the M6 share at 10%, seeds 1 to 3      1, 4, 1   113-116%   -5.5 to +15.9  +6.7 to +10.8
   receive and transmit pin zones traded         12        106%       +12.2          +9.5
   B with the pin zones traded (kept)            0         105%       +9.3           +8.2
   the kept change at seeds 2 and 3              4, 0      107, 104%  +0.7, +12.8    +9.9, +10.1
   ============================================  ========  =========  =============  =============

Without the port buffers the count rose to 40 and the receive pins stayed
the tightest spot; the sign-off command's electrical check also wants a
buffer between each port and its logic. Stacks of four cuts gave M6 back in
the strap columns, but the overflow stayed at the receive stream. Moving the
pin registers inwards cleared the receive pins' gcells and moved the
overflow to the band; thinning the strap columns and the band brought it
back down. Routing without slack weights let nets detour round a crowded
column and about halved the count. Thinner M6 straps and a smaller M6 share
lowered the count on some seeds but not on all, and the smaller share made
the router's tightest area worse (113 to 118%), so neither was kept; the
thinner straps would also have needed a new drop analysis.

Trading the pin zones alone cleared the south edge: the receive stream no
longer crosses the scan and clock pins and the strap columns east of them,
but the band stayed. With the placement changes and routing without slack
weights as well, the count was 0 at the flow's seed and 4 and 0 at seeds 2
and 3. That set was kept (commit ec8a380): the receive pins in the zone west
of the scan inputs and the transmit pins east of the scan outputs, each
strap column at 40% and the band at 35% during global placement, pin
registers 6 um from their pins, and no net weighted by slack in global
routing.

In the flow's layout of that commit, global routing ends with no overflow
on any layer, its tightest area at 105% (156.2 to 158.5 um by 116.3 to
118.6 um, under particle buffer 1), detailed routing and the ECO end with no
router, antenna or wiring fault, and the flow's slack after the ECO is
+16.0 ps setup at SS and +10.7 ps hold at FF. The ECO added 531 cells (167
in run 016). A route without overflow writes no congestion report and left
the first route's markers in place, so the route stage now clears both
before its second route.

4 Worst paths
=============

The worst setup path at SS in functional mode (+25.0 ps, 29 stages) now runs
inside the spline unit, from ``weight_step[5]`` to ``deriv_shift[191]``,
where the launching flop and an OA332 cost most, followed by a lane's
operand path into its product registers (+31.0 ps). A copy of
``weight_step`` for part of its loads would be tried next. The worst hold
paths at FF (+10.5 ps) are scan shift paths between neighbours on one clock
leaf, held by the hold margin of the repair. In shift mode the worst setup
path runs from ``scan_en`` through its buffer tree to the network unit's
output gate (+5,316.9 ps at SS), which is limited only by the 10 ns shift
period.

5 Clock tree
============

The clock tree of this layout is deeper than that of run 016, with the same
RTL, gates and settings: 207 ungated and 3,184 gated buffers on ``clk``
(73 and 1,216 in run 016), a mean register arrival of 630.7 ps at SS on the
flow's extraction (542.2 ps in run 016), and 6,417 hold buffers in the final
netlist. The standard cells take more power with it: 18.73 mW at full load
and 2.49 mW idle at TT (14.99 and 1.50 mW in run 016), so the idle share
rose from 10.0 to 13.3%, under its 15% limit. Port skew (13.6 ps at SS),
clock slew (27.9 ps at TT) and the macro leads (41.9 to 75.3 ps at SS) stay
within their targets, and the worst hold into a macro at FF is +25.6 ps.

The tree builder chose between two forms across the layouts of this run.
Counted at the clock tree stage, ``clk`` got 1,273 to 1,501 buffers after
five of the placements of section 3 (no port buffers, pin registers at 6 um,
the band at 35%, routing set B, the pin zones traded alone) and 3,313 to
3,388 after three (stacks of four cuts, the strap columns thinned, the kept
set), with 398 to 730 hold buffers at the tree stage against 1,601 to 2,095.
The deep form has leaves of four or five registers and paths of 13 to 21
levels. Run 014 met the same form when the macros' early clocks were left to
the tree builder alone (3,103 gated buffers). Three trials were made on the
kept placement at the clock tree stage. A sink cluster size of 32 and no
balancing of trees against each other both left the deep form (3,221 and
3,388 buffers). With the macros' latency of -50 ps left out, the tree came
out in the shallow form (1,287 buffers, mean register arrival 478 ps at the
tree stage against 649 ps), but the macros were then clocked 16 ps late to 8
ps early instead of 50 ps early. So the deep form is the way the tree
builder makes the macros' lead in some placements: it delays every register
branch rather than bring the macros forward. The unit gates stand at places
taken from an earlier placement, but they do not decide the form: the mean
places of the cells below each gate were the same to 0.1 um in the
placements with stacks of four cuts (deep) and with the pin registers at 6
um (shallow). Until the lead is built otherwise, the ungated buffer count
and the idle figure do not stay the same between layouts of the same RTL. A
branch for the macros taken from the trunk ahead of each unit gate, sized by
hand after the tree is built, would be tried next.

6 Mutants
=========

The mutation check caught 30 of 30 mutants and 18 of 20 control mutants.
The two survivors are those of runs 004 and 016 (94 and 100), which run
004's formal comparison showed cannot be told apart at the ports. They were
not examined again in this run.

7 Commands
==========

The commands below made the figures.

.. code-block:: text

   make layout                               (working build, commit 875043b)
   make route                                (copies of the checkout, each change set by hand)
   make layout views update-views check-views  (working build, commit ec8a380)
   git clone REPOSITORY pme && cd pme && ln -s EMPTY_FOLDER build
   make signoff
   signoff run signoff/pme.toml --release -j 4 --out build/signoff/release

8 Not checked
=============

The changes that were not kept were judged at global route only: none was
routed in detail, and the drop of the thinner M6 straps and of the stacks of
four cuts was not analysed. Only seeds 1 to 3 were tried.
