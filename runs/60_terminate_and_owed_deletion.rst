=====================================================================
Run 60: the terminate and owed-deletion mends, laid out once
=====================================================================

A fresh clone of commit 3a672b5, with an empty build folder and the locked
limits beside it, built both levels from the mended RTL with ``make
final-top NUM_CORES=8`` in 4 minutes 23 seconds. The sign-off command's
slack checks of both levels and the routed partition check then ran on
that build. ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on the
same build twice. The first call, at commit bb273ca, finished the
partition, SIGNOFF OPEN on its cell area goal with two new surviving
mutants, and was stopped in the top. Test 11 was made exact about which
idles a kept pair and the owed deletion take (commit 3daf38f), and the
second call ran at that commit. It rebuilt nothing, since the RTL, the
constraints and the flow were unchanged, and took 128 minutes, beside CI
(run 61) for its first 50. ``make handoff``, ``make
check-handoff-sdc-bad``, ``make hold-margin``, ``make records`` and
``make pictures`` then ran on the same build.

.. code-block:: text

   OPEN: partition_starting_utilization: utilization 57.2% in the frozen core is over 56%
   SIGNOFF OPEN pcs_partition (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN pcs_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record
   check_routed: 0 faults
   check_floorplan: 0 faults
   check_flat: 0 faults
   spare_report: 0 faults      (partition and top)
   hold_margin: 0 faults       (partition and top)
   BENCH PASS    (four-state reset, partition latency, scan shift of both
                  levels, reset bypass of the top)

The partition is open on its cell area goal alone and the top on its
levels check, which follows the partition. Every other check of both
levels passed.

1. Mends
========

A terminate that would be a receive port's first written block after an
enable, a restart, an alignment or a relock is written as an all-idle
block, so the port stays in RX_C and the next frame's start is decoded
(review row R-105). A transmit idle pair kept above the high mark for a
due PCH idle packet makes the port owe one deletion, which the port's next
all-idle word above the high mark pays unless it directly follows a
terminate in lanes 4 to 7 (R-106). They add 49 flops to the partition:
one flag for each receive port, two for each transmit port and the
encoder's late-terminate flag.

Bench tests 10 and 11 of ``linkfaults`` failed on the RTL before the
mends (12 and 8 checks) and pass after them. Test 7's cases C and D, whose
T0 is a port's first block after an alignment, expected one error word
and now expect idle words alone. The fault cases ``rx_terminate_first``
and ``tx_deletion_owed`` take each mend out again and the bench catches
both. ``tx_pair_deleted`` and ``tx_error_word_control`` were rebased onto
the new FIFO and encoder.

2. Surviving mutants
====================

The first call's partition mutants left three survivors beside the known
ones:

* the inverted reset value of ``deletion_owed`` in transmit lane 3;
* ``~pair_kept`` stuck at 1 in the deletion term of transmit lane 3;
* the inverted reset value of ``previous_late_terminate`` in transmit
  lane 1.

Test 11 allowed any pair to lose an idle. It now requires the first pair
that finds the FIFO two words above the high mark to stay whole and the
next such pair to lose its first idle alone. Applied by hand, the first two
mutants fail it, and the second call catches both (partition 28 of 30 and
18 of 20, against 27 and 17). The third changes no word: a deletion is
owed only after a pair's first idle was written, and that write sets the
flag, so it stays listed.

The top's mutants of the second call, as of CI, left one new survivor:
``port_slot[0]`` inverted in the clear of ``nothing_written`` in lane 3 of
partition 0, which lets the neighbouring port's kept block clear the flag.
The top mutates partition 0 alone and test 10 ran on partitions 4 and 5,
so its relock case now runs on lane 3 as well (commit ba31376). Applied by
hand, the mutant fails that lane's trials 3 to 5. Run 62 gives the
sign-off checks at that commit.

3. Figures
==========

.. table:: Figures of run 60 against run 56
   :widths: auto

   ====================================== ========================== ==========================
   Figure                                 Run 60                     Run 56
   ====================================== ========================== ==========================
   Setup at SS, ``func``                  +115.1 / +106.6 ps         +111.6 / +110.8 ps
   Setup at SS, ``func_1g25``             +26.2 / +17.7 ps           +22.7 / +21.9 ps
   Partition views' minimum period        780.1 ps                   783.8 ps
   Hold at FF, partition / top            +5.46 / +4.46 ps           +4.29 / +4.71 ps
   Hold margin band, largest loss         5.21 / 2.07 ps             6.22 / 0.81 ps
   Macro clock pins at FF, from the mean  -13.6 to -3.6 ps           -20.9 to -1.7 ps
   Skew in the partition, SS / FF         12.9 / 17.2 ps             25.0 / 28.0 ps
   Power at the workload, 1.125 GHz       37.66 / 235.25 mW          37.51 / 234.29 mW
   Static IR drop, worst rail             0.27% / 1.07%              0.29% / 1.07%
   Cell area, partition / top             5,215.1 / 1,661.3 um2      5,162.2 / 1,642.9 um2
   Starting utilization, partition        57.2%                      56.8%
   SLVT share, partition / top            8.5% / 1.8%                7.7% / 1.6%
   Synthesized cells, partition / top     30,326 / 6,616             30,011 / 6,618
   Mutants caught, all / control          partition 28 / 18, top     partition 29 / 18, top
                                          29 / 17                    30 / 17
   Faults caught                          21 of 21, 10 of 10         19 of 19, 10 of 10
   Bench runs in the sign-off simulator   87 / 121 s                 79 s
   ====================================== ========================== ==========================

The hold margin band's largest losses were at
``u_rx.g_lane[0].input_block[45]$_DFFE_PP_/D`` in the partition (10.67 ps
estimated, 5.46 ps extracted) and at
``u_retime_0.partition_tx_data[10]$_DFF_P_/D`` at the top (6.53 ps
estimated, 4.46 ps extracted), within the margins of 10 and 5 ps.

4. Not run or not checked
=========================

* The layout was not built again at commits bb273ca and 3daf38f. Both
  calls of ``make signoff`` found every layout stage's inputs unchanged,
  and CI's build of 3daf38f (run 61) gave byte for byte the same final
  DEFs.
* The first call's top checks were stopped before their end and are not
  counted.
