==============================================================
Run 55: CI on the final RTL of the lane and MAC port mends
==============================================================

``.ci/run`` ran on a clean clone of commit 5170c8d, the RTL and bench of run
54, with an empty HOME, the PATH ``/usr/local/bin:/usr/bin:/bin`` and the
default six cores. It passed in 39 minutes 12 seconds, beside run 54's
partition build and sign-off for all of its time, so the figure is a
loaded machine's. The floorplan, equivalence and early checks of both
levels, the layout, the hand-off views, the clock gate scan check, the
project's 131 tests, the function checks of both levels with mutants and
coverage, and the four-state, latency and scan shift simulations passed.

.. code-block:: text

   OPEN: partition_starting_utilization: utilization 56.5% in the frozen core is over 56%
   PASS  bench        14 of 14 items passed, 263 s     (top)
   PASS  mutants      2 of 2 items passed              (both levels)
   131 passed in 50.32s
   real    39m12.377s

The commits after 5170c8d change the pending list, the documents and the run
records, none of which CI builds from, except that the floorplan script
reads the pending list's utilization row, which is unchanged. The
testbench's ten runs took 79 s (top) and 77 s (partition) in the sign-off
command's simulator on the loaded machine, against the 40 s above which it
notes that gate-level runs and mutants slow down. CI was not repeated alone
on the machine, and its time on a quiet machine is not known. Run 49 took 22
minutes with nine runs.