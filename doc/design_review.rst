=================================
PME Force Unit: Design Review
=================================

1 Findings
==========

The plan was reviewed twice before design work by reviewers who had no part in
it and who worked concrete cases through it. The findings that held are listed
below with their fix and the test or run that covers each. Test names are runs
of the top-level testbench (``+test=NAME``); run records are in runs/.

.. table:: Review findings

   ====  ========  ===========================================================  ===============================================================  ==========================================
   No.   Severity  Failing case                                                 Fix                                                              Covered by
   ====  ========  ===========================================================  ===============================================================  ==========================================
   R1    serious   A mode packet behind the last particle was applied while     A packet waits until the current phase has finished, and          ``ordering``
                   that particle's writes were in flight, the gather packet     particles are admitted only in a spread or gather phase after
                   during the transform, and particles during the clear         its clear (interface section 4.2)
   R2    serious   A network reset alone cleared a Gray pointer that the        Both FIFOs belong to the network reset and are emptied through   ``net_reset``, ``sweep``, ``reset_bounds``
                   core side was sampling, and a core reset alone let           a four-phase handshake; a core reset keeps their contents        ``core_reset`` (run 011)
                   records in and then flushed them                             (plan section 6)
   R3    serious   A core reset alone during the k-space pass left the credit   The engine's end of the link is reset by the same ``rst_n``;     ``core_reset``
                   counts of the two ends apart                                 the block ignores the link while in reset (interface 5.1)
   R4    serious   A register behind a clock gate kept a random credit count    A reset is forced into the enable of every gate whose registers   four-state reset simulation,
                   through reset because its gate never opened                  it clears (plan section 6)                                         gate-level runs from random starts
   R5    serious   The cell and flop budgets did not hold the multipliers       Every multiplier is listed with its width; the first synthesis   first synthesis (runs/)
                                                                                sets ``LANES_PER_GRID``
   R6    serious   Potential beats without whole words halved the receive       A real-space beat carries whole words (interface section 5.2)     ``workload`` (receive at one beat
                   rate                                                                                                                           per cycle)
   R7    minor     Shift-mode setup uncertainty was given as 3% of the          Uncertainty is set per mode                                       sign-off ``sdc`` check in shift mode
                   functional period
   R8    minor     Spline and force rates held four lanes at 32 cycles          One particle per 64/LANES_PER_GRID cycles                        ``make bench-lanes``, every run at 1, 2
                                                                                                                                                 and 4 lanes (run 012)
   R9    minor     Four lanes made the forwarding mux three-input               The matching saved word is selected a cycle ahead                ``forwarding`` at four lanes (run 012)
   R10   minor     SLVT clock gates have no ff or latch group and were kept     Sequential cells are matched on all four Liberty groups          withdrawn-cell check on a bad netlist
   R11   minor     The die estimate left too little room for the cells          The die is sized from the first synthesis                         first floorplan (runs/)
   R12   minor     Macro access time was stated without its derate              218 ps from Liberty, 240 ps with the 10% derate                   plan section 10
   R13   minor     Macro hold at FF has about 10 ps of margin                   Hold into the macros is reported at FF after the clock tree      clock report at SS, TT and FF, ``make
                                                                                                                                                 clock-report`` (run 019)
   C1    serious   Gathering grid B with its own offset weights after the       Gather uses grid A's footprint, weights and derivatives on both   model test against a direct Ewald sum
                   phase factor evaluates the field half a cell off             grids (plan section 3.2)
   C2    serious   After a core reset alone during spread the input FIFO        After a core reset particles are discarded and transform and     ``core_reset``
                   holds particles that no phase admits, so it blocks           gather packets ignored until a clear-and-spread packet
   C3    serious   Forcing every gate open in core reset overwrites the kept    Only gates of registers that the reset clears are forced open;   ``core_reset`` with records in both FIFOs
                   FIFO contents and advances their pointers                    FIFO storage and pointers are never gated by ``core_reset``
   C4    serious   Gather had no end condition, so the next clear could erase   A gather ends when the buffers and lanes are empty and the last   ``ordering`` (second step right behind
                   potentials still in use                                      force is in the force FIFO                                         a gather)
   C5    serious   Forwarding on address alone added a masked contribution      The address match is qualified with the earlier access's write   ``tile_edge``
                   to the grid                                                  enable
   C6    serious   After a network reset alone, old forces came out and could   On the flush request the core ends a spread or gather phase      ``net_reset``
                   not be told from new ones                                    and writes no unfinished force
   ====  ========  ===========================================================  ===============================================================  ==========================================

