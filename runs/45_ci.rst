==============================================================
Run 45: CI on a clean checkout of release 1.5's records
==============================================================

``.ci/run`` ran once on a clean clone of commit 8c5483f, which holds
release 1.5 (caed93b) with run 44's records and the README. It ran with an
empty HOME, a PATH of ``/usr/local/bin:/usr/bin:/bin``, an empty build
folder and the default of six cores, alone on the machine. It passed in
16 minutes 41 seconds (1,001 s).

``make ci`` no longer rewires the top, checks an ECO binding or runs a
patched bench, because release 1.5 carries release 1.4's change in its
RTL. It ran the partition's floorplan check and both equivalence proofs,
the early sign-off of both levels, both layouts to GDS, the hand-off views
with every SDC read back at SS and FF, 97 project tests, the lock, design,
bench, mutant and coverage checks of both levels, and the four-state,
latency and scan shift simulations. Every step passed, and the equivalence
checker proved both the RTL against the synthesized partition and that
netlist against the placed one.

.. code-block:: text

   SIGNOFF PARTIAL pcs_partition (not signed off): 5 passed     (--early)
   SIGNOFF PARTIAL pcs_top (not signed off): 5 passed           (--early)
   read-back pcs_top.func.sdc at FF: pass, mode func written at SS, worst setup 296.1 ps, hold 4.0 ps
   97 passed in 21.06s
   PASS  mutants      2 of 2 items passed     (top, then partition)
   PASS  coverage     3 of 3 items passed     (top, then partition)
   BENCH PASS
   rc=0 seconds=1001

The final DEFs of both levels came out byte for byte as run 44's, which ran
with eight threads (partition ``c5d38fce…``, top ``82e7f37f…``).
