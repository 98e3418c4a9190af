==========================
PME Force Unit: Run Record
==========================

1 Runs
======

Every run that decided something is listed below, with the commit of the
sources it was made from. Slacks are in ps at SS with 5% derates and the
specification's uncertainty. A dash marks a figure that the stage does not
give. Area is the standard-cell area in um2 (macros 19,663 um2 on top).

.. table:: Runs

   ====  ==========  =============  =========  ========  =======  ========  =====  ==========  ========
   Run   Commit      Stage reached  WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Area (um2)  Cells
   ====  ==========  =============  =========  ========  =======  ========  =====  ==========  ========
   001   0a1c550     synthesis      -344       -152,983  -        -         -      12,127      107,902
   002   0a1c550     synthesis      -433/-392  -         -        -         -      9,674 /     83,263 /
                     (1, 4 lanes)                                                  19,702      185,303
   003   c413339     global route   +23.5      0         +9.3 FF  508       -      14,116      116,453
   005   789355b     routed, ECO    +14.6      0         +11.0    601       32     14,747      120,974
   006   3c10bd2     routed, ECO,   +25.9      0         +10.8    -         28     -           -
                     sign-off
   007   1e32856     whole          +25.9      0         +10.8    -         348    14,700      -
                     sign-off
   008   8271298     whole          +35.6      0         +11.6    -         0      14,649      107,430
                     sign-off
   009   a6b71f6     whole          +24.8      0         +10.9    -         0      14,602      107,430
                     sign-off PASS
   010   a8ff381     synthesis      -          -         -        -         -      -           107,076 /
                     (2 settings)                                                              107,149
   011   2618da9     bench and      -          -         -        -         -      -           -
                     mutants
   012   9aa5bd5     bench at 1,    -          -         -        -         -      -           -
                     2 and 4 lanes
   013   2de35c8     routed, ECO    +16.9      0         +11.2    19        -      -           107,430
   014   840b0fa     routed, ECO    +14.4      0         +11.1    179       -      -           107,430
   015   bb5dd02     whole          +26.0      0         +10.3    12        -      -           107,430
                     sign-off FAIL
   016   0e92522     whole          +26.0      0         +10.3    12        -      14,651      107,430
                     sign-off PASS
   017   fcdc978     whole          +25.0      0         +10.5    0         0      15,325      107,430
                     sign-off PASS
   018   f92face     whole          +33.1      0         +10.9    0         0      14,848      107,430
                     sign-off PASS
   019   69c1ffa     whole          +33.1      0         +10.9    0         0      14,859      107,430
                     sign-off PASS
   020   012abbb     bench, ECO 1   -          -         -        -         -      -           -
                     cases
   021   c03c4d1     ECO 1, whole   +33.1      0         +10.9    0         0      14,860      +10 cells
                     sign-off PASS
   022   59c46c9     synthesis,     -          -         -        -         -      11,845      102,179
                     products
   023   0fd6a02     whole          +40.4      0         +11.2    0         0      14,864      102,179
                     sign-off FAIL
   024   95e799f     whole          +34.8      0         +11.0    0         0      14,953      103,922
                     sign-off OPEN
   025   b059aea     whole          +34.8      0         +11.0    0         0      14,953      103,922
                     sign-off,
                     release FAIL
   026   f3063fa     whole          +35.8      0         +10.1    1         0      14,504      102,190
                     sign-off,
                     release FAIL
   ====  ==========  =============  =========  ========  =======  ========  =====  ==========  ========

Run 026's overflow is one gcell edge on M4 one track over its adjusted
capacity, with free tracks left, and its detailed routing ended clean.

Runs 005 and 006 give the router's figures with its own extraction; run 006's
sign-off figures are in its record. The DRC column counts the router's
markers up to run 006, and the sign-off deck's markers from run 007 on.

The synthesis slacks of runs 001 and 002 are the synthesis tool's own figure
with ideal clocks and fan-out wires before any repair. Run 003 gives the router's
figures after repair, at SS for setup and at FF for hold.

2 Records
=========

* 001_first_synthesis.rst: cells by unit and the choice of two lanes per grid
* 002_lane_counts.rst: whole-design counts at one and four lanes per grid
* 003_first_layout.rst: the first floorplan, placement, clock tree and global route
* 004_mutants.rst: coverage, mutation figures and the three surviving mutants
* 005_routed_equivalence.rst: the first routed design and the scan chain end that broke equivalence
* 006_signoff.rst: the whole sign-off of the routed design and the own checks
* 007_whole_signoff.rst: the first whole sign-off run to its end, and runs/signoff.csv
* 008_fixes_signoff.rst: reset, clock gating, grid and GDS fixes, and the port skew they left
* 009_signoff.rst: chain ends near the register mean, and the whole sign-off that passed
* 010_cell_count.rst: synthesis settings tried against the cell ceiling
* 011_link_tests.rst: tests that catch the two surviving link mutants, and the clock ratio range
* 012_lane_order.rst: the order of the gather sums at each lane count, and the bench at 1, 2 and 4 lanes
* 013_routing.rst: the band that overflowed in global routing, and the rows that put the grid past the die
* 014_clock_structure.rst: unit gates placed by the flow, and the macros' lead below every gate
* 015_signoff.rst: make signoff from a clean checkout, and the slew miss it found
* 016_signoff.rst: limit repair on the routed wires, the overflow attempts, and SIGNOFF PASS from a clean checkout
* 017_signoff.rst: where the overflow lay, the changes that removed it, the deeper clock tree, and SIGNOFF PASS from a clean checkout
* 018_signoff.rst: macro trees built by the flow, the clock tree in three layouts of the same RTL, and SIGNOFF PASS from a clean checkout
* 019_signoff.rst: macro leads set again on the routed wires, and SIGNOFF PASS from a clean checkout
* 020_eco1_cases.rst: the ECO 1 cases, which fail on release 1.3 and pass on the ECO, and the faults the ECO's bench found
* 021_eco1_signoff.rst: the ECO script on release 1.3's database, its frozen check and goals, and the sign-off of both releases from a clean checkout
* 022_products.rst: cells by unit and kind, the product trial, the three attempts at the cell target and the product comparison
* 023_release20.rst: release 2.0 from a clean checkout, the spare cells, the pins kept from release 1.3, and the open goals
* 024_gated_macros.rst: the macro clock gates that met the power goal, the view check's miss, the E6 bench, and release 2.0 from a clean checkout again
* 025_release20.rst: the timing models timed as sign-off times them, release 2.0 from a clean checkout with its release run, and the proof of the routed netlist
* 026_credit_release20.rst: the transmit credit counted at the end of the core reset, the new bench run, and release 2.0 laid out again and signed off from a clean checkout with its release run
