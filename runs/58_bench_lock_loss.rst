=====================================================================
Run 58: bench and gate-level checks again, with 32 bad sync headers
=====================================================================

At commit 65fb779, whose bench sends 32 bad sync headers for a loss of lock
in tests 1, 2 and 7 of ``linkfaults``, the sign-off command ran its bench
and gate-level checks of both levels on run 56's build:
``signoff run signoff/pcs_top.toml --only bench,gatesim -j 6`` and
``signoff run signoff/pcs_partition.toml --only bench,gatesim -j 3``, side
by side with CI (run 59). The top's gate-level run of ``linkfaults`` from
seed 1, which failed in run 56, passed with the rest.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 313 s    (top)
   PASS  gatesim      20 of 20 items passed, 415 s    (top)
   PASS  bench        13 of 13 items passed, 564 s    (partition)
   PASS  gatesim      20 of 20 items passed, 1418 s   (partition)

The runs took 90 to 93 s in the sign-off command's simulator, against the
40 s over which it notes that gate-level runs and mutants slow down.

A whole ``make signoff`` at commit 65fb779 on the same build was started
first and stopped within its first partition checks, because it could not
end within the session. The other checks of both levels were therefore not
repeated at 65fb779. The bench is their only input that changed after run
56, so run 56's results stand for them, and the top has not been shown
SIGNOFF OPEN by one whole run.
