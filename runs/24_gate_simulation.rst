=====================================================
Run 24: release 1.2 attempt, gate simulation failed
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
f34d4d7 with an empty build folder and 6 threads. It rebuilt the partition
to GDS and ran the sign-off command on it, which failed after 18 minutes on
the gate-level simulation alone. Make stopped there, so neither top was
signed off.

.. code-block:: text

   FAIL  gatesim      13 of 14 items passed, 816 s
     fail synth/test=regs: fails from seed2: BENCH FAIL test regs cycle 30577: partition 0: no data word
          of another port at the MAC pins in cycle 30577, one cycle ahead of the idle of port 8
   SIGNOFF FAIL pcs_partition (not signed off): 27 passed; failed: gatesim

The fault was in the testbench. The deletion trials that catch mutant 104
(review row R-30) put a data word of another port on the MAC bus one cycle
ahead of each idle that must be discarded. They took that word from any
other port in mid-frame, and the RTL runs always had one. From the random
start state of seed 2 the partition's netlist ran its frames on another
timing, and no port of partition 0 was in mid-frame at that cycle. The
trial still checks that the idle is discarded, so such a trial is now
counted in the run's notes and no longer fails. The idle ahead of a written
idle comes from a partner held between frames and must still be there.

With the fix the partition's gate simulation passed under seeds 1 to 3 and
with all ones (``signoff run ... --only gatesim``), with one discarded idle
of seed 2 without a partner's data word, and none in the RTL runs. The
bench of all three configurations passed, and the other 27 checks of this
run had passed with setup +51.4 ps at SS, hold +8.8 ps at FF and 79.1 mW.

Not run: both tops, the project's checks. ``make handoff`` ran after the
failure on the same build and passed, but on a build that no sign-off had
passed, so it is not a record of the release.