2 ECO 1
=======

The plan of ECO 1 was reviewed before its RTL was written (E1, E2). Its
rules in the specification (PME Force Unit: Interface Specification, section
6.3) were then reviewed, while the RTL was written, by a reviewer who had only
the requirements, the plan and the specification, and who worked the cases
cycle by cycle and in a small two-clock model of the handshake (E6 to E9).
The ECO's bench found E4 and E5, and the derivation of the power-up rule E3.
The findings are listed below with the run that covers each. Runs are
``+test=NAME`` runs of the ECO's bench, with the clock ratio N/T as
``+ratio``.

.. table:: Findings on ECO 1

   ====  ========  ===========================================================  ===============================================================  ==========================================
   No.   Severity  Failing case                                                 Fix                                                              Covered by
   ====  ========  ===========================================================  ===============================================================  ==========================================
   E1    serious   A second network reset inside a handshake deadlocked the     A reset before the release phase does not restart the            ``second_reset`` at 1/8 and 8, network
                   first plan: in the last cycle of the cleared phase it kept   handshake; in the release phase the request stays low until the  reset at every edge of the handshake
                   the request high, and at N/T = 1/8 a one-cycle low request   acknowledge is seen low, and ``link_rearm`` raises it then       (run 020)
                   was missed by the core's synchronizer
   E2    serious   Resets that merely overlap at power-up are not enough at     Both resets low together at power-up, and the acknowledge held   ``power_up`` at 1/8 and 8, either reset
                   the ratio ends: at 8 the core leaves reset before it sees    low while the ``rst_n`` pin is low, so that it is known from     asserted and released last, random
                   the request, at 1/8 the network side reads an unknown        the pin's first edge                                             starts; four-state reset check at both
                   acknowledge                                                                                                                   ends on RTL and netlists (run 020)
   E3    serious   With the release-phase rule the link state is known at       The overlap is 4 clk cycles plus 4 net_clk cycles (section 6.3)  four-state reset check with the overlap
                   power-up only once the acknowledge is known, so an overlap                                                                    at exactly that length, both ratio ends
                   of 4 cycles of the slower clock alone lets the request                                                                        (run 020)
                   reach the core 2 clk cycles after its reset ends at N/T = 1
   E4    serious   A core reset that began in the cleared or release phase      The core side neither clears its pointers nor acknowledges       ``second_reset`` with a core reset in
                   held the acknowledge low, the ports opened, and at N/T =     while ``rst_n`` is low, and the core reset lasts 4 clk plus 4    each clk cycle of a network handshake,
                   1/8 the core still cleared its pointers for a cycle while    net_clk cycles; the 8-edge rule holds for a network reset alone  at 1/8, 1.33 and 8 (run 020)
                   they were open
   E5    minor     The plan's condition for the stale acknowledge of release    The bench runs it at 0.375 and 1/8, where release 1.3 fails      ``second_reset`` at 0.375 (run 020)
                   1.3, 3 T < 4 N, is not where it fails: the fault showed at
                   N/T of 0.4 and below, not at 0.45 to 0.75
   E6    serious   A network reset in the cleared phase, overlapping a core     The link returns to the request phase and waits for the          ``make check-e6``, the directed bench of
                   reset that held the acknowledge low, let the network side    acknowledge to be seen high again after its reset register       ``net_rx`` at 1/8, 1 and 8, which fails
                   open on that low acknowledge, and at N/T = 1/8 a following   falls. The RTL did so already; section 6.3 now states it         on two broken copies (run 024); the
                   network reset then took a stale acknowledge and corrupted                                                                     assertion that no acknowledge rises while
                   the input FIFO (reviewer's reading of the first text)                                                                         the ports are open, in every bench run
   E7    minor     A core reset ends a release phase early, so net_in_ready     The 8-edge rule is stated for a network reset alone, and both    ``second_reset`` with a core reset at
                   can rise at the 7th edge after ``net_rst_n`` rises; a core   effects of a core reset on a running handshake are in section    1.33 and 8 (run 020)
                   reset in the request phase holds the handshake               6.3
   E8    minor     A record taken at the edge before the reset can still be     Section 6.3 states that such a record may be applied or          not testable in RTL simulation, as the
                   applied, since its pointer and the request cross in          discarded                                                        pointer and request resolve apart only
                   separate synchronizers (release 1.3 too)                                                                                      in metastable silicon
   E9    minor     The plan's text disagrees with section 6.3: the power-up     Section 6.3 rules. Each directed case runs with the legal        run 020, section 2
                   overlap is the sum of the two counts; the link state is      stimulus of the release under test, and case A at 0.375 and
                   known only once the acknowledge is; a core reset does end    1/8
                   or hold a flush; the two power-up cases cannot fail on
                   release 1.3 and pass on the ECO with one stimulus
   ====  ========  ===========================================================  ===============================================================  ==========================================

3 Release 2.0
=============

The plan of release 2.0 (area recovery of the products, spare cells) was
reviewed before its RTL was written, and its findings are A1 to A7 (Design
review of the architecture plan, Release 2.0). The plan's new sections
(design plan, sections 5.2, 7.1, 12 and 13) were then reviewed by a reviewer
who had only the requirements, the plan and the specification, and who
worked the Booth recoding, the constants and the bit counts with numbers
(N1 to N10). The findings are listed below with the run or check that covers
each.

.. table:: Findings on release 2.0

   ====  ========  ===========================================================  ===============================================================  ==========================================
   No.   Severity  Failing case                                                 Fix                                                              Covered by
   ====  ========  ===========================================================  ===============================================================  ==========================================
   A1    serious   ECO 1's 21 runs in the main bench give 33 runs and 50.9 s,   The 21 runs stay an extra bench of signoff/pme.toml, and         CI's sign-off design, bench and coverage
                   against the command's twelve within 40 s, and the mutation   ``make bench`` runs all 33. CI leaves the mutation check to the  step; ``make bench`` and ``make
                   check took 62 minutes with them                              whole sign-off                                                   bench-lanes`` at 1, 2 and 4 lanes (run 023)
   A2    serious   The fixed outline at about 50% fails the floorplan check's   The floorplan sets the outline as fixed figures, and the check   floorplan check, and its bad case of a die
                   52% rule                                                     compares the die with them                                       of other figures (run 023)
   A3    serious   The area target did not follow from the cell target          13,800 um2 with 92,000 cells, spares included                    sign-off goals ``synth_cells`` and
                                                                                                                                                 ``cell_area_um2`` (run 023)
   A4    serious   A spare flop with a tied clock is an unclocked register in   Each spare flop takes a gated clock of its own unit              CI's setup check on the placed design;
                   the placed design's setup check                                                                                               idle power (run 023)
   A5    serious   A carry-save stage register costs the lane products flops    The trial covers a lane product, a two-term sum and a 32x32      ``make trial`` (run 022)
                                                                                product in both register forms, and the flop change counts in
                                                                                the targets
   A6    minor     Random operands reach few Booth digits of the top positions  Every multiplicand corner is crossed with every digit value at   ``make products``, and its product with
                                                                                every digit position                                             one wrong bit (run 022)
   A7    minor     The baseline was release 1.3's                               106,946 cells and 14,859.7 um2 of ECO 1 (run 021)                design plan, section 5.2
   N1    serious   By the trial's figures the new form saves about 1,000 cells  The targets stay as given. The block's figures and the three     sign-off goals, listed in tb/pending with
                   of the block's products, far from the 15,000 that 92,000     attempts are recorded, and the miss stays listed                 the best figure (runs 022, 023)
                   cells needs
   N2    serious   At 56% after placement the block holds about 14,200 um2 of   The plan states that the limit is the final layout's figure as   sign-off goal ``cell_area_um2`` (run 023)
                   cells, so 13,800 um2 with spares is missed                   the sign-off command counts it
   N3    serious   Every stage-1 arrival of the trial is over 937.5 ps, so the  The trial states that each build meets the clock by synthesis's  the block's placed and routed timing
                   forms were not compared at met timing                        own estimate, with buffered wide nets, and that its netlist      (run 023)
                                                                                arrivals overstate; the block is judged on its layout
   N4    minor     The two-term sum's tallest column is 20, above the first     The plan names the rule: the first stage cuts to the largest     ``make products`` on the two-term sums
                   height the plan listed (13)                                  Dadda height below the tallest column                            (run 022)
   N5    minor     At four lanes a lane needs two row products and two row      The table is labelled as at two lanes per grid                   ``make bench-lanes`` at four lanes
                   factors, not one
   N6    minor     With every input of a spare flop tied low, its scan enable   A spare flop's D is tied low, its scan enable is ``scan_en``,    scan shift check through every chain
                   is low and it breaks its chain                               its scan input and output are in the chain and its clock takes   (run 023)
                                                                                a gate; only the gates' outputs are open
   N7    minor     A spare flop near the network pins could take a ``clk``      Each flop takes a gate of its group's unit and joins a chain of  crossings check; scan shift check (run
                   gate and land on the ``net_clk`` chain                       its own clock; a flop on a ``net_clk`` gate goes to chain 8      023)
   N8    minor     One tie cell drives every input of a group, 45 loads         Kept at one tie cell a group: neither the library nor the        sign-off electrical check (run 023)
                                                                                specification limits fanout, and a change that needs a high
                                                                                input takes a spare inverter
   N9    minor     The plan gave no count or threshold voltage of the spare     The plan gives both                                              design plan, section 13
                   cells
   N10   minor     Section 5.2 still gave 2,500 and 4,000 cells, and other      Corrected in the plan                                            design plan, sections 5.1, 5.2, 12
                   figures disagreed
   ====  ========  ===========================================================  ===============================================================  ==========================================

4 Findings from the reference model
===================================

The physics test of the reference model (``python3 model/test_model.py``)
compares forces with a direct Ewald sum. Two results bear on the plan and are
listed below. Neither changes the design, because the half-cell phase factor in
the k-space unit is fixed by the requirements.

.. table:: Model findings

   ====  ========  ===========================================================  ===============================================================
   No.   Severity  Observation                                                  Disposition
   ====  ========  ===========================================================  ===============================================================
   M1    minor     With the phase factor and grid A's weights on both grids,    Kept. The full interlacing gain needs grid B gathered with its
                   interlacing cancels only the spreading alias: relative RMS   own weights and derivatives and no phase factor, which is an
                   force error 1.91e-3 against 2.01e-3 for grid A alone, and    architecture change and needs its own review.
                   4.8e-4 with grid B gathered on its own points and no phase
                   factor (floating point, one 8-particle system)
   M2    minor     Rounding toward minus infinity in the three spread shifts    Kept as specified. Rounding to nearest would bring the force
                   biases the charge: force error 1.18e-3 against floating-     difference to 6.1e-4.
                   point PME, energy up to 0.52 kJ/mol
   ====  ========  ===========================================================  ===============================================================
