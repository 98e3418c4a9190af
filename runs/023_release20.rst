======================================================
Run 023: Release 2.0, Booth products and spare cells
======================================================

1 Result
========

Release 2.0 (design plan, sections 12 and 13) was built from a clean clone
of commit 0fd6a02 with an empty build folder by ``make signoff``. It rebuilt
the approved cell files, the netlist, the layout with its 58 spare groups,
the views and every own check, and the sign-off command ran whole with
``--record``. Every own check passed, and so did 27 of the command's checks.
The verdict was SIGNOFF FAIL, for two reasons:

* equiv left the next state of 51 spare flops undecided (section 3);
* three goals of the release are missed: 102,179 cells against 92,000,
  14,864 um2 against 13,800 and 135.08 mW against 134.8 (section 4).

Both are listed in tb/pending since commit 35c7f58, the equivalence row as a
fault of the command ('tool:'). ``make signoff`` from a second clean clone,
of commit 35c7f58, built the same final DEF, passed every own check again and
gave SIGNOFF OPEN (27 checks passed; open: equiv, goals) after 72 minutes.
Its release run was stopped at the end of the session, since the first
clone's had already failed on the same open items. The
command's release bars cannot pass while anything is open, so ``--release``
fails too (section 5). The layout is byte for byte that of the working build
(final DEF sha256 353bd326), and its LEF equals release 1.3's.

.. table:: Release 2.0 against release 1.3 and ECO 1

   ==============================  ==================  ==================  ==================
   Figure                          Release 1.3 (019)   ECO 1 (021)         Release 2.0
   ==============================  ==================  ==================  ==================
   Synthesized cells               107,430             106,946             102,179
   Flops (spare flops)             16,310              16,311              15,811 (116)
   Standard-cell area, final       14,858.7 um2        14,859.7 um2        14,864.0 um2
   Utilization, first floorplan    52.52%              52.52%              52.05%
   Setup at SS                     +33.1 ps            +33.1 ps            +40.4 ps
   Hold at FF                      +10.9 ps            +10.9 ps            +11.2 ps
   Port skew at SS                 16.9 ps             19.5 ps             17.0 ps
   Static IR drop, VDD and VSS     1.17%, 0.88%        1.17%, 0.88%        1.17%, 0.87%
   Power on the workload, TT       134.818 mW          134.819 mW          135.079 mW
   Idle power, share of load       10.6%               10.6%               10.0%
   SLVT share, final netlist       19.2%               19.2%               13.2%
   Macro lead at SS                46.8 to 57.2 ps     46.8 to 57.2 ps     47.0 to 60.8 ps
   Mutants, all and control        100%, 90%           100%, 90%           100%, 90%
   Wire length                     1.146 m             -                   1.201 m
   ==============================  ==================  ==================  ==================

The own checks found the chains and resets as listed below.

.. table:: Own checks of run 023

   ====================  ==========================================================
   Check                 Result
   ====================  ==========================================================
   limits                no slew, capacitance or fanout violator, both modes, none
                         at the spare cells' pins
   netlists              5 netlists, no withdrawn cell, SLVT 13.2% final
   scan                  9 of 9 chains, 15,811 flops with the 116 spare flops,
                         64 bits each with the expected polarity
   four-state reset      9 runs, 1/8 to 8, clean on the synthesized and final
                         netlists
   idle power            1.57 of 15.79 mW, 10.0% (limit 15%); spare cells 0.10 uW
                         idle and 23.95 uW under load
   bench, 2 lanes        33 of 33 runs, 12 main and 21 extra
   bench, 1 and 4 lanes  33 of 33 runs each
   views                 3 corners within 5 ps; LEF equal to release 1.3's
   ====================  ==========================================================

2 Layout
========

The outline is fixed at 301.32 by 200.88 um, and the first floorplan is
52.05% full. The plan expected about 50% at 92,000 cells, and the cell count
stayed at 102,179. Every signal pin is placed from release 1.3's LEF: with the
new netlist the pin placer had moved 799 of the 802 pins within their zones,
which would have changed the chip's wiring to the block, so the floorplan now
reads flow/pin_places.tsv and stops on a table that misses a port
(``check-pin-cases``).

