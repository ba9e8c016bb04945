=====================================================================
Run 62: sign-off's function checks with test 10 on lane 3
=====================================================================

At commit ba31376, whose bench runs test 10's relock case on lane 3 of
partition 0 as well, the sign-off command ran on run 60's build, in a clone
of its own with a separate output folder:
``signoff run signoff/pcs_partition.toml --only
lock,bench,coverage,mutants,gatesim,faults -j 6`` and ``signoff run
signoff/pcs_top.toml --only lock,bench,coverage,mutants -j 4``, side by
side and beside the end of run 60.

.. code-block:: text

   partition
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 694 s
   PASS  coverage     3 of 3 items passed, 742 s
   PASS  gatesim      20 of 20 items passed, 1153 s
   PASS  mutants      2 of 2 items passed, 1614 s
   PASS  faults       21 of 21 items passed, 1982 s
   top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 397 s
   PASS  mutants      2 of 2 items passed, 1831 s
         survivor 27 (all): rtl/rx_lane_decoder.sv:343: u_partition_0.u_rx.g_lane[3].u_lane_decoder.port_slot[0]
         inverted in 'port_slot == port', in the logic of u_partition_0.u_rx.g_lane[3].u_lane_decoder.nothing_written

The top caught 29 of 30 mutants and 17 of 20 control mutants, as in run
60, and the mutant that test 10's lane 3 was added for still survives.
Applied by hand to every port of every lane, it fails lane 3's trials
3 to 5 on port 0. The draw names no port. Test 10 puts a terminate first
on port 0 alone, so the mutant most likely lies on another port of the
lane, and a test that puts a terminate first on each port of lane 3 is
left open (review row R-105).

The bench is the only input that changed after commit 3daf38f, so run 60's
results stand for the other checks. The top's gate-level and fault checks
were not repeated at ba31376.
