==============================================================
Run 35: testbench on gated register-file clocks
==============================================================

Release 1.5 will gate both clock pins of every register file by their
enables. Before that change the testbench had to hold with gated clocks, so
that it can be locked for the power work. This run records the fault that
gating would have shown in the testbench, its fix, and the testbench on
release 1.4's function and on a gated test copy of its RTL. No layout was
built and rtl/ was not changed. The testbench is that of commit ed2c900,
with the ECO's testbench patch of commit 4ee5e76.

1. Cause
========

The register-file model copied each port's enable and word into the
``macro_probe`` package at every rising edge of that port's own clock pin.
Both latency benches, the configuration trials and the deletion trials read
the package at the falling edge of ``clk`` as the access of the cycle just
ended. With ``clk`` on both pins the copy was rewritten every cycle. A gated
pin gives no edge in a cycle without an access, so the copy then keeps the
last access, and the benches count it again in every idle cycle. A receive
write is matched to its block again until the lane's next write, and every
idle cycle after a transmit read queues a read that no block answers.

2. Fix
======

The model stamps each update with the time of its edge, and both benches
stamp each rising edge of ``clk`` in the same package. An access counts only
when its stamp equals the bench's last edge. Both times are taken by
functions of the package, in its own time unit, so they compare exactly in
one time step, whatever the timescale of the caller. Gated and ungated edges
fall in the same time step in RTL and in netlists without delays. The
latency benches, the configuration trials and the deletion trials all read
the macro ports through the stamp (``read_done`` and ``write_done``).

The RTL may instantiate any clock gate of the kit. The hand-written ICGx1
model of the simulator's runs was replaced by models that
``tb/clock_gate_models.py`` writes at run time from the sequential Liberty
files of LVT, RVT and SLVT into the simulation folder, 30 cells in all. The
generator stops with an error when it finds no integrated clock gate (seen
in a test on the INVBUF library) or a gating type that it cannot model. The
sign-off command brings its own kit cell models.

``tests/cases/fifo_ram_gated_clocks.patch`` gates ``rclk`` by
``read_enable`` and ``wclk`` by ``write_enable`` in ``fifo_ram``, through a
new wrapper with an ICGx4 and ``scan_en`` as its test enable, threaded from
``tx_datapath`` and ``rx_datapath``. ``make bench-gated`` applies it to a
copy under ``build/gated_clocks``, runs the seven top-level runs and the
partition latency test with the simulator on the copy, and then sign-off's
design and bench checks through ``tests/cases/pcs_top_gated_clocks.toml``,
a configuration for that copy alone. ``tests/cases/sim_old_probe.patch``
puts release 1.4's probe back into a copy of the testbench, and a test in CI
runs the partition latency test with it on the gated copy and expects the
failure below.

3. Release 1.4's probe on the gated copy
========================================

The testbench of commit fd3d5f2 failed every run on the gated copy. In the
partition latency test the simulator first reported two failed checks of
lane 0: more than 16 transmit reads waited for their blocks, and the read
of cycle 101 reached no block in 16 cycles. Those lines are kept in the tool
log excerpt "Run 35: release 1.4's probe in the partition latency test on
the gated copy". The test's own summary followed:

.. code-block:: text

   receive latency 5 to 19 cycles over 6843 blocks, bound 6
   transmit latency 4 to 17 cycles over 247 blocks, bound 5
   BENCH FAIL

All seven top-level runs failed in the same way. Two of them:

.. code-block:: text

   BENCH FAIL test workload cycle 3571: lane 0: transmit block 10 cycles after its decision, bound 5
   BENCH FAIL test workload cycle 3580: lane 0: transmit read of cycle 3563 reached no block in 16 cycles
   note: transmit latency 4 to 17 cycles over 14127 blocks, bound 5, 902263 reads without a block
   note: receive latency 5 to 12 cycles over 700414 blocks, bound 6
   BENCH FAIL: 1479391 failures
   BENCH FAIL test regs cycle 12019: lane 0: more than 16 transmit reads wait for their blocks
   note: transmit latency 4 to 17 cycles over 51622 blocks, bound 5, 1119109 reads without a block
   note: receive latency 5 to 113 cycles over 672023 blocks, bound 6
   BENCH FAIL: 1729985 failures

The highest receive latency of the other runs was 34 (offset), 33 (speeds),
27 (phases), 114 (faults) and 114 (reset), and the lowest was -1 in three of
them, where a stale write matched a later block. The blocks of the table
below count each repeat again. The bench prints its first 40 failures only,
so the trials' own failure lines were not seen.