The spare groups take 127.7 um2, 0.86% of the final standard-cell area. The
tree builder took 1,903 gated and 115 ungated buffers on ``clk``, against
1,270 to 1,990 gated and 94 to 110 ungated in the three layouts of release
1.3's RTL (run 018). The gated count lies within release 1.3's range, and the
ungated count is 5 above it. The spare flops hang on leaf clocks of their
units (insertion within 31.2 ps of each other at SS) and every one sits
behind a clock gate, so idle power fell from 10.6% to 10.0% of load with
fewer flops. The final layout held setup at +26.0 ps and hold at +11.7 ps by
the flow's own extraction; the sign-off command read +40.4 and +11.2 ps.

3 Equivalence of the spare flops
================================

The command's equivalence check proved every register of the design, and
left 51 of the 116 spare flops undecided, all of them the first flop of a
group (``spare_*_SDFHx1_0``)::

    ERROR equiv        5 of 6 items passed, 186 s
            error registers: 51 of 15756 registers' next states are undecided:
            spare_0_6_SDFHx1_0, spare_0_7_SDFHx1_0, ...

Each spare flop has its data input on the group's tie-low cell and its scan
enable on the ``scan_en`` tree, which the configuration holds at 0, so its
next state is 0. The second flop of each group has the same connections and
was proved. The spare flops have no register in the RTL or the synthesized
netlist to be paired with. The project's own proof of the placed netlist,
which holds the spare flops, against the RTL passed (``make equiv-placed``,
in CI), and ``make spare-summary`` showed no spare cell changed after
placement. The row in tb/pending names the item as the command's
('tool:'); the design was not changed for it.

4 Goals
=======

The goals of release 2.0 are in signoff/pme.toml. Three are missed.

.. table:: Goals of release 2.0

   ===============  ===========  ============  ===================================================
   Figure           Goal         Release 2.0   Cause
   ===============  ===========  ============  ===================================================
   synth_cells      92,000       102,179       release 1.3's products were already near the Booth
                                               form's size; three attempts in run 022
   cell_area_um2    13,800       14,864.0      synthesis saved 163 um2; scan, clock tree and repair
                                               add about 3,000 um2 as before, and the spares 128
   power_mw         134.8        135.079       release 1.3 read 134.818 mW, above the goal as
                                               written; release 2.0 is 0.26 mW above release 1.3
   ===============  ===========  ============  ===================================================

The area figure was laid out three times: with the trial's register forms and
no spare cells (14,453.7 um2), with the longer synthesis search (14,668.9
um2) and as released with the spare cells and release 1.3's pins (14,864.0
um2). No attempt was made to lower the power.

5 Release bars
==============

``signoff run signoff/pme.toml --release`` was run in the same checkout after
commit 35c7f58 was pulled, which adds only the pending rows and documents to
0fd6a02. It took 49.6 minutes and gave SIGNOFF FAIL: 28 checks passed, the
record check among them (22 of 22 figures within 2% of the run's own
record), and equiv and goals failed, because the release bars count no
pending row. ``make signoff`` of commit 0fd6a02 had taken 64.6 minutes to the
end of its recorded run, which stopped it before the release run::

    SIGNOFF FAIL pme (not signed off): 28 passed; failed: equiv, goals;
    not applicable: frozen, antenna, levels, faults

Excerpts of both runs are in runs/excerpts/023_record.txt and
023_release.txt, and the clock report at SS in 023_clock_ss.txt.

6 Not checked
=============

The DRC check ran the flow's deck on 131 of the die's 651 windows, and 68,843
markers in 13 rules that stock blocks also break were not judged. The mutation
check ran on the RTL with the extra bench. The open tools' product proofs are
undecided on five parameter sets (run 022). The spare groups were not used in
an ECO, so no metal-only change has been tried on them.
