==========================================================
Run 021: ECO 1 on the release 1.3 database, sign-off
==========================================================

1 Result
========

ECO 1 makes the network reset rules hold at every clock ratio N/T from 1/8
to 8 (PME Force Unit: Interface Specification, section 6.3). It was made as a
base-layer ECO on release 1.3's routed database, which has no spare cells:
``eco/layout.tcl`` adds one register and nine gates in ``net_rx`` and
reroutes the nets that they touch, and no cell of release 1.3 moves. The
patched RTL (eco/rtl.patch) was synthesized only as the reference for
equivalence.

From a clean clone of commit c03c4d1 with an empty build folder, ``make
eco-signoff`` rebuilt release 1.3's database, applied the patches, ran the
ECO script, built the ECO's views and own checks, and ran the sign-off
command with signoff/pme_eco1.toml and ``--record``. The verdict was
SIGNOFF PASS: 30 checks passed, frozen and the ECO's ten goals among them, and antenna, levels, faults and record not applicable. ``make eco-signoff`` took 79.9 minutes, of which the sign-off command's mutation check, which also runs the extra bench's 21 runs, took 62 minutes, and exited 0. In the same checkout, ``signoff run signoff/pme_eco1.toml
--release`` gave SIGNOFF PASS with 31 checks passed, the record check comparing 22 figures with those just recorded, and antenna, levels and faults not applicable. It took 62.3 minutes. In a second clean clone of the same commit,
``make signoff`` signed off release 1.3 and then ECO 1: SIGNOFF PASS for release 1.3 (29 checks passed, every own check passing) and SIGNOFF PASS for ECO 1 (30 checks passed), and it exited 0 after 153.9 minutes, with the release run above beside it. Its runs/signoff.csv equals the one committed from the first clone.

2 The ECO script
================

The script opens the final DEF of release 1.3 and finds every object it
needs by name: the link state registers, the acknowledge register and its
synchronizer, the network reset register and the nets that the two reset
sample registers read. Its log names them::

   eco1: rst_n            net10378
   eco1: net_rst_n        net13833
   eco1: core_clear       u_net_rx/_04808_
   eco1: next state 0     u_net_rx/_04747_
   eco1: next state 1     u_net_rx/_04811_
   eco1: not ack_synced   u_net_rx/_02658_
   eco1: net_clk leaf     clknet_leaf_18_net_clk
   eco1: 3 loads of the core clear moved behind the rst_n gate
   eco1: u_net_rx/link_rearm$_DFF_P_ joins chain 8 between u_net_rx/link_state\[1\]$_SDFFE_PP0P_ and net_rst_sample_n$_DFF_P_

The new register ``link_rearm`` is a scan flop on the net_clk leaf of the
link state, and it joins chain 8 behind ``link_state[1]``, the nearest
register of that chain, so no chain gains a new end. Each new cell starts at
the centre of the registers it serves. Filler and decap cells within 1.5 um
of it are taken out, every other cell is locked, and the new cells are
legalized into the freed sites (largest move 0.8 um). Repair then ran with
every other cell and net held by dont_touch and found nothing to change.
The fillers go back into the gaps, and the 21 nets of the new cells are
routed again from an incremental global route, which stops with an error on
any overflow and ended without one. The router ended with no violation, no
antenna violation and no wiring fault. The figures are listed below.

.. table:: ECO 1 against release 1.3

   ===============================  ===================  ===================
   Figure                           Release 1.3          ECO 1
   ===============================  ===================  ===================
   Cells added, sign-off            -                    10
   Cells removed, moved, resized    -                    0, 0, 0
   Nets rerouted, sign-off          -                    21
   Filler and decap cells removed   -                    9, and 5 resized
   Setup slack at SS                +33.1 ps             +33.1 ps
   Hold slack at FF                 +10.9 ps             +10.9 ps
   Port skew at SS                  16.9 ps              19.5 ps
   Flops on scan chains             16,310               16,311
   Idle power                       10.6% (1.60 mW)      10.6% (1.60 mW)
   Final DEF, sha256                568154c5             b7707f21
   ===============================  ===================  ===================

