==============================================================
Run 31: hold margins measured on release 1.3's layout
==============================================================

The hold margins of both levels were measured on the layout that they
govern, release 1.3 (run 30, commit 02af4af). ``make hold-margin`` ran with
4 threads in a writable copy of run 30's build folder, which holds that
run's whole sign-off. It ran twice. The first run used the rule as
released, whose estimate comes from a fresh global routing of the saved
database. That estimate did not match the flow's, so the rule was changed to
run the flow's own global routing step again, and the second run gave the
figures of the specification's section 2.4. No layout was built, and release
1.3's layout files were only read.

1. First run, a fresh global routing
====================================

The released rule read the database after global routing in a session of
its own, routed it globally again and timed it at FF. In the partition that
session read a worst hold slack of -24.58 ps, where the flow's last repair
had ended at +10.15 ps on the same database.

.. code-block:: text

   pcs_partition: worst estimate -24.58 ps, worst extracted 8.62 ps
            10 ps       293   -1.01 ps      9.63     10.64  u_tx.g_lane[1].u_scheduler.update_valid$_SDFF_PP0_/SI
            20 ps      1319    8.18 ps     19.43     11.25  u_rx.g_lane[3].u_descrambler.descrambled[21]$_DFFE_PP_/SI
            50 ps     11600   30.94 ps     40.73      9.79  u_tx.g_lane[2].u_scheduler.ready$_SDFF_PP0_/D
   pcs_top: worst estimate 10.46 ps, worst extracted 10.18 ps
            20 ps       199    5.93 ps     18.11     12.18  u_retime_3.partition_tx_ctrl[7]$_DFF_P_/D

The worst end, ``u_rx.g_lane[2].u_descrambler.history[28]`` (SI), reads
+17.9 ps at sign-off. Its capture clock came through
``clkbuf_leaf_43_clk``, which the session timed at 68.3 ps against about
20 ps for the other leaf buffers on the path. Over all the partition's
flops the session's clock arrival at FF was 1.9 to 34.1 ps later than the
same timer gave on sign-off's extracted parasitics (1st to 99th
percentile), so the session's loss mixes a clock
estimate of its own with the wire loss that the margin must cover. Set
against the flow's own estimate of the second run, the session's slack
differed by -49.8 to +36.0 ps on the partition's ends (5,813 of 14,612 by
more than 2 ps) and by -19.3 to +93.6 ps on the top's (3,398 of 6,629).
Run 25's margin of 13 ps and the partition's 7.7 ps of section 2.4 came from
that session.

2. Fix
======

``make hold-margin`` now copies the saved clock tree database and its
constraints into its own folder and runs the flow's global routing step
there, with the level's own settings and a hook after the step that writes
the hold slack of every end at the fast corner. ``cmp`` then requires the
step's database to equal the build's, so the slack is the one that the
flow's last repair saw, before the table is set against sign-off. A tree
database from another layout (run 32's trial under run 30's global routing
database) stopped the rule at ``cmp``. The first run's comparison is no
longer made, and its session script is replaced by the hook.

3. Results
==========

Both levels' databases were written again byte for byte. The reports read:

.. code-block:: text

   pcs_partition: endpoints compared: 14612 (estimate 22032, extracted 14612)
   worst estimate 10.15 ps, worst extracted 8.62 ps
            20 ps      1013    5.58 ps     15.37      9.79  u_tx.g_lane[2].u_scheduler.ready$_SDFF_PP0_/D (lane_tx_ready[2])
            30 ps      5646   10.51 ps     28.97     18.46  u_rx.g_lane[2].input_block[9]$_DFFE_PP_/D (lane_rx_data[141])
   pcs_top: endpoints compared: 6629 (estimate 10868, extracted 6629)
   worst estimate 13.01 ps, worst extracted 10.18 ps
            20 ps       449    4.61 ps     17.55     12.94  u_retime_3.partition_tx_data[29]$_DFF_P_/D (mac_tx_data[221])
            30 ps      2652   13.53 ps     28.53     15.00  u_retime_3.partition_tx_valid$_DFF_P_/SI (u_retime_2.mac_tx_ready$_DFF_P_/QN)

