================================================
Run 57: CI on the commit that run 56 signed off
================================================

``.ci/run`` ran on a clean clone of commit 7aadb9b with an empty HOME, the
PATH ``/usr/local/bin:/usr/bin:/bin`` and the default six cores, beside run
56 for all of its time. It passed in 43 minutes 38 seconds.

.. code-block:: text

   BENCH PASS
   rc=0
   real    43m38.412s
