=================================================
Run 013: Routing congestion and the die outline
=================================================

1 Result
========

The layout of commit a6b71f6 ended global routing with 175 overflow units,
all on the horizontal layers, and its power grid reached 23 nm past the north
and south edges of the die. The flow was changed in three places, and the
block was laid out again (``make LAYOUT_THREADS=6 layout``) from the
synthesized netlist of run 009. Global routing now ends with 19 overflow
units, not with none. Detailed routing and the ECO end with no violation, and
setup and hold stay at or above the figures of run 009. The figures of both
layouts are listed below.

.. table:: Layout of commit a6b71f6 and of this run

   ===================================  ==============  ==============
   Figure                               a6b71f6         Run 013
   ===================================  ==============  ==============
   Overflow, first global route         87              10
   Overflow, final global route, M2     14              1
   Overflow, final global route, M4     77              5
   Overflow, final global route, M6     84              13
   Overflow, final global route, total  175             19
   Setup at SS, global route            +9.7 ps         +15.0 ps
   Hold at FF, global route             +9.7 ps         +10.8 ps
   Setup at SS, final                   +14.6 ps        +16.9 ps
   Hold at FF, final                    +10.8 ps        +11.2 ps
   Wire length, global route            1,291,020 um    1,372,500 um
   Wire length, detailed route          1,078,306 um    1,150,620 um
   Setup at SS, sign-off slack check    +24.8 ps        +26.1 ps
   Hold at FF, sign-off slack check     +10.9 ps        +11.1 ps
   Sign-off electrical check            13 of 13        13 of 13
   Router violations, final             0               0
   Antenna violations, final            0               0
   Shapes outside the die, DEF          158             0
   Layers past the die, merged GDS      15              0
   ===================================  ==============  ==============

The flow's slacks are from reports/groute.slack and reports/final.slack.
The sign-off figures of commit a6b71f6 are those of run 009, and this run's
come from ``signoff run signoff/pme.toml --only slack,electrical``, which
passed both checks. The wire is 6.7% longer after detailed routing, because
placement spreads the cells out of the band described below.

2 Cause
=======

Global routing overflowed only on M2, M4 and M6, which run horizontally. The
vertical layers were 18 to 28% used. The map of the first routes, drawn from
the router's congestion report by ``scripts/congestion_map.py``, shows the
overflow in one band across the die (runs/figures/013_first_routes_before.png,
macros in green and overflow tiles from dark red to white). The band lies
between the tops of the influence tables (y = 84 um) and the bottom of the
particle buffers (y = 116.88 um), from x = 35 to 260 um. North of it the
particle buffers, and south of it the influence tables, block M2 to M4, so
the band is the only way on all horizontal layers between the west and east
halves and the south centre. The overflow left after the last round is in the
same band (runs/figures/013_final_before.png).

Nets of macro pins carry less than 3% of the horizontal wire in the band.
The rest is logic: the stream between the bank units and the FFT link and
grid array, the bank units' own nets, and the lanes. The placement of commit
a6b71f6 filled the band as fully as the rest of the core (50 to 66% of each
10 um tile). The result depends strongly on the placement seed. Seeds 1, 2
and 3 of the unchanged flow gave 144, 286 and 590 overflow units.

The power grid was ruled out. In copies of the clock tree stage's DEF
without the M5 to M8 via stacks, without the M8 and M9 straps, or without
the M6 straps, the same placement ended with 104, 104 and 122 units against
91 with the whole grid.

The outline fault has a different cause. The rows on the north and south
edges put their outer M1 and M2 rails on the die edge, and the grid's M2 to
M5 via stacks onto those rails reached up to 23 nm past it. The M5 straps
were lengthened to cover the top via, which gave the 21 M5 shapes past the
edge. They are straps of the core grid, not of the macro grid.

3 Fix
=====

The three changes are listed below.

.. table:: Changes of the flow

   ===================  ===============================================================
   File                 Change
   ===================  ===============================================================
   flow/floorplan.tcl   the rows on the north and south edges are removed after the
                        rows are cut, so the outer rails lie one row inside the die
   flow/place.tcl,      during global placement a blockage over the band leaves
   flow/settings.tcl    placement 45% of it, and the band ends about a quarter full
   flow/route.tcl,      global routing leaves 25% of the M2 and M3 tracks to detailed
   flow/settings.tcl    routing, as before, and 15% of the M4 to M7 tracks, which
                        carry no standard-cell pins
   ===================  ===============================================================

The blockage's edges follow the macros: the tops of the influence tables,
the bottom of the particle buffers, and the outer edges of influence tables
0 and 3. It is removed after global placement, so repair and legalization
are not bound by it.