4. Results
==========

With the stamped probe every run passed on all three sources. The table
gives the latencies of the simulator's runs, the seven top-level runs added
up and the partition latency test apart. Sign-off's bench of each
configuration printed 4 and 5 cycles as well.

.. table:: Latencies by source, bound 5 cycles for transmit and 6 for receive
   :widths: auto

   ============================ ================= ============ ========= ============ =========
   Source                       Bench             Transmit     Blocks    Receive      Blocks
   ============================ ================= ============ ========= ============ =========
   release 1.4, old probe       seven runs        4 to 4       1,039,401 5 to 5       493,734
   release 1.4                  seven runs        4 to 4       1,039,401 5 to 5       493,734
   release 1.4                  latency test      4 to 4       1,526     5 to 5       948
   release 1.4 with eco/        seven runs        4 to 4       1,069,650 5 to 5       517,891
   release 1.4 with eco/        latency test      4 to 4       1,526     5 to 5       948
   gated copy, old probe        seven runs        3 to 17      268,267   -1 to 114    4,510,589
   gated copy, old probe        latency test      4 to 17      247       5 to 19      6,843
   gated copy                   seven runs        4 to 4       1,039,401 5 to 5       493,734
   gated copy                   latency test      4 to 4       1,526     5 to 5       948
   ============================ ================= ============ ========= ============ =========

``make bench-gated`` took 59 s with 8 cores, 16 s in the simulator's runs
and 43 s in sign-off's design and bench checks. It is not part of CI. This
record first gave the total as 55 s, which is not the sum of its parts. The
target was removed with the gated copy in run 42, so the total was
corrected from the two parts and not timed again.
The test of the latency bench on the gated copy and the failing test of the
old probe take about 2 s in ``make ci-tests``, and the copy's patch will no
longer apply once release 1.5 gates the clocks in rtl/.

Each configuration then ran once with ``--only
lock,design,bench,mutants,coverage -j 8``, one at a time, each into its own
folder. The tops' configurations include the bump file of the placed top,
which was copied from release 1.4's build (run 34), because no layout was
built. ``make source-eco`` prepared the ECO's patched copy. The table sets
the figures against run 34.

.. table:: Function checks, run 34 and run 35
   :widths: auto

   ================= ========== ============ ============ ========== ========== =======
   Configuration     Run        Mutants      Control      Lines      Branches   Time
   ================= ========== ============ ============ ========== ========== =======
   pcs_top           34         30 of 30     20 of 20     99.122 %   98.023 %
   pcs_top           35         30 of 30     20 of 20     99.122 %   98.023 %   345 s
   pcs_partition     34         29 of 30     19 of 20     99.517 %   98.556 %
   pcs_partition     35         29 of 30     19 of 20     99.517 %   98.556 %   215 s
   pcs_top_metal_eco 34         30 of 30     20 of 20     99.122 %   98.023 %
   pcs_top_metal_eco 35         30 of 30     20 of 20     99.122 %   98.023 %   338 s
   ================= ========== ============ ============ ========== ========== =======

Sign-off's gate-level check of the partition (``--only gatesim -j 8``) ran
the stamped bench on release 1.4's synthesized and routed partition netlists,
copied from run 34's build, from three random starts and from all ones. All
14 items passed in 199 s.

The partition's survivors are the two of run 34 (mutants 4 and 105):

.. code-block:: text

   note: survivor 4 (all): rtl/rx_scheduler.sv:65: 'below[index - 1] | request[index - 1]' stuck at 0 in 'below[index - 1] | request[index - 1]', in the logic of u_rx.u_scheduler.extra_grant
   note: survivor 105 (control): rtl/descrambler.sv:37: u_rx.g_lane[0].input_valid stuck at 1 as the condition of 'descrambled <= plain;', in the logic of u_rx.g_lane[0].u_descrambler.descrambled

5. Not run or not checked
=========================

- The lock check printed N/A in every run, because the work tree has no
  locked files beside it to compare.
- The gate-level check ran on the partition's configuration only, not on
  the tops'.
- The gated copy was neither synthesized nor run as a netlist. Its clock
  gates were not timed, so the slew at the macro clock pins is left to the
  release 1.5 layout.
- Release 1.4's probe was run on the gated copy with the simulator only, not
  through sign-off's bench.
- The copy gates each pin by the macro's own enable. Release 1.5 may open a
  gate on a wider enable (a cycle with an edge and no access), which this
  copy does not try. The stamped probe then reads the enable of that edge.
- No whole sign-off was run.
