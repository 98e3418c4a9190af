=========================================================
Run 020: ECO 1 cases on release 1.3 and on the ECO
=========================================================

1 Result
========

The bench of ECO 1 (eco/tb.patch, commit 012abbb) was run on release 1.3's
RTL and on the ECO's patched RTL, in the simulator and in Verilator, and its
four-state power-up check on both RTLs and both synthesized netlists. The
three failing cases of release 1.3 each fail on release 1.3 and pass on the
ECO, and every one of the 33 bench runs passes on the ECO. The runs are
listed below. N/T is the ratio of the ``net_clk`` period to the ``clk``
period, given to the bench as ``+ratio``.

.. table:: ECO 1 cases on both releases

   ====================================  =======================================  =============  ======
   Case                                  Bench run                                Release 1.3    ECO 1
   ====================================  =======================================  =============  ======
   A, stale acknowledge                  ``second_reset +ratio=0.375``            FAIL           PASS
   A at the ratio end (E1)               ``second_reset +ratio=0.125``            FAIL           PASS
   E1 at the other end                   ``second_reset +ratio=8 +passes=4``      PASS           PASS
   B, power-up, network reset last,      ``late_request +ratio=8``, each          FAIL           PASS
   N/T = 8                               release's own power-up rule
   C, power-up, core reset last,         four-state reset check,                  FAIL on the    PASS
   N/T = 1.0                             ``+ratio=1.0 +assert_last=core``, each   synthesized
                                         release's own power-up rule              netlist
   E2, power-up at 1/8 and 8, either     8 ``power_up`` runs from random starts,  PASS           PASS
   reset asserted and released last      8 four-state runs
   Core reset in each clk cycle of a     ``second_reset +second_kind=core`` at    PASS           PASS
   network handshake                     1/8, 1.33 and 8
   Reset sweep                           ``sweep`` at 1/8, 0.75, 1.0, 1.33, 2.5   PASS           PASS
                                         and 8
   Earlier runs of the bench             the 12 runs of release 1.3's bench       PASS           PASS
   ====================================  =======================================  =============  ======

In the simulator the ECO passed all 33 runs at two lanes per grid, and at one
and four (``make eco-bench``, 99 runs in 74 s). In Verilator the 12 runs of
the main bench took 8.9 s together, and the 21 of the extra bench 42.0 s,
of which the sweep at 1/8 took 17 to 19 s.

2 Failures of release 1.3
=========================

Case A fails when a second network reset arrives in the release phase while
the acknowledge of the first is still high. The network side takes it as
answered and opens its ports before the core has seen the request fall. At
N/T = 0.375, with the second reset at edge 15 of a 23-edge handshake::

   ERROR 7662.605 ns bench: net_in_ready rose 2.285 ns after the network reset, before the core can have seen the request fall
   ERROR 7662.605 ns source: net_in_ready is high at edge 7 after the network reset, before the handshake can have ended
   ERROR: rtl/net_rx.sv:385: [ProcAssertFail] concurrent assertion failed

The assertion at line 385 is release 1.3's check that the core clears no
pointer while the network side has its ports open. At N/T = 1/8 the run fails in the
same way from edge 39 on (22,802.878 ns). Release 1.3 passed the case at
N/T of 0.75, 0.7, 0.6, 0.5, 0.49 and 0.45 and failed at 0.4, 0.375, 0.25
and 0.125. The plan's condition, 3 T < 4 N, puts the limit at 0.75. The
core drops a stale acknowledge within 2 clk cycles of the new request's
rise, so the fault needs roughly 2 T > 4 N (design review, E5).

Case B needs release 1.3's own power-up rule, both resets low within 2 clk
cycles of each other and each held for 4 cycles of its own clock. At N/T = 8
with the network reset released last, the core leaves reset before it sees
the request, applies an origin packet that waits at the head of the input
FIFO, and the next step's forces are wrong::

   ERROR 1552.800 ns sink: force 36 is 00000000000000000000000000000000, expected 00011a4d00003fde0000368300006545

Case C also needs release 1.3's rule. At N/T = 1.0 with the core reset
asserted last, release 1.3's synthesized netlist takes an unknown
acknowledge, and the four-state check finds::

   RESET ERROR 12.956 ns: net_in_ready is x

and judges 1 of 1,083 samples wrong. Release 1.3's RTL passes the same run,
because an unknown condition of an ``if`` takes the else branch in RTL
simulation, so this case was seen to fail on the netlist and not on the RTL.

Under the ECO's power-up rule, both resets low together for 4 clk cycles
plus 4 net_clk cycles, release 1.3 passes cases B and C as well: the rule
alone cures them. The ECO in turn is not built for release 1.3's rule. Its
four-state check fails under that rule at 1.0 and 1.33 with the core reset
asserted last, because its acknowledge becomes known only after ``rst_n``
has been low with a known request. Each case therefore runs with the legal
stimulus of the release under test (design review, E9).

3 Faults found in the ECO
=========================

The first version of the ECO held only the acknowledge register low while
``rst_n`` was low. The bench's second reset of the core kind then failed at
N/T of 1.33 and 8, and in Verilator at 1/8. A core reset that began in the
cleared or release phase let the network side see the acknowledge low and
open its ports while the core's request synchronizer still held the request
high, and at 1/8 the core went on clearing its pointers for a cycle with the
ports open, which the same assertion caught::

   ERROR 3971.550 ns source: net_in_ready is high at edge 7 after the network reset, before the handshake can have ended
   [3193000] %Error: net_rx.sv:403: Assertion failed

No record or force was lost. The ECO now gates the core's pointer clear with
the pin as well, so that the core side neither clears nor acknowledges while
``rst_n`` is low, and the 8-edge rule is stated for a network reset alone
(design review, E4 and E7). On the final ECO the second reset of the core
kind opened the ports early in 8 trials at N/T = 1.33 and 48 at 8, and every
step after them completed with the right forces.

4 Not covered
=============

The bench cannot see the handshake's phases, so it maps each edge of a
second reset to a phase by the handshake length measured in each pass, with
2 passes of different clock phase (4 at N/T = 8). The second reset starts
from an idle block, so a first reset that meets a long request phase in a
running gather is not stepped. Each kind and offset of the sweep runs once.
Power-up is tried with one assert gap and one release gap, and with one
seed in Verilator. The case of the review's finding E6, a network reset in
the cleared phase with a core reset and a third network reset, has no
directed run; the RTL's assertion that no acknowledge rises while the ports
are open runs in every run. The lower bound on the handshake that the bench
checks is derived from the specification's synchronizer counts, and the
8-edge rule and that bound are not checked in a handshake with a core reset.
The four-state top-level bench does not run on netlists, which is older than
ECO 1.
