=====================================================
Run 19: release 1.1 attempt, gate simulation failed
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
1cc0172 with an empty build folder and 6 threads. It rebuilt the partition to
GDS and ran the sign-off command on it, which failed after 18 minutes on the
gate-level simulation alone. Make stopped there, so the top was not built.

.. code-block:: text

   FAIL  gatesim      4 of 14 items passed, 836 s
     fail synth/test=offset: fails from seed3: BENCH FAIL test offset cycle 37: APB write to 100 completes with pslverr
     fail synth/test=regs: fails from seed2, seed3: BENCH FAIL test regs cycle 16043: port 12: received block of
          cycle 16037, 3 cycles before its configuration change applies, is written, discarded expected
   SIGNOFF FAIL pcs_partition (not signed off): 27 passed; failed: gatesim

The command simulates both netlists with every register started from random
states, under three seeds and with all ones. Both faults were in the
testbench and were reproduced on the RTL from random states.

- The testbench now holds ``presetn`` over four ``pclk`` edges, but its
  start-up returned before the APB reset had ended, so the first access of
  several runs came while ``presetn`` was still low and, in some start
  states, ended with ``pslverr``. The start-up now waits for the bridge to
  leave its reset.
- The clear trials of run ``regs`` took the block at the receive pins to be
  the one sent three cycles earlier. After the lock search the line model
  can hold one block more, so in some start states the receive side ran a
  slot behind and the block at the pins belonged to the port before. The
  line model now records the port of each block, the trial picks the port
  whose block reaches the pins, and the testbench fails when it does not.

With both fixes every run passed from random states under seeds 1 to 5 and
with all ones. Mutants 12 and 92 still fail run ``regs``.

The other 27 checks passed, with setup +51.4 ps at SS, hold +8.8 ps at FF
and 79.1 mW for the partition.

Not run: the top, the project's checks and the hand-off.
