=================================================
Run 011: Network reset tests and the clock ratio
=================================================

1 Result
========

Two control mutants of the network link survived the mutation checks of runs
008 and 009. The testbench now catches both. The mutation check
(``signoff run signoff/pme.toml --only mutants``) on the RTL of commit ef6bf16
with the testbench of this record caught 30 of 30 mutants and 18 of 20 control
mutants, in 277 s. The survivors are 94 and 100, those of run 004. The RTL was
not changed.

The range of the clock ratio over which the reset rules hold is now derived
in the interface specification (PME Force Unit: Interface Specification,
section 6.2). It runs from a ``net_clk`` period of 1.25 to 2 ``clk`` periods.
The reset runs pass at both ends and at the present ratio of 1.33.

2 Cause
=======

Mutant 12 holds ``net_reset`` low, so the request is held by the pin alone
and the link reads the acknowledge two net_clk cycles sooner. It can then
read an acknowledge left from an earlier request, but only before that
handshake has reached RUN. In that time no FIFO pointer moves, because the
input port is closed and the core has ended its phase and has no force to
write. The second clear finds every pointer at zero, which is why the run with
back-to-back resets at every delay passed on it. What does show at the ports
is the length of the handshake. When the acknowledge is in before the pin
rises, ``net_in_ready`` comes back at the eighth edge at which ``net_rst_n`` is
seen high, where the RTL gives the tenth or eleventh. No run checked a
shortest length.

Mutant 98 removes the pin term, so the request rises with ``net_reset`` two
cycles late and the core goes on taking records from the input FIFO for two
more net_clk cycles. No run timed a record against the reset edge. The records
that met a reset were particles, which the flush discards whether the core
took them or not.

3 Tests added
=============

The additions are listed below.

.. table:: Changes of run 011

   ===============================  ==========================================================
   File                             Change
   ===============================  ==========================================================
   tb/net_source.sv                 ``net_in_ready`` must be low at the first 8 edges at which
                                    ``net_rst_n`` is seen high, in every run
   tb/pme_tb.sv                     run ``reset_bounds``, plusargs ``+net_period_ns`` (default
                                    1.25) and ``+reset_skew`` (default 2 clk cycles), and the
                                    design's assertions held off until each reset has been
                                    seen low twice
   model/gen_cases.py,              the case of the new run, with origin packets that are
   tests/cases/reset_bounds         sent but not applied by the model
   design.json                      ``+test=reset_bounds``, the twelfth run
   tb/checks/reset_x_tb.sv          plusargs for both clock periods, the network phase and
                                    the fall time of each reset, with unchanged defaults
   checks.mk                        ``RESET_PLUSARGS``, passed to the four-state reset check
   doc/interface.rst                shortest handshake, records at the reset edge, section 6.2
   tools/bench_runs.py              ``--plusargs``, added to every run
   ===============================  ==========================================================

The run ``reset_bounds`` starts with the network reset falling 2 clk cycles
after the core reset, the limit of the specification. Each later reset is of
minimum length. In eight network trials an origin packet 16 cells away from
the block's origin is taken at the edge before the first edge at which
``net_rst_n`` is seen low (four trials) or at that edge (four trials), and
the network clock is moved by 0.23 ns before each. Two more trials apply both
resets, the core reset first seen low within the clk cycle before and then
after the network reset, while the origin packet waits at the head for a
clear. Every trial is followed by a step that clears and spreads, then
gathers on the charge grids without a transform and without an origin
packet, so an applied packet moves its particles off the tile. The case
generator stops if the forces of that step would not change. The run takes
8 us of simulated time and 0.1 s in the sign-off command's bench.

The timing checks of the new run were each seen to fail on a bench changed to
break them: a record sent while ``net_in_ready`` was still low, a record
presented one cycle late, and a core reset window that no clk edge meets. The
generator's check failed on a first version that applied the packet before
the core reset, where it has no effect.

4 Mutants
=========

The mutants of the network link before and after are listed below.

