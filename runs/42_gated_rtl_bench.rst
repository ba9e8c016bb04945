==============================================================
Run 42: locked testbench on the gated register-file RTL
==============================================================

Release 1.5 gates both clock pins of every register file in the RTL
(commit 50e068c). Each ``fifo_ram`` clocks its macro through two
``ram_clock_gate`` wrappers with ``scan_en`` as test enable. The transmit
write gate opens on the lane's valid word from the encoder's register, a
superset of the write, while ``wen_in`` stays the write enable. This run
held the locked testbench to that RTL: faults of the gate enables, the
count of transmit write edges that write nothing, mutants and coverage,
and release 1.4's probe. The gated copy of run 35 was then removed. No
layout was built and rtl/ was not changed.

The function runs used 6 threads, and the fault runs and the simulator 4.
The top's configuration includes the bump file of the placed top, which
was copied from run 37's build, because no layout was built.

1. Faults of the gate enables
=============================

Two faults were added to both sign-off configurations. One holds the
transmit write gate's enable at 0. The other passes the read gate's enable
through one flop in ``fifo_ram``, so every read edge comes a cycle after
its read and finds the read enable low. A gate held open changes only the
power, so it has no fault here. The sign-off command planted each fault in
a copy of the project (``--only lock,design,bench,faults``), and the bench
failed on each, at both levels. The top's report gave these lines, cut
after the first failure:

.. code-block:: text

   tx_write_gate_closed pass caught by bench:run/test=workload: BENCH FAIL test workload cycle 3564: lane 0 port 0: block 20000000000000000 is not a legal block
   read_gate_late pass caught by bench:run/test=workload: BENCH FAIL test workload cycle 3564: lane 0 port 0: block 20000000000000000 is not a legal block

The table gives the fault checks of both configurations.

.. table:: Fault checks in run 42
   :widths: auto

   ============== ============ ============ ======
   Configuration  Faults       Caught       Time
   ============== ============ ============ ======
   pcs_top        5            5            217 s
   pcs_partition  2            2            70 s
   ============== ============ ============ ======

The top's three earlier faults (ports enabled at reset, ID 0x50435302 and
a write to ID without error) were caught as before.

2. Transmit write edges without a write
=======================================

The review case DR-13 is a transmit write gate that opens for a word that
is then refused or deleted, so the macro sees a ``wclk`` edge with
``wen_in`` low. The locked testbench judges such words through the stamped
probe. Its configuration trials and its deletion trials both run in the
``regs`` run. A configuration trial lines a MAC word up with the first
cycle of its port's clear, where it must be discarded, or with the cycle
before, where it must be written. A deletion trial sends an idle word right
after a terminate with the FIFO above the high mark, which must be deleted
after a terminate in lanes 0 to 3 and written after one in lanes 4 to 7.

``tb/write_gate_monitor.sv`` counts the case without changing the testbench.
It is bound into ``fifo_ram``, ``tx_fifo`` and the testbench, counts every
transmit write edge by the write enable and by the cause of a missing write,
and reads the trials' state by name to find the edge that each trial
judges. ``make sim-write-gates`` compiles it beside the RTL and the
testbench and runs the seven top-level runs with the simulator, outside CI.
The ``regs`` run printed:

.. code-block:: text

   write gates: 177988 transmit write edges, 176005 with a write, 96 with the enable unknown, 1887 without (1648 deleted, 31 port clear, 208 full, 0 other)
   write gates: configuration trials, 30 discarded words judged, 30 of them on an edge without a write, 0 with one
   write gates: configuration trials, 6 written words judged, 0 of them on an edge without a write, 6 with one
   write gates: deletion trials, 96 deleted idles judged, 96 of them on an edge without a write, 0 with one
   write gates: deletion trials, 96 written idles judged, 0 of them on an edge without a write, 96 with one

Every discarded word of the configuration trials and every deleted idle
of the deletion trials therefore came on a transmit write edge with
``wen_in`` low, and the testbench found each of them not written. In the
same runs the testbench's own checks passed: every run ended with BENCH
PASS, the ``regs`` run paired all 192 deletion trials, and the latencies
were 4 and 5 cycles, with the block counts of section 3. The 96 edges with
an unknown enable are four of each of the 24 transmit macros at the start
of reset, before the enables are known.

The table gives the count for each run.

