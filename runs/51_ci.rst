==============================================================
Run 51: CI on the mends of the lane and MAC ports, failed
==============================================================

``.ci/run`` ran on a clean clone of commit 5183913, the commit of run 50,
with an empty HOME, the PATH ``/usr/local/bin:/usr/bin:/bin`` and the
default six cores, beside run 50. It failed after 22 minutes (1,318 s).
The floorplan, equivalence and early checks of both levels, the layout and
the hand-off views passed. The top's function check failed on the bench
run ``linkfaults``, for the cause that run 50 gives, and with it the
mutant and coverage checks, which run the same bench:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 287 s
   SIGNOFF FAIL pcs_top (not signed off): 2 passed; failed: bench, coverage, mutants

The partition's function check, the tests and the simulations did not
run. Run 53 repeats CI on the fixed bench.