.. table:: Mutants of the network link

   ======  ========================================  =========  ========  ==========================
   Mutant  Change                                    Run 009    Run 011   Caught by
   ======  ========================================  =========  ========  ==========================
   12      rtl/pme.sv:55, ``net_rst_sample_n``       survived   caught    ``random_start``
           stuck at 1, ``net_reset`` never rises
   98      rtl/net_rx.sv:71, ``~net_rst_n`` stuck    survived   caught    ``reset_bounds``
           at 0 in ``link_reset``
   94      rtl/force_sum.sv:79                       survived   survived
   100     rtl/lane.sv:392                           survived   survived
   ======  ========================================  =========  ========  ==========================

The totals went from 29 of 30 to 30 of 30, and for control mutants from 17 of
20 to 18 of 20. The first failures in the check's logs were these.

::

   12: ERROR 14.050 ns source: net_in_ready is high at edge 8 after the
       network reset, before the handshake can have ended
   98: ERROR 1186.780 ns sink: force 5 is 00000000000000000000000000000000,
       expected 000000810000002e000000160000002b

Each mutant was also applied by hand to a copy of the RTL in the build
folder and run in Verilator without the design's assertions, as the mutation
check runs it. The runs that failed are listed below.

.. table:: Failing runs on copies of the RTL

   ===========  ======================================  =====================================
   Sources      Testbench of ef6bf16, 11 runs           This testbench, 12 runs
   ===========  ======================================  =====================================
   RTL          none                                    none
   mutant 12    none                                    all but ``reset_bounds``
   mutant 98    none                                    ``reset_bounds``
   ===========  ======================================  =====================================

Mutant 98 applied the packet in all four trials with the record taken before
the reset edge and in three of the four with the record taken at it. It
passes the two trials with both resets, because with the network reset at
most one clk cycle after the core reset the late request still reaches the
core before the core reset ends. Mutant 12 passes ``reset_bounds``, whose
resets are all of minimum length. There the acknowledge reaches the link
only as the pin rises, and the handshake ends at the ninth edge at the
earliest, which the check allows.

5 Bench checks
==============

The sign-off command's checks of the bench were run again with the new run.
The gate-level runs used the synthesized and final netlists of run 009. The
figures are listed below.

.. table:: Bench checks before and after

   ==========  ==================================  ==========================================
   Check       Run 009                             Run 011
   ==========  ==================================  ==========================================
   design      14 of 14                            14 of 14, 12 runs of at most 12
   bench       15 of 15 items, 11 runs             16 of 16 items, 12 runs
   coverage    100% lines, 99.69% branches         100% lines (795 of 795), 99.69%
                                                   branches (323 of 324)
   gatesim     22 of 22                            24 of 24, in 621 s
   mutants     29 of 30, control 17 of 20          30 of 30, control 18 of 20
   ==========  ==================================  ==========================================

The bench figures of the workload run are those of runs/signoff.csv
(``bench_load_start_ns`` 2599.05, ``bench_idle_end_ns`` 49478.3). All twelve
runs also pass in the simulator (``make bench``).

6 Clock ratio
=============

The specification derives three limits, listed in its section 6.2. The
acknowledge window alone allows any ratio above 0.75. The binding limits are
those of power-up, where the resets may fall 2 clk cycles apart. With the
network reset last the ratio may be at most 2, and with the core reset last
it must be at least 1.25. The FIFOs set no limit.

The reset runs were made in the simulator at three ``net_clk`` periods, with
``clk`` at 0.9375 ns. The results are listed below.

.. table:: Reset runs by clock ratio

   ============  =====  ==================================================  ========
   net_clk (ns)  Ratio  Runs                                                Result
   ============  =====  ==================================================  ========
   1.171875      1.25   ``core_reset``, ``core_reset_transfer``,            8 pass
                        ``net_reset``, ``both_resets``, ``sweep``,
                        ``random_start``, ``reset_bounds``, and
                        ``reset_bounds`` with ``+reset_skew=-2``
   1.25          1.33   the same                                            8 pass
   1.875         2.00   the same                                            8 pass
   ============  =====  ==================================================  ========

