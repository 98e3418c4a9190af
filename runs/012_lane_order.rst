====================================
Run 012: Gather order by lane count
====================================

1 Cause
=======

At four lanes per grid every bench run failed on forces a few LSB off the
reference model (run 002). Each lane forms the row sums S0 and S1 over its
own points of a row, multiplies them by the row factors and shifts each
product right by 16 before it reaches the accumulators. The force unit then
adds the lanes. At one and two lanes a lane holds whole rows of four points.
At four lanes it holds only the two points whose local x[1] equals L[0], so
every row gives two shifted products per accumulator. The model summed
whole rows, which shifts once per row. A shift rounds toward minus infinity,
so the RTL's accumulators come out up to one LSB per in-tile row below the
model's. The design plan's gather formula read per lane but did not say what
a lane's row is, and its note on the summation order covered only the
wrapped sums. The first errors of the workload run at four lanes were:

.. code-block:: text

   ERROR 18346.550 ns sink: force 1 is fff67d14000255970070864b000131a8, expected fff67d150002559600708649000131a6
   ERROR 18361.550 ns sink: force 2 is 0acef8d2fd5edf8200070567fed15a15, expected 0acef8d7fd5edf740007055dfed15a0c
   BENCH FAIL: 103 errors in run workload, first listed above

2 Fix
=====

The RTL is that of commit 9aa5bd5, unchanged, so the design at two lanes per
grid is the signed-off one. The model takes the lane count and, at four lanes, forms the sums and
row products of each half row on their own. The plan's gather section gives
the points of a lane's row sums at each lane count in a table and states the
rounding that follows. The case writer takes the lane count (default two).
When the bench script is given a lane count, the model writes the cases at
that count into the script's output folder, and the testbench reads them
from there. The committed cases are for two lanes. The new model writes them
again byte for byte, and at four lanes only the forces change, in 894 of
1,374 force records.

``make bench-lanes`` runs one and four lanes and fails when any run at either
count fails. The own checks, and so ``make signoff``, now run ``bench`` and
``bench-lanes``. The model tests gained a lane-by-lane sum in the order of
the lane schedule, which the model must match at every count with potentials
that wrap and potentials that do not. They also check that one and two lanes
agree, that four lanes lie at most one LSB per in-tile row below two (58 of
300 random particles differ, by 12 LSB at most), that the committed cases
match the model at two lanes, that other lane counts are refused, and that
the forces of a small system match the Ewald sum at each count (relative
error 2.35e-3 at all three).

3 Results
=========

The bench runs at each lane count are listed below, before and after the
fix. The before column used the committed cases at every count.

.. table:: Bench runs passed and failed by lane count

   ======  ================  ================  ==============================
   Lanes   Before            After             Workload, cycles per particle
   ======  ================  ================  ==============================
   1       11 passed, 0      11 passed, 0      64.0
   2       11 passed, 0      11 passed, 0      32.0
   4       0 passed, 11      11 passed, 0      16.0
   ======  ================  ================  ==============================

The checks were seen to fail. With the whole-row gather put back in the model,
``make bench-lanes`` passed 11 runs at one lane, failed all 11 at four and
exited non-zero, and the model tests failed the lane schedule and half-row
tests (31 passed, 2 failed). With one digit of a committed forces file
changed, the committed-case test failed on that file. The model tests pass
33 of 33 (28 before). The sign-off command's lock, design and bench groups
pass on the same sources (2 of 2, 14 of 14, 15 of 15).

4 Commands
==========

.. code-block:: text

   python3 model/test_model.py
   make bench
   make bench-lanes
   signoff run signoff/pme.toml --only lock,design,bench -j 4 --out build/signoff/lanes

The before runs were made with the bench script's lane option on the old
model and the committed cases.

5 Not checked
=============

* ``make own-checks`` and ``make signoff`` were not run whole, because no
  layout was built for this run. Only their bench part was run, and a dry run
  of ``make own-checks`` lists ``bench`` and ``bench-lanes`` among its checks.
* The sign-off command's bench, coverage and mutation groups run at two lanes
  only, on the committed cases.
* The forwarding case chains particles whose accesses meet under the two-lane
  schedule. How many forwarded accesses it makes at four lanes was not counted.
* The four-lane design was not synthesized again. Its size is that of run 002.
