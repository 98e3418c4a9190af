=======================================================================
Run 026: Transmit credit at the end of the core reset, and release 2.0
=======================================================================

1 Result
========

A transmit credit that the FFT engine hands out at the first clk edge at
which ``rst_n`` is seen high is now counted (commit 7b04cf8), and release 2.0
was laid out again from the mended RTL with the flow unchanged. From a clean
clone of commit f3063fa with an empty build folder, ``make signoff`` ran the
recorded sign-off (``--record``), which gave SIGNOFF OPEN: 27 checks passed,
and equiv and goals are open on the rows of tb/pending. Every own check
passed, the view check among them, so ``make signoff`` went on to its
release run, which gave SIGNOFF FAIL: 28 checks passed, and equiv and goals
failed (section 4). ``make signoff`` therefore exited with code 2 after 144
minutes: 16 for the netlist, layout and views, 66 for the recorded run with
the own checks beside it, and 62 for the release run. The first recorded run
of the working build and then CI shared the machine with it. Release 2.0 is
not signed off.

.. table:: Release 2.0 before and after the mend

   ==============================  ==================  ==================
   Figure                          Run 025             Run 026
   ==============================  ==================  ==================
   Commit                          b059aea             f3063fa
   Final DEF, sha256               76a73129            1adda7ca
   Recorded run                    OPEN, 27 passed     OPEN, 27 passed
   Release run                     FAIL, 28 passed     FAIL, 28 passed
   Synthesized cells               103,922             102,190
   Standard-cell area, final       14,952.7 um2        14,503.6 um2
   Setup at SS, hold at FF         +34.8, +11.0 ps     +35.8, +10.1 ps
   Power on the workload, TT       93.08 mW            93.01 mW
   Static IR drop, VDD and VSS     0.69%, 0.57%        0.70%, 0.52%
   Port skew at SS                 21.9 ps             14.4 ps
   clk buffers, gated, ungated     2,050, 110          1,161, 90
   Spare flops undecided (equiv)   52                  37
   View check, worst port          1.58 ps             1.34 ps
   ==============================  ==================  ==================

Excerpts: runs/excerpts/026_record.txt (recorded run),
runs/excerpts/026_release.txt (release run), runs/excerpts/026_own_checks.txt
(own checks and view check) and runs/excerpts/026_clock_ss.txt (the flow's
clock report at SS).

2 Cause and fix
===============

``rst_n`` reaches the core through two registers, ``rst_sample_n`` and
``core_reset``, so ``core_reset`` is still high at the second edge at which
``rst_n`` is seen high. The transmit credit pin register took
``fft_tx_credit`` at the first such edge, and at the second the core reset
cleared the credit count, so the credit was lost. An engine with one buffer
place, whose credit output follows its own reset, then never saw the first
transform start. The port registers ``fft_tx_valid`` and ``fft_rx_credit``
take the ``rst_n`` pin directly, so the credit count came out of reset one
cycle after the port it serves.

The pin register now takes ``fft_tx_credit`` only while ``rst_n`` is high,
and the core reset loads the count and the credit flag from the pin register
instead of clearing them. A credit sampled while ``rst_n`` is low is never
counted, and one sampled at the first edge with ``rst_n`` high is.

The other inputs were checked for the same pattern by reading the RTL. No
beat on ``fft_rx_valid`` is credited before the first receive credit leaves,
which is after the core reset has fallen. On the network side
``net_in_ready`` and ``net_out_valid`` stay low until the reset handshake
ends, long after ``net_reset`` falls, so no record is taken in either
direction while the network reset register is high. No bench run covers
these other inputs at the end of a reset.

The bench's engine model gained the setting ``+credit_in_reset=1``, with
which it holds its credit high through ``rst_n``. The run ``+test=forwarding
+credit_in_reset=1`` joins the extra bench of the sign-off configuration,
because the main bench is full. Its results are listed below.

