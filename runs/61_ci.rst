===================================================
Run 61: CI on the commit that run 60 signed off
===================================================

``.ci/run`` ran on a clean clone of commit 3daf38f with an empty HOME, the
PATH ``/usr/local/bin:/usr/bin:/bin`` and the default six cores, beside run
60's sign-off for most of its time. It passed in 55 minutes 48 seconds.
Its final DEFs of both levels were byte for byte equal to run 60's.

.. code-block:: text

   BENCH PASS
   rc=0
   real    55m47.990s

Its top-level mutants left one new survivor, in the flag that marks a
receive port with nothing written since the last event, drawn in lane 3 of
partition 0. Run 60's record and review row R-105 give the better test.