.. table:: Transmit write edges in the seven runs
   :widths: auto

   ========= ========= ========= ========== ========= ========== =====
   Run       Edges     Written   No write   Deleted   Port clear Full
   ========= ========= ========= ========== ========= ========== =====
   workload  135,502   135,406   0          0         0          0
   offset    246,672   244,907   1,669      1,668     1          0
   speeds    56,275    56,179    0          0         0          0
   phases    53,983    53,887    0          0         0          0
   faults    163,621   163,525   0          0         0          0
   reset     98,760    98,664    0          0         0          0
   regs      177,988   176,005   1,887      1,648     31         208
   ========= ========= ========= ========== ========= ========== =====

To see that the count can tell the two schemes apart, the ``regs`` run
was repeated on a copy of the RTL whose transmit write gate takes the
write enable itself. It gave 176,005 writes again and no edge without a
write, and the trials' discarded words and deleted idles were then judged
with no edge at all.

3. Release 1.4's probe on the gated RTL
=======================================

``tests/cases/sim_old_probe.patch`` puts release 1.4's probe back into a
copy of the testbench. On rtl/ the partition latency test failed as it had
on run 35's gated copy, with receive latencies of 5 to 19 cycles over
6,843 blocks and transmit reads that reached no block. All seven top-level
runs failed with the simulator as well, with transmit latencies up to 17
cycles and receive latencies up to 114. The two tests that ran on the
copy's patch now run on rtl/ itself, in CI.

With the stamped probe every run passed on rtl/. The table gives the
simulator's runs.

.. table:: Latencies on the gated RTL, bound 5 cycles for transmit and 6 for receive
   :widths: auto

   ================= ================= ============ ========= ============ =========
   Probe             Bench             Transmit     Blocks    Receive      Blocks
   ================= ================= ============ ========= ============ =========
   stamped           seven runs        4 to 4       1,069,650 5 to 5       517,891
   stamped           latency test      4 to 4       1,526     5 to 5       948
   release 1.4       seven runs        3 to 17      269,225   -1 to 114    4,686,952
   release 1.4       latency test      4 to 17      247       5 to 19      6,843
   ================= ================= ============ ========= ============ =========

4. Mutants and coverage
=======================

Each configuration ran once with ``--only
lock,design,bench,mutants,coverage -j 6``, into its own folder. The lock
check passed in both. The table sets the figures against run 34.

.. table:: Function checks, run 34 and run 42
   :widths: auto

   ================= ========== ============ ============ ========== ========== =======
   Configuration     Run        Mutants      Control      Lines      Branches   Time
   ================= ========== ============ ============ ========== ========== =======
   pcs_top           34         30 of 30     20 of 20     99.122 %   98.023 %
   pcs_top           42         30 of 30     20 of 20     99.122 %   98.023 %   450 s
   pcs_partition     34         29 of 30     19 of 20     99.517 %   98.556 %
   pcs_partition     42         29 of 30     19 of 20     99.517 %   98.556 %   244 s
   ================= ========== ============ ============ ========== ========== =======

The partition's survivors are the two of run 34, mutants 4 and 105 in the
receive scheduler and the descrambler, explained in review row R-24 and
the README's open items. No mutant survived in the new RTL, so no row was
added to the pending list. The command set one mutant aside at each level
by its rule for RAM pins, unused reads, word order and scan mode, without
proof, and drew another in its place. At the top it was ``scan_en`` stuck
at 0 at the test pin of a receive write gate (mutant 22), and in the
partition the port-state update of a transmit scheduler held enabled
(mutant 107).

5. Not run or not checked
=========================

- No layout was built. DR-13's other cover, sign-off timing of the
  transmit write gate's enable path, and DR-12's slew at the macro clock
  pins wait for the release 1.5 layout. The gate-level check was not run.
- The write-edge monitor ran with the simulator only, not through the
  sign-off command's bench. It names the testbench's trial variables, so
  it serves the top-level testbench alone.
- Each kind of fault was planted once. The receive write gate has no fault
  of its own, and the read gate's late fault covers both directions.
- Both faults first failed at the same lane block, because a macro that
  is never written or read gives zeros in the sign-off command's bench.
- The three hand-off tests of ``make ci-tests`` need a routed partition,
  which this build folder does not hold, and were deselected.
- No whole sign-off was run.
