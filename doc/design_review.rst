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

2 Findings from the reference model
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
