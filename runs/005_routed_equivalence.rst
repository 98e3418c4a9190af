=============================================
Run 005: First routed design and equivalence
=============================================

1 Result
========

The flow was extended through detailed routing, an ECO stage, the GDS merge
and a routed picture (``make layout``, under four minutes with 8 threads
from the synthesized netlist). The first whole sign-off of the routed design
(``signoff run signoff/pme.toml -j 4``) failed its equivalence, RTL and
gate-level checks:

.. code-block:: text

   FAIL  equiv   fail outputs: 1 of 389 outputs differ from the synthesised
                 netlist: fft_tx_data[169]
                 fail registers: 12 of 16310 registers' next states differ
   FAIL  gatesim fail final/test=workload: fails from seed1, seed2, seed3,
                 ones: BENCH FAIL: 1317 errors in run workload

2 Cause
=======

Each differing register fed from one net, and the nets had been rewired at
the clock-tree stage. In the placed design the inverter ``rebuffer2567`` was
driven by ``u_net_rx/in_record[76]``. After the tree it was driven by
``u_net_rx/u_input_fifo.g_entry[3].word[8]``. After the scan chains are
reordered by clock-tree leaf, each chain's new last flop is joined to its
scan output. The script walked back from the port through single-input cells
and moved the input of the last one onto the new flop, but such a cell could
also feed functional logic. The scan shift check passed, because the chains
themselves were intact.

3 Fix
=====

The port now gets a new buffer from the new last flop, the old path is
pruned only as far as it drives nothing else, and pruning never removes a
scan flop (commit 789355b). The results before and after are listed below.

.. table:: Before and after the fix

   ========================  ================  ================
   Check                     Before            After
   ========================  ================  ================
   equiv                     FAIL, 12 regs     PASS, 6 of 6
   crossings                 FAIL (unlisted)   PASS, 7 of 7
   scan shift, 9 chains      PASS              PASS
   SS setup (router, final)  +39.7 ps (sign-   +14.6 ps
                             off, before)
   router violations         32                32
   ========================  ================  ================

The crossings passed once the synchronizers, the Gray pointers and the two
FIFO word arrays were listed in the sign-off configuration.