Each change was judged at global route over the placement seeds 1 to 3, and
the kept set also over seeds 4 and 5. The final overflow of each set is
listed below.

.. table:: Final global route overflow by placement seed

   ===========================================  ==========================
   Flow                                         Seeds 1, 2, 3 (4, 5)
   ===========================================  ==========================
   edge rows removed                            144, 286, 590
   and the band blockage                        37, 47, 36
   and 15% on M6 and M7                         23, 21, 7
   and 15% on M4 to M7 (kept)                   19, 10, 12 (9, 34)
   ===========================================  ==========================

The overflow left after the change sits at the receive pins on the south
edge (x = 157 to 162 um), under the particle buffers and along the tops of
the influence tables (runs/figures/013_final_after.png). Each place is one
track over on one edge. The router ends its rounds while every such edge
still has free tracks, also with more rounds allowed, and detailed routing
finished them without a violation. The router's closing lines are kept with
the tools' log excerpts.

4 Tried and dropped
===================

The changes below were judged the same way and dropped.

.. table:: Changes dropped

   ===========================================  ==========================
   Change                                       Seeds 1, 2, 3 (4, 5)
   ===========================================  ==========================
   pins 6 tracks apart, without the blockage    581, 660, 318
   pins 6 tracks apart, with it                 62, 137, 27
   pins 3 tracks apart, with the blockage,      47, 52, 0
   20% on M4 and M5 and 15% on M6 and M7
   blockage from the west stack to the east     87 (seed 1 only)
   stack, 27.52 to 273.8 um
   20% on M4 and M5, 15% on M6 and M7           8, 18, 17
   the same, with the blockage leaving 35%      5, 37, 14
   global density 0.55 instead of 0.60          10, 1, 12 (47, 57)
   blockage over the lowest 10.8 um of the      22, 13, 46
   south edge as well, at 0.55
   pin registers fixed at their pins during     8, 67, 36
   global placement, at 0.55
   40% of the tracks taken in the 10 um above   729, 512, 584
   the influence tables
   routability-driven global placement,         144 (seed 1 only, no change)
   without the blockage
   ===========================================  ==========================

Spreading the pins over their zones removes the tightest spot at the receive
pins, but it spreads the FFT link's registers, and the overflow in the band
grew. Fences that hold each lane in the quadrant of its banks could not be
judged: the placer gave their boxes to the lanes alone and found no room for
the other cells.

5 Outline check
===============

The floorplan check has a new item, ``outline``, which fails on any cell,
pin, special wire, wire, via or fill shape that passes the die. It reads the
placed and first floorplan DEFs in ``make check-floorplan``, and any DEF with
``--only outline``. The GDS merge fails as well when a layer of the merged
layout passes the die. Both were seen to fail on the layout of commit a6b71f6.
The check found 158 shapes past the north and south edges in each of
pme_final.def and floorplan.def, among them the 21 M5 straps, and the merge
found 15 layers past the die. On the layout of this run both pass. The bad
case tests/cases/floorplan_strap_past_die.def holds an M5 strap and its via
23 nm past the south edge, and ``make check-floorplan-cases`` sees it refused.

6 Commands
==========

The commands below made the figures, from the worktree's build folder.

.. code-block:: text

   make LAYOUT_THREADS=6 layout
   make LAYOUT_THREADS=6 check-floorplan check-floorplan-cases
   python3 scripts/check_floorplan.py --def LAYOUT/pme_final.def \
     --floorplan-def LAYOUT/floorplan.def --only outline \
     --settings flow/settings.tcl --limits signoff/pme.limits.toml --lef LEFS
   python3 scripts/congestion_map.py --def build/layout/pme_groute.def \
     --report build/layout/reports/groute.congestion.rpt \
     --lef PLATFORM/lef/fakeram_256x64.lef PLATFORM/lef/fakeram_256x128.lef \
     --out runs/figures/013_final_after.png
   signoff run signoff/pme.toml --only slack,electrical --out build/signoff/route

The seed comparisons ran ``make route`` in build folders of their own, with
``place(seed)`` and the changes above set by hand.

7 Not checked
=============

Global routing does not end with zero overflow. The sign-off deck's DRC, LVS,
IR drop, equivalence and the whole sign-off were not run on this layout, so
the grid without its two outer rails has not been through the IR check.
The sign-off command's early checks on the placed design (``--early``) pass
with the edge rows removed, placement 2 of 2, but its whole placement check
was not run on the final layout. The clock tree script changes
in parallel, so the figures above will move once both are merged.
