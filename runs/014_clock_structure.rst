=====================================
Run 014: Unit gates and macro leads
=====================================

1 Result
========

The unit clock gates are now placed by the flow and the macros reach their
50 ps lead at SS below every gate. The layout of commit 840b0fa was built in
a build folder of its own (``make layout clock-report``), with the same
synthesized netlist as run 009, and compared with the layout of run 009
(commit a6b71f6) by the new clock report (``make clock-report``). The
figures are listed below. Lead is the mean clock arrival of the registers
that a macro reads from or writes to, less the macro's own arrival.

.. table:: Clock figures before and after

   ==========================================  ===============  ===============
   Figure                                      Run 009          840b0fa
   ==========================================  ===============  ===============
   clk register arrival at SS, mean (ps)       467.9            480.9
   clk register skew at SS (ps)                155.0            95.8
   Port registers off the mean at SS (ps)      16.3             12.4
   Macro lead at SS (ps)                       43.6 to 149.2    43.6 to 82.1
   Macro lead at FF (ps)                       17.3 to 82.4     16.8 to 34.2
   Worst hold into a macro at FF (ps)          16.7             25.0
   Ungated tree buffers, clk / net_clk         101 / 34         112 / 33
   Gated tree buffers, clk / net_clk           1,870 / 184      1,048 / 214
   Idle power, share of full load at TT        10.4%            11.5%
   Standard cells at full load, TT (mW)        14.68            14.40
   Setup at SS after the ECO, flow (ps)        +14.6            +14.4
   Hold at FF after the ECO, flow (ps)         +10.8            +11.1
   ==========================================  ===============  ===============

2 Cause
=======

In run 009 the tree builder placed the unit gates itself, and their places
and depths changed with each layout, so the ungated part of the tree and the
idle figure did too (9.6 to 11.0% over the layouts of runs 008 and 009).
The macros were tapped by hand on the tree net nearest to them whose arrival
came closest to 50 ps ahead of the register mean. Below a unit gate the
nets near a macro were leaf nets, late by then, and the gate itself lay up
to 100 um away, so leads ranged from 10 to 81 ps against the register mean
and from 44 to 149 ps against the registers that each macro talks to.

Three ways were tried. Taps hung on a trunk beside each gate reached the
kspace tables 44 to 59 ps late, because a feed, 100 um of wire and a tap
take about 160 ps at SS, more than the gate's own subtree. A latency of
-50 ps on each macro pin, built as skew by the tree builder, gave leads of
42 to 79 ps, but the builder made room for it by padding every register
branch: 3,103 gated tree buffers, the mean arrival up by 64 ps, and 18.13 mW
at full load (idle 12.6%). The third way is kept.

3 Fix
=====

Each unit gate is placed at the mean position of the sinks below it, fixed
there before the tree is built, and given an ICGx4 cell. A BUFx4 delay
buffer is put between each gate that clocks macros (grid A, grid B and the
k-space unit) and its registers, with the macros left ahead of it. The
tree builder then feeds these gates earlier and reaches the macros early
at little cost, and the pin latency of -50 ps sets the lead. The plan's
section 8 gives the places of the gates.

4 Not checked
=============

The figures come from the flow's own extraction (pme_final.spef), which the
clock report reads at SS and FF, one corner a session. Run 009's sign-off
figures come from the sign-off command's extraction, so the two sets are
close but not equal. This layout was not signed off. Grid A's bank 4 keeps
a lead of 82 ps at SS, 32 ps more than planned, which costs its write paths
that much setup. The second layout of this RTL, for the comparison of the
ungated buffers and the idle figure, is the final layout of run 015.
