======================================================================
Run 52: the mends of the lane and MAC ports, second make signoff
======================================================================

Run 50's clone was moved to commit 9e1ada5, whose changes after 5183913
touch only the testbench and the documents, and ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8`` ran again in its build folder. Make
found every layout stage up to date by content and ran the sign-off command
on ``pcs_partition``, which failed after 37 minutes on its gate-level runs
alone, so make stopped before the top. CI (run 53) shared the machine.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 1105 s
   FAIL  gatesim      17 of 20 items passed, 1629 s
         fail synth/test=faults: fails from seed3: BENCH FAIL test faults cycle 11026:   MAC receive of port 45: error word outside a frame
         fail final/test=offset: fails from seed2: BENCH FAIL test offset cycle 10783:   MAC receive of port 20: error word outside a frame
         fail final/test=faults: fails from seed2, seed3: BENCH FAIL test faults cycle 11869:   MAC receive of port 1: frame 16 ends with an error word
   PASS  mutants      2 of 2 items passed, 1946 s
   PASS  faults       17 of 17 items passed, 1222 s
   SIGNOFF FAIL pcs_partition (not signed off): 27 passed; failed: gatesim; open: goals

1. Causes
=========

The gate-level runs start the netlists from random states, which moved the
lanes' timing. Probes on the failing ports, in gate-level benches rebuilt
with the same commands, gave three causes.

- Port 1: frame 17 followed frame 16's terminate with no idle word between
  them, and its PCH CRC was corrupted by the bench. The whole of frame 17
  was dropped, so frame 16's terminate stood at the head of its FIFO with
  no entry after it, counted as an underrun, and a good frame ended in an
  error word and local fault. An RTL fault of the mends.
- Port 20: a speed change restarted the port between a PCH idle packet's
  start and its terminate. The restart cleared the port's idle packet flag,
  and the far end, which sends the terminate after a port change
  (specification, section 5.5), sent it, so it was decoded as a terminate
  outside a frame and gave an error word. An RTL fault of the mends.
- Port 45: lock fell about 29 bad headers into a burst, because the 64-header
  window can restart inside it, and the port gave four error words for bad
  blocks and one for its link falling in RX_E. The bench allowed four. A
  bench expectation that the specification does not support; the RTL from a
  random start state fails the same way on seed 25.

2. Fixes
========

A start with a bad PCH CRC is written as an all-idle block and the rest of
its frame is dropped, the idle packet flag is kept over a port's restart,
and the bench allows eight bad blocks and the link-fall word (commits
fb39ab9 and 98613c1, review rows R-95 and R-96). Every run passed in the
project's simulator on the changed RTL, and run 54 rebuilt both levels.

3. Other findings
=================

Every other check of the partition passed, mutants included (28 of 30 and
18 of 20, with survivors in ``rx_lane_decoder.sv`` at lines 83, 306 and 323
and the descrambler's load enable). The first three got tests in the bench's test 7
(commit fafea91) before run 54; the mutant of line 323 became the reset
branch of the flag that fb39ab9 changed. ``make signoff-top`` was then run by
hand on the same build to see the top before the fix. Its slack check found
the partition views' minimum period at 800 ps 4.1 ps over, at every
partition clock pin, although the partition's own paths kept +9.4 ps, so
the pending row that run 50 had removed was needed there. That run was
stopped when the RTL changed.