The table gives the largest loss of hold slack, the flow's estimate minus
sign-off's extracted slack at FF, in both runs. The first column is the
estimated slack below which the ends are counted.

.. table:: Largest loss by band, first and second run
   :widths: auto

   ==================== ================= ================= ================= =================
   Ends below           Top, session      Top, flow         Partition,        Partition, flow
                                                            session
   ==================== ================= ================= ================= =================
   10 ps                none (0)          none (0)          -1.0 ps (293)     none (0)
   20 ps                5.9 ps (199)      4.6 ps (449)      8.2 ps (1,319)    5.6 ps (1,013)
   30 ps                13.7 ps (2,169)   13.5 ps (2,652)   16.4 ps (5,596)   10.5 ps (5,646)
   50 ps                14.5 ps (3,923)   13.5 ps (4,152)   30.9 ps (11,600)  11.4 ps (11,662)
   All                  95.1 ps (6,629)   77.9 ps (6,629)   38.8 ps (14,612)  22.1 ps (14,612)
   ==================== ================= ================= ================= =================

On the flow's estimate, the top's ends below 16 ps lost at most 3.6 ps
(``u_retime_3.partition_tx_data[14]``, 14.50 to 10.88 ps) and the
partition's ends below 15 ps at most 4.8 ps (the scan link into
``u_tx.g_lane[1].u_output.u_scrambler.state[49]``, 13.41 to 8.62 ps, which
is sign-off's worst partition end). The loss grows with the slack of an end.
By class, below 20 ps, the top's MAC inputs lost up to 4.6 ps, its scan links
3.0 ps and its lane inputs 1.8 ps. The partition's inputs lost up to 5.6 ps,
its scan links 5.4 ps, its SRAM write data 4.4 ps and its register inputs
2.0 ps. Over all bands the top's lane inputs lost at most 10.6 ps, and every
one of them kept 15.7 ps or more at sign-off.

Rounded up, the losses below 20 ps give margins of 5 ps at the top and 6 ps
in the partition, against 13 and 10 ps in release 1.3, so both levels are
over-padded. Sign-off read +10.2 ps at the top and +8.6 ps in the
partition. The margins stay for releases 1.3 and 1.4 and are open for the
next full-layer spin.

The partition's hold repair keeps the tool's default, which also pads ends
that meet the margin. The flow's logs of run 30 give its two passes:

.. code-block:: text

   tree step:     Found 646 endpoints with hold violations.   Inserted 1231 hold buffers.
   global route:  Found 79 endpoints with hold violations.    Inserted 369 hold buffers.
        0 |       0 |       0 |            0 |    +0.0% |  -1.227 |  -1.683 | word_port\[2\]$_DFF_P_/D

At global routing the worst end was 1.2 ps short of the margin, which one
buffer covers, and 369 buffers went in for 79 ends. The final netlist has
hold buffers in front of 575 register and SRAM pins and 346 gate inputs.
The repair stays as it is in a metal-only release and is open for the next
full-layer spin.

4. Commands
===========

.. code-block:: text

   make hold-margin NUM_CORES=4
   make hold-margin NUM_CORES=4 MARGIN_BUILD=<folder with run 32's tree database> MARGIN_OUT=<scratch>

The second line is the bad case, which stopped at ``cmp``.

5. Not measured
===============

- No end of run 30 was estimated below the present margins (13.01 ps at the
  top, 10.15 ps in the partition), so the loss of an end repaired to 5 or
  6 ps is not measured. The next spin must measure it on its own layout.
- Output ports are not compared, because sign-off lists their budgets apart.
  The 22 ps by which the layout's timer reads output hold low (run 28) was
  not measured again.
- Only the mission mode at FF was compared. The shift mode, SS and TT were
  not.
- The partition's north inputs carry 15 ps of extra hold in the layout's
  constraints, so they gain 1.5 to 20.2 ps at extraction and were not
  examined further.
- The top's settings still give run 25's reason for its 13 ps in a comment.
  The top's settings were not touched, because any change to them reruns
  the released top's layout stages.
- The clock estimate of the fresh routing was not traced to its cause.
