==============================================================
Run 39: hold margins measured on the gated layout
==============================================================

Run 38 built both levels with hold margins of 6 ps in the partition and
5 ps at the top, from run 31's loss of estimate to extraction below 20 ps
(5.6 and 4.6 ps on release 1.3). Run 31 had found no end estimated below
the margins of that release, so the loss of an end repaired to the new
margins was unmeasured. ``make hold-margin`` ran on run 38's build, which
now takes the sign-off timing from ``MARGIN_SIGNOFF``, here the folders of
run 38's slack runs. No layout was built.

.. code-block:: text

   make hold-margin NUM_CORES=4 MARGIN_SIGNOFF=<folder with run 38's sign-off runs by level>

Both levels' global routing databases were written again byte for byte, so
the estimates are those that the flow's last repair saw. The reports read:

.. code-block:: text

   pcs_partition: endpoints compared: 14628 (estimate 22064, extracted 14628)
   worst estimate 6.07 ps, worst extracted 2.68 ps
            10 ps       237    4.95 ps      9.87      4.92  u_rx.g_lane[2].u_ram.u_macro/raddr_in[5]
            20 ps      1333    9.65 ps     19.09      9.44  u_rx.g_lane[2].u_ram.u_macro/raddr_in[4]
   pcs_top: endpoints compared: 6629 (estimate 10868, extracted 6629)
   worst estimate 5.09 ps, worst extracted 5.14 ps
            10 ps       103    2.18 ps      9.91      7.73  u_retime_2.partition_tx_data[9]$_DFF_P_/D
            20 ps       640    9.71 ps     19.53      9.82  u_partition_0/lane_tx_ready[0]

The table splits the same comparison into narrower bands of the estimate,
with the least extracted slack in each. It was worked out once from the
two tables that the rule compares.

.. table:: Loss of hold slack from the flow's estimate to extraction at FF, run 38's layout
   :widths: auto

   ================ ========================== ==========================
   Estimate         ``pcs_partition``          ``pcs_top``
   ================ ========================== ==========================
   below 6 ps       none                       -0.1 ps (17), least +5.1
   6 to 8 ps        4.3 ps (106), least +2.7   1.4 ps (47), least +5.6
   8 to 10 ps       5.0 ps (131), least +4.1   2.2 ps (39), least +6.3
   10 to 12 ps      5.9 ps (115), least +4.6   3.7 ps (51), least +7.0
   12 to 15 ps      9.3 ps (241), least +5.2   5.4 ps (111), least +8.6
   15 to 20 ps      9.7 ps (740), least +8.4   9.7 ps (375), least +9.1
   ================ ========================== ==========================

The ends that repair left within 2 ps of the margin lost at most 4.3 ps in
the partition and 1.4 ps at the top, within both margins, and sign-off's
worst hold at FF is +2.7 and +5.1 ps. The loss still grows with the slack
of an end. Read by the specification's rule, the largest loss below 20 ps,
this layout gives 9.7 ps at both levels, against 5.6 and 4.6 ps on release
1.3. The ends that set it were estimated at 19.1 and 19.5 ps and kept more
than 9 ps. In the partition every band up to 15 ps is led by SRAM inputs
(``raddr_in``, ``waddr_in`` and ``wdata_in``), which are clocked through
the gates since run 38. At the top the lane inputs of the partitions lead
the bands from 15 ps. The margins of 6 and 5 ps were kept.

Hold buffers fell from 1,600 to 646 in the partition and from 1,233 to 888
at the top (run 34 against run 38).

Not measured: output ports, the shift mode, and the corners SS and TT, as
in run 31. The flat timing across the levels (run 38) read +4.6 ps between
registers and +2.9 ps on ports at FF, both above the partition's own
+2.7 ps.
