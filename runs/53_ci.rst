==============================================================
Run 53: CI on the fixed testbench
==============================================================

``.ci/run`` ran on a clean clone of commit 9e1ada5, the commit of run 52,
with an empty HOME, the PATH ``/usr/local/bin:/usr/bin:/bin`` and the
default six cores, beside run 52's sign-off and the gate-level probes. It
passed in 46 minutes 41 seconds. The time is a loaded machine's: the
sign-off command and up to six simulations shared the 15 cores throughout.
The project's 131 tests passed, and the function checks of both levels
passed with their mutants and coverage. The RTL changed after this run
(run 54), so its result holds for commit 9e1ada5 alone; run 55 repeats CI
on the final commit.
