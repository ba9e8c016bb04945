==============================================================
Run 37: CI on a clean checkout
==============================================================

``.ci/run`` ran once on a clean clone of commit ce3da2a, which holds the
testbench for gated register-file clocks (run 35), the layout tool's
commands moved into ``tools/`` (run 36) and the records of the 1.4 review.
It ran with an empty HOME, a PATH of ``/usr/local/bin:/usr/bin:/bin``, an
empty build folder and the default of six cores, alone on the machine. It
passed in 16 minutes 33 seconds.

.. code-block:: text

   real	16m33.493s
   user	63m45.104s
   sys	2m10.770s
   EXIT 0

1. What ran
===========

The table gives the steps of ``make ci`` in their order, with what each
printed at its end.

.. table:: Steps of make ci in run 37
   :widths: auto

   ================================== =====================================================================
   Step                               Result
   ================================== =====================================================================
   floorplan checks, both levels      passed
   equivalence, placed partition      proved
   early sign-off, both levels        5 of 5 checks passed at each level
   routed partition and top, ECO      both routed without violations, ECO slack of the changed nets
                                      +300.9 ps setup at SS and +49.9 ps hold at FF
   hand-off views                     written and read back
   faulty ECO binding                 refused
   project tests                      95 passed in 20 s
   function, ``pcs_top``              lock, design, bench, coverage, mutants passed (mutants 405 s)
   function, ``pcs_partition``        lock, design, bench, coverage, mutants passed (mutants 247 s)
   patched bench, ECO configuration   lock, design, bench passed
   four-state, latency, scan shift    BENCH PASS each; latencies 4 and 5 cycles; 6,962 flops on 8 chains
   ================================== =====================================================================

2. Layout against release 1.4
=============================

CI builds every layout from the RTL up. The final DEF of each level came out
byte for byte equal to run 34's, with the scripts of this commit.

.. code-block:: text

   5ff705edc5e65f8f2f8d82425ef4e3da8dc285b4877f4311cf471f54eefd223c  pcs_partition/final/pcs_partition.def
   e767ea4078049c420292798d927f9a3479f8be381f0b0f2e9a42b8d81b79f2bf  pcs_top/final/pcs_top.def
   b133b5355b7ce2d46326761bfd9c2625e53b2002d087616cbe5a49b978da8033  pcs_top_eco/final/pcs_top.def

3. Function checks with the lock
================================

Run 35 gave its function figures from a work tree that had no locked files
beside it, so its lock checks read N/A. In run 37 the lock was beside the
clone, and both function runs of CI passed their lock check. The rewired
top's configuration then ran once with ``--only
lock,design,bench,mutants,coverage -j 8`` in the same clone, at commit
3600bc0, whose changes from ce3da2a are documents alone. The table gives the
three configurations, with the same figures as runs 34 and 35.

.. table:: Function checks in run 37
   :widths: auto

   ================= ========== ============ ============ ========== ==========
   Configuration     Lock       Mutants      Control      Lines      Branches
   ================= ========== ============ ============ ========== ==========
   pcs_top           passed     30 of 30     20 of 20     99.122 %   98.023 %
   pcs_partition     passed     29 of 30     19 of 20     99.517 %   98.556 %
   pcs_top_metal_eco passed     30 of 30     20 of 20     99.122 %   98.023 %
   ================= ========== ============ ============ ========== ==========

Run 35 ran sign-off's gate-level check of the partition alone with the
stamped testbench. In the same clone, ``--only gatesim -j 7`` then ran on
the base top and on the rewired top, each into its own folder, on the
netlists that CI had built. Both passed all 14 items (87 s and 91 s), so
the stamped testbench holds on the synthesized and routed netlists of all
three configurations.

4. Not run
==========

CI runs no whole sign-off, no gate-level simulation, no DRC or LVS and not
``make bench-gated``. After CI, ``make bench-gated`` passed in the same
clone. No whole sign-off was run, and the GDS files were not compared.
