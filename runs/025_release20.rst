====================================================================
Run 025: Timing models timed as sign-off times them, and release 2.0
====================================================================

1 Result
========

Release 2.0 was built from a clean clone of commit b059aea with an empty
build folder by ``make signoff``, on a machine that had replaced run 024's.
The final DEF is run 024's byte for byte (sha256 76a73129), the LEF equals
release 1.3's, and the three Liberty views equal those committed at
b059aea. The recorded run (``--record``) gave SIGNOFF OPEN: 27 checks
passed, and equiv and goals are open on the rows of tb/pending, as in run
024. Every own check passed, the view check among them, so ``make signoff``
went on to its release run, which gave SIGNOFF FAIL: 28 checks passed, and
equiv and goals failed, because the release bars count no pending row
(section 3). ``make signoff`` therefore exited with code 2 after 99 minutes:
about 9 minutes for the layout, 6 for the views, 43 for the recorded run
with the own checks beside it, and 41 for the release run.

Every figure that the recorded run wrote to runs/signoff.csv equals run
024's, and so do the clock report at SS and the own checks' figures (run
024, section 1, and the excerpts named below). Release 2.0 is not signed
off.

.. table:: Release 2.0, runs 024 and 025

   ==============================  ==================  ==================
   Figure                          Run 024             Run 025
   ==============================  ==================  ==================
   Commit                          95e799f             b059aea
   Final DEF, sha256               76a73129            76a73129
   Recorded run                    OPEN, 27 passed     OPEN, 27 passed
   View check                      fail, 8.1 ps        pass, 1.58 ps
   Release run                     no result           FAIL, 28 passed
   Setup at SS, hold at FF         +34.8, +11.0 ps     +34.8, +11.0 ps
   Power on the workload, TT       93.081 mW           93.081 mW
   Static IR drop, VDD and VSS     0.69%, 0.57%        0.69%, 0.57%
   Port skew at SS                 21.9 ps             21.9 ps
   clk buffers, gated, ungated     2,050, 110          2,050, 110
   ==============================  ==================  ==================

Excerpts: runs/excerpts/025_record.txt (recorded run),
runs/excerpts/025_release.txt (release run) and
runs/excerpts/025_own_checks.txt (own checks and view check).

2 View check
============

In run 024 the SS model gave ``net_rst_n`` a rising hold slack 8.1 ps below
the flat timing, over the check's 5 ps; at TT and FF the same port was 3.6
and 1.4 ps apart. The model is written by the router's timer, which times
the inputs of a gate that carry one signal as switching together, while
sign-off's timer times them one by one. On the path from ``net_rst_n`` to
``u_net_rx/u_input_fifo.write_gray[2]`` the router's timer timed the arc B1
to Y of ``u_net_rx/_06611_`` (OAI32xp33_ASAP7_75t_R) at 16.8 ps, while its
own delay report gives 26.7 to 35.8 ps for the seven arcs of that edge at
the same slew (56.4 ps) and load, and sign-off's timer 25.4 ps. With the
inputs timed one by one the router's timer gives 25.4 ps too. Commit
b059aea sets this in the model step alone (PME Force Unit: Tools, section
6); the layout stages are unchanged. Each corner's model changed in 16 to
18 lines.

Writing the models in the open timer instead was tried and not kept: its
model has no supply pins, leaves the semicolon off the cell's area, and
lay 26 to 28 ps from the flat timing in three quarters of the SS port
checks.

.. table:: View check, worst port of each kind, model's slack less the flat one

   ======  =====================  =====================  =====================
   Corner  Hold, run 024          Hold, run 025          Worst of run 025
   ======  =====================  =====================  =====================
   SS      -8.08 ps, net_rst_n    -0.30 ps               -1.58 ps, clock-to-
                                                         output late
   TT      -3.57 ps, net_rst_n    -0.20 ps               -1.04 ps, clock-to-
                                                         output late
   FF      -1.38 ps, net_rst_n    -0.18 ps               -0.75 ps, clock-to-
                                                         output late
   ======  =====================  =====================  =====================

The two bad views of ``make check-views-cases`` were refused as before: the
model with a shifted arc at -11.3 ps and the LEF without ``net_in_valid``
(working build, same layout).

3 Release run
=============

The release run took the same inputs as the recorded run. Its checks gave
the same results, and its record check passed 22 of 22 items. It failed
two checks::

    ERROR equiv        5 of 6 items passed, 272 s
            error registers: 52 of 15779 registers' next states are undecided: spare_0_6_SDFHx1_0, ...
    FAIL  goals        6 of 8 items passed, 0 s
            fail synth_cells: 1.0392e+05 (at most 92000) [open: ...
            fail cell_area_um2: 14953 (at most 13800) [open: ...
    SIGNOFF FAIL pme (not signed off): 28 passed; failed: equiv, goals; not applicable: frozen, antenna, levels, faults

Both are the rows of tb/pending: the equivalence row is a fault of the
command ('tool:'), and the two goals were missed after three attempts each
(runs 022 and 023). While they are open, ``--release`` cannot pass.

4 Equivalence of the routed netlist
===================================

The own proof had covered the synthesized and placed netlists only; the
proof of ECO 1's routed netlist had been stopped after 13 minutes. After
this run, ``make equiv-routed`` (commits 594a280 and 9ad883a) proved the
routed netlist of the working build, the same final netlist as runs 024 and
025, equal to the RTL with ``scan_en`` at 0 in 24 s to a minute and a half
with 4 threads: 3,161 compare points, registers not paired one to one, and
the netlist's 152,384 filler, tap and decap cells dropped. Its 116 spare
flops are among the netlist's 16,057 stores. A copy with one NAND2xp5 of
``u_force_sum`` turned into an AND2x2 gave no answer (exit 2), which the
rule takes as a failure. The proof now runs in ``make own-checks``; the own
checks of the working build, with it, are listed in
runs/excerpts/025_own_checks_routed.txt.

5 CI
====

CI (``.ci/run`` with an empty HOME, which runs ``make ci``) passed 10 of
10 steps on a clean clone of commit 6b6b51f in 14 minutes, and again on
a clean clone of commit a5be175, which changes only the README, in 14
minutes.

6 Not checked
=============

* DRC: the flow's deck ran on 131 of the 651 windows that the command
  draws; the other 520 were not checked, and the 69,026 markers in 13 rules
  that stock blocks break too were not judged.
* Equivalence in the sign-off command: 52 spare flops undecided, and its
  RTL check rests 50 compare points at spare flops on random cycles. The own
  proof of the routed netlist (section 4) holds ``scan_en`` at 0 and does
  not check glitches or clock crossings.
* The own mutation run with the extra bench, the E6 bench on the netlists,
  and a metal-only change with the spare cells were not run.
* Goals: synth_cells and cell_area_um2 are missed, as listed in tb/pending.