A copy of the bench that printed the edge, run in Verilator, showed
``net_in_ready`` first back at the tenth or eleventh edge at which
``net_rst_n`` was seen high, and only at the tenth at a ratio of 2. The check
fails at the eighth or earlier.

These runs do not show the two power-up limits. ``reset_bounds`` also passed
with the network reset last at 2.25 and 2.6 ns, and with the core reset last
at 0.9 and 1.0 ns. The four-state reset check was therefore run on the
synthesized and final netlists of run 009, with the later reset falling
1.875 ns after the earlier one. Each reset fell just before or after a clock
edge so as to give the worst case of its order, and the network clock took 32
phases across one period. With the defaults the check gave its usual 942
samples and ``net_in_ready`` back 11.2 ns after the reset. Both netlists gave
the same results, which are listed below.

.. table:: Four-state reset check at the limits

   ==============  ============  =====  =============  ================================
   Reset falling   net_clk (ns)  Ratio  Phases passed  Failure
   last
   ==============  ============  =====  =============  ================================
   network         1.875         2.00   32 of 32
   network         1.9           2.03   32 of 32
   network         1.95          2.08   31 of 32       ``net_out_valid`` and
                                                       ``net_in_ready`` unknown,
                                                       517 of 818 samples
   core            1.171875      1.25   32 of 32
   core            1.15          1.23   30 of 32       ``net_in_ready`` unknown,
                                                       1 of 975 samples
   core            1.12          1.19   31 of 32       ``net_in_ready`` unknown,
                                                       1 of 987 samples
   network, core   1.25          1.33   32 of 32 each
   ==============  ============  =====  =============  ================================

Both limits hold at their stated values and fail within 4% beyond them.

7 Commands
==========

The runs were made with the commands below, from the project's root.

::

   python3 model/gen_cases.py reset_bounds
   python3 tools/bench_runs.py --out build/bench_runs/default
   signoff run signoff/pme.toml --only design,bench,coverage -j 3 --out build/signoff/bench
   signoff run signoff/pme.toml --only mutants -j 3 --out build/signoff/mutants

   # reset runs at each net_clk period N of section 6
   python3 tools/bench_runs.py --runs core_reset core_reset_transfer net_reset \
     both_resets sweep random_start reset_bounds --plusargs +net_period_ns=N \
     --out build/bench_runs/ratio_N
   python3 tools/bench_runs.py --runs reset_bounds \
     --plusargs +net_period_ns=N +reset_skew=-2 --out build/bench_runs/ratio_N

   # mutant copies: one line changed in a copy of rtl/, then built in Verilator
   # with RTL the copy's files and BENCH the bench's, in the order of design.json
   sed -i 's/<= ~net_rst_sample_n;/<= ~1'"'"'b1;/' COPY/pme.sv            # mutant 12
   sed -i 's/= ~net_rst_n | net_reset;/= 1'"'"'b0 | net_reset;/' COPY/net_rx.sv   # mutant 98
   verilator --binary --no-assert --timing --timescale 1ns/1ps -Wno-fatal \
     --top-module pme_tb tb/models/*.sv RTL BENCH
   obj_dir/Vpme_tb +test=NAME +period_ns=0.9375     # and each run's plusargs

   signoff run signoff/pme.toml --only gatesim -j 3 --out build/signoff/gatesim

   # four-state reset check on both netlists, F0 and F1 the fall times of the
   # two resets and P the network clock's phase
   make check-reset-x RESET_PLUSARGS="+net_clk_ns=N +net_phase_ns=P \
     +core_fall_ns=F0 +net_fall_ns=F1"

The worst cases used fall times of 0.46 ns (core) and 2.335 ns (network) with
the network reset last, and 3.284 ns (core) and 1.409 ns (network) with the
core reset last, and P from 0 to 31/32 of the period. The netlists were
copied from the build folder of run 009.

8 Not checked
=============

* Mutants 94 and 100 were not looked at again. Run 004's argument stands.
* The power-up limits were checked with one skew of 2 clk cycles in each
  order, and the bench itself does not reach them.
* Only the correctness of the FIFOs was derived for the range. Their
  throughput at its ends was not measured.
* Every simulation is of zero delay, so no synchronizer went metastable.
