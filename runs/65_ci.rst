==========================================
Run 65: CI at commit a0463ee
==========================================

``.ci/run`` ran on a fresh clone of commit a0463ee with an empty HOME and a
minimal PATH, beside run 64's sign-off, and passed in 29 minutes 34
seconds. Its final DEFs of both levels were byte for byte equal to run
64's, built at commit c9ca1e2 on another machine's thread count of 8 (CI
builds with 6).

A first CI call at commit c9ca1e2 stopped after 5 minutes 50 seconds at the
gate scan check of the routed partition, which commit a0463ee mends (review
row R-109).

The top's mutant check, as in run 64, left survivor 27, the
nothing-written flag of lane 3 of partition 0 cleared by another port's
block (review row R-105).
