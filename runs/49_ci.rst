==============================================================
Run 49: CI on release 1.6's first part
==============================================================

``.ci/run`` ran on a clean clone of commit 6604750, the commit of run 48,
with an empty HOME, the PATH ``/usr/local/bin:/usr/bin:/bin`` and the
default six cores. It passed in 22 minutes 7 seconds. Run 48's sign-off
shared the machine with it for its first 16 minutes, so the time is an
upper figure. An earlier CI run on commit b948680, beside the testbench's
mutant runs, passed in 23 minutes 1 second.

The early runs of both levels passed in all three modes, the clock gate
scan check passed on all five netlists, the project's 104 tests passed,
and the function checks gave top 30 of 30 and 20 of 20 mutants and
partition 29 of 30 and 19 of 20. The final DEF of each level was byte for
byte run 48's (partition 061d773d…, top 810182ca…).

.. code-block:: text

   SIGNOFF PARTIAL pcs_partition (not signed off): 5 passed   (early, placed DEF)
   SIGNOFF PARTIAL pcs_top (not signed off): 5 passed         (early, placed DEF)
   104 passed in 28.88s
   SIGNOFF PARTIAL pcs_top (not signed off): 5 passed         (lock, design, bench, mutants, coverage)
   SIGNOFF PARTIAL pcs_partition (not signed off): 5 passed   (lock, design, bench, mutants, coverage)
   real    22m7.022s

Release 1.5's CI took 16 minutes 41 seconds alone on the machine (run 45).
The two new testbench runs add about 17% of simulated cycles, which the
mutant and coverage checks repeat. CI was not repeated alone on the
machine.