.. table:: The new bench run

   ====================  ======================================  ==========
   RTL                   Result                                  Lanes
   ====================  ======================================  ==========
   before, b059aea       watchdog after 40,000 clk cycles, the   2
                         engine's one credit held by the block
   after, 7b04cf8        pass                                    1, 2 and 4
   ====================  ======================================  ==========

``make bench`` passed 34 of 34 runs, and ``make bench-lanes`` 34 of 34 at one
and at four lanes per grid.

3 Views
=======

The first recorded run, on the working build of commit 7b04cf8 (the same
layout, final DEF sha256 1adda7ca), failed the rebuilt check, because the
committed Liberty models were still those of run 025, and the view check
failed on them with over 9,000 differences above 5 ps. ``make
update-views`` took the models built from the new layout (commit f3063fa,
the LEF unchanged), and the view check
then passed at all three corners, the worst port 1.34 ps apart (SS,
clock-to-output late). ``make check-views-cases`` still refused both of its
bad views, the shifted arc at -11.5 ps. Every other check of that recorded
run gave the result of the clean run.

The new clock tree moved the port registers. The sign-off command's clock
check puts the mean clock arrival at the ``clk`` port registers at 499.2 ps
at SS, 357.4 ps at TT and 276.8 ps at FF, with a skew of 14.4, 11.0 and
10.0 ps. The Integration Notes, section 2, and the Hand-off Views, section
5, now give these figures and the reference registers of run 026.

4 Release run
=============

The release run took the same inputs as the recorded run. Its checks gave
the same results, and its record check passed 22 of 22 items. It failed
two checks::

    ERROR equiv        5 of 6 items passed, 381 s
            error registers: 37 of 15759 registers' next states are undecided: spare_0_6_SDFHx1_0, ...
    FAIL  goals        6 of 8 items passed, 0 s
            fail synth_cells: 1.0219e+05 (at most 92000) [open: ...
            fail cell_area_um2: 14504 (at most 13800) [open: ...
    SIGNOFF FAIL pme (not signed off): 28 passed; failed: equiv, goals; not applicable: frozen, antenna, levels, faults

Both are the rows of tb/pending. The equivalence row is a fault of the
command ('tool:'), and the two goals were missed after three attempts each
(runs 022 and 023). The goals' pending text that the run printed is that of
commit f3063fa, which still gave run 024's figures; tb/pending now gives
run 026's.

5 Equivalence
=============

The sign-off command's equivalence check was tried again on this layout. It
left 37 of the 116 spare flops undecided, against 52 in runs 024 and 025,
and proved every other register, so the 'tool:' row stays open. The own
proofs of the placed and the routed netlist against the RTL passed
(``make equiv-placed`` in 32 s on the working build and again in CI, ``make
equiv-routed`` in the own checks).

It was tried once more on 2026-12-25, on the same layout (final DEF sha256
1adda7ca) with the same version of the command (``signoff run --only
equiv``): 37 of the 116 spare flops were again undecided and every other
register proved, so the row stays open.

6 CI
====

CI (``.ci/run`` with an empty HOME) passed 10 of 10 steps on a clean clone
of commit c6d8355 in 22 minutes, beside the release run, and again on a
clean clone of commit aa6e2c2 in 16 minutes.

On 2026-12-25 CI passed 10 of 10 steps again on a clean clone of commit
0f78211, whose change from aa6e2c2 is to the documents alone, in 17 minutes.

7 Not checked
=============

The DRC deck ran on the 131 windows that the sign-off command drew, of 651.
Global routing ended with one gcell edge on M4 one track over its adjusted
capacity, with free tracks left, and detailed routing ended with no
violation. The mutation check caught every mutant and 18 of 20 control
mutants. The two survivors, 94 and 100, are those of runs 004 to 025. Run
004's formal comparison showed that they cannot be told apart at the ports
on the RTL of that time, and it was not repeated on this RTL.
