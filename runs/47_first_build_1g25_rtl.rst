==============================================================
Run 47: first sign-off run of release 1.6's RTL at 888.9 ps
==============================================================

``make signoff NUM_CORES=6`` ran on a clone of commit 45e29c4, which holds
release 1.6's RTL with 27 step and wrap flops for each port, the grade's
mode ``func_1g25`` at both levels and release 1.5's flow. The build folder
was a copy of run 44's, so every stage whose inputs changed ran again. The
partition's sign-off failed and make stopped, and ``make signoff-top`` then
ran the top on its own. The run decided three changes before the release
run, and its figures are not a release's.

.. code-block:: text

   SIGNOFF FAIL pcs_partition (not signed off): 27 passed; failed: goals, faults, record
   SIGNOFF FAIL pcs_top (not signed off): 26 passed; failed: slack, levels, goals, faults, record

1. Partition
============

Every check of the layout and of timing passed, ``func_1g25`` included.
The worst setup path at 800 ps ran from lane 3's descrambler to its CRC
match register, the same cone that run 46 found.

.. table:: Partition figures of run 47
   :widths: auto

   ================================= ======================= =======================
   Figure                            Run 47                  Run 44 (release 1.5)
   ================================= ======================= =======================
   Setup at SS, ``func``             +91.9 ps                +33.0 ps
   Setup at SS, ``func_1g25``        +3.0 ps                 not timed
   Hold at FF                        +6.5 ps                 +5.0 ps
   Minimum period at the SRAM pins   157 ps                  157 ps
   Cell area                         5,078 um2               4,906.5 um2
   Power at the workload             37.45 mW                36.96 mW
   ================================= ======================= =======================

The cell area missed release 1.5's goal of 5,033 um2, which did not count
the 433 flops that the grade adds. The faults check failed on
``modulus_1125``, which the testbench of that commit had no run at the
1.25 GHz ratio to catch. The record check failed because the figures moved
with the new mode (timed ends 54,851 against 37,086).

2. Top
======

.. code-block:: text

   fail hold/func/FF: -0.004006 ns (at least 0), mac_tx_valid[3] to u_retime_3.tx_refused$_DFF_P_/D
   fail min_period/func_1g25/SS: -0.00123 ns (at least 0), u_partition_0/clk; 6 of 6 endpoints miss
   fail hold/func_1g25/FF: -0.004006 ns, the same end
   fail hold/shift/BC: -0.004006 ns, the same end

The same end failed hold in every mode. Set against the layout tool's
estimate after global routing (``make hold-margin`` in a copy), the ends fed
by ``mac_tx_valid`` lost the most at the top: 9.30 ps at
``u_retime_3.tx_refused`` (5.29 ps estimated), 10.34 ps at
``u_retime_1.partition_tx_valid`` and 28.17 ps at ``u_retime_1.tx_refused``
(30.05 ps estimated). Each ``mac_tx_valid`` pin lies at the west end of its
partition's MAC pins, while its input buffer or its ``tx_refused`` flop sits
66 to 74 um east along the band, and the routed wire came out much faster
than the estimate. Run 46's top at 800 ps read +0.9 ps at the same end.
Commit 34c9797 asks the six ``mac_tx_valid`` inputs for 30 ps of hold
beyond their budget in the layout, as the partition's layout does for its
north inputs.

The minimum period that each partition view carries was 801.2 ps, 1.2 ps
over 800 ps, while the partition's own sign-off read +3.0 ps at 800 ps
(DR-16). The top's setup was +21.0 ps at 800 ps and +109.9 ps at
888.9 ps, on the register slices' refused-word counters. Power was
234.2 mW. The goals check failed on the missing 1.25 GHz rate figure,
which the testbench of that commit did not print, and the faults check on
``modulus_1125`` and ``core_clock_write_accepted`` for the same reason.

3. Hand-off
===========

``make handoff`` stopped at the read-back of the top's mission SDC, because
the layout tool reported that two inputs of each of partitions 2 to 5 carry
one signal (``scan_in[5]`` and ``scan_in[6]``). Those inputs continue the
chains that end at ``scan_out[6]`` and ``scan_out[7]`` of the partition two
places west, and both chain ends were step and wrap flops whose input is
constant (``g_rate[11].step[3]`` and ``g_rate[8].wrap[14]``). Commit
e388ae8 ties the step and wrap bits that hold one value at every speed and
grade and takes the one wrap bit that follows the grade from the grade's
own register, so each port keeps 20 such flops and none holds a constant.
The partition's cell area goal of release 1.6 counts those 320 flops.

4. Not run
==========

The project's own checks after sign-off (routed partition check, flat
timing, spares, scan shift, four-state, latency, reset bypass) did not run,
because make stopped at the partition.
