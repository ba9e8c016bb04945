==============================================================
Run 43: first release run of 1.5, partition hold missed
==============================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a clean clone of
commit 4f583df, with the locked limits beside it and an empty build folder.
It built the partition to GDS in about 5 minutes, and the partition's
sign-off failed one check after 13 minutes, so make stopped before the
top. The figures that it recorded went to the clone's copy of
``runs/signoff.csv`` and were not committed.

.. code-block:: text

   SIGNOFF FAIL pcs_partition (not signed off): 28 passed; failed: slack
   hold_slack_func_FF_ns = -0.001601   setup_slack_func_SS_ns = 0.03349
   power_mw = 36.949                   cell_area_um2 = 4887.6

The failing end is an SRAM address input at FF, whose 50 ps hold time is
derated with the register file's typical-only view:

.. code-block:: text

   Startpoint: u_tx.g_lane[2].u_scheduler.ram_read_address[5]$_DFF_P_
   Endpoint: u_tx.g_lane[2].u_ram.u_macro
     0.1139 ^ u_tx.g_lane[2].u_ram.u_macro/rclk (fakeregfile_64x64)
     0.0500    0.1683   library hold time
    -0.0016   slack (VIOLATED)

1. Cause
========

The flow repaired hold to a margin of 6 ps, from run 31's largest loss of
estimate to extraction below 20 ps on release 1.3 (5.6 ps), and pads only
ends below the margin. ``make hold-margin`` on this build compared the
flow's estimate with sign-off's extracted slack at FF:

.. code-block:: text

   endpoints compared: 14628 (estimate 22064, extracted 14628)
   worst estimate 6.08 ps, worst extracted -1.60 ps
            10 ps       274    8.79 ps      7.19     -1.60  u_tx.g_lane[2].u_ram.u_macro/raddr_in[5]
            20 ps      1640    8.86 ps     17.87      9.01  u_tx.g_lane[2].u_ram.u_macro/wdata_in[60]

The end was estimated at 7.19 ps and lost 8.79 ps. In run 39 the ends
estimated below 10 ps lost at most 4.95 ps, on the same kind of input of
another lane, and the ends below 20 ps up to 9.65 ps. On both layouts the
SRAM address and data inputs head the losses. This run's layout holds the
spare clusters in free sites after detailed placement (runs 40 and 41),
and run 38's layout does not, so the two differ, and a margin set from one
layout's near-margin ends did not hold on the next.

2. Fix
======

The partition's margin is 10 ps (commit d83f2b3), above the largest loss
seen on ends estimated below 20 ps on either gated layout (9.65 ps in run
39, 8.86 ps here). Repair still pads only the ends below the margin. The
top keeps 5 ps. Run 44 is the release run with that margin.

3. The top on this build
========================

The top was then built on this build's partition and run by sign-off with
``--only slack,clocks,electrical,power,ir,goals`` in its own folder. Slack,
clocks, electrical, power and IR drop passed (power 231.6 mW, setup
+117.7 ps, hold +6.2 ps). The goals check gave an error for the figures
that the other, unrun checks make, as it must under ``--only``. The flat
check across the hierarchy failed on the partition's own end, at -0.2 ps
flat, and passed everything else.

4. Not checked
==============

No hand-off, records or pictures were made from this build.