The slack at the changed registers on the flow's extraction, from the
script's report, is at least +255.9 ps for setup at SS (the acknowledge
register, whose input now comes from the ``rst_n`` pin) and +29.9 ps for hold
at FF (the scan input behind ``link_rearm``). Release 1.3's worst paths are
untouched, so the sign-off slacks are its own.

3 Sign-off
==========

The checks and their results are listed below, from the sign-off log of the
clean clone (build/signoff/pme_eco1.log).

.. table:: Sign-off of ECO 1

   ============  =============  ====================================================
   Check         Result         Note
   ============  =============  ====================================================
   frozen        5 of 5         ports, pins, pin order, outline and placement
                                unchanged; 10 cells added, 0 removed, resized or
                                moved, 21 nets rerouted
   goals         10 of 10       cells added 10 (at most 30), removed 0 (at most
                                20), nets rerouted 21 (at most 50), setup +33.1 ps
                                at SS (at least +28.1), hold +10.9 ps at FF (at
                                least +5.9), and the throughput and die goals
   equiv         6 of 6         routed netlist against the resynthesized patched
                                RTL (106,946 cells)
   rtl           7 of 7         routed netlist against the patched RTL
   bench         16 of 16       the 12 main runs of the patched bench
   coverage      3 of 3         lines 100%, branches 99.7%, with the extra bench
   mutants       2 of 2         all 100%, control 90% (18 of 20; survivors 94 and
                                100, as in run 019)
   gatesim       24 of 24       main bench on the reference and routed netlists
   crossings     7 of 7         2,074 crossings; ``link_rearm`` is in net_clk
   slack         36 of 36       setup +33.1 ps SS, hold +10.9 ps FF, shift setup
                                +5,467.5 ps
   clocks        16 of 16       port skew 19.5 ps at SS (16.9 in run 019), clock
                                slew 27.4 ps
   ir            2 of 2         1.17% VDD, 0.88% VSS
   drc           3 of 3         131 of 651 windows, 0 violations; 66,252 stock
                                markers not judged (66,251 in run 019)
   lvs, routing  pass           router clean, 0 violations
   rebuilt       4 of 4         views/pme.lef and views/eco1 Liberty rebuilt
   ============  =============  ====================================================

The port skew grew by 2.6 ps because the acknowledge register now takes
``rst_n`` at the pin and counts among the port registers, at a clock arrival
of its own. The 5% limit is 46.9 ps.

4 Own checks
============

The own checks of ``make eco-signoff`` all passed, as listed below.

.. table:: Own checks of ECO 1

   ====================  ======================================================
   Check                 Result
   ====================  ======================================================
   limits                no slew, capacitance or fanout violator, both modes
   netlists              2 netlists, no withdrawn cell, SLVT 19.2% final
   scan                  9 of 9 chains, 16,311 flops, 64 bits each; a cut
                         chain is refused
   four-state reset      9 runs, N/T = 1/8, 1.33 and 8, either reset asserted
                         and released last, no X on the reference and routed
                         netlists
   idle power            1.60 of 15.02 mW, 10.6% (limit 15%)
   bench                 33 of 33 runs at 1, 2 and 4 lanes per grid each
   views                 3 corners within 5 ps, LEF equal to release 1.3's
   clock report          macro leads 46.8 to 57.2 ps at SS, as in run 019
   ====================  ======================================================

The layout picture of the ECO is doc/figures/pme_eco1_routed.png, made by
``make eco-layout``. At this scale it cannot be told from release 1.3's,
since the new cells lie within 16 um of each other in ``net_rx``.

5 Not run or not judged
=======================

The own equivalence proof of the routed ECO netlist against the patched RTL
(``make eco-equiv``) was started and had not ended after 13 minutes, so it
was stopped and is not part of ``make eco-signoff``; the sign-off command's
equiv check (routed netlist against the resynthesized patched RTL) and rtl
check (against the patched RTL) both passed. The case of the review's finding
E6 has no directed bench run (Run 020: ECO 1 cases on release 1.3 and on the
ECO, section 4). The power-up case of finding E9 runs with each release's own rule, so no
single stimulus fails on release 1.3 and passes on the ECO (Run 020, section
2). CI ran 11 of 11 steps on a clean clone of commit c03c4d1 in 1,289 s, over
its aim of 20 minutes while two sign-offs ran beside it.
