==============================================================
Run 26: spare cells at both levels, trial layouts
==============================================================

The partition was built with spare cells from synthesis to its final
layout (``make final-partition``, 3 threads) from the working tree that
became commit fb0ce52, and rebuilt at commit db3510d, whose final DEF was
the same file. Its netlist is the same file as run 25's, so every change in
the partition's figures comes from the spares. The top was taken to its
final layout in a second build folder, with the hook of commit fb0ce52 and
the placed report of commit 23c571c, from release 1.2's partition views
(run 25's partition, without spares), at the current RTL, whose top netlist
differs from run 25's. A control top was then placed and routed in that
folder from the same netlist with the hook of commit f2dbf23, which places
no spares, to tell the cost of the spares from that of the RTL change.

The sign-off command ran on the routed partition in two slices, ``--only
equiv,rtl,structure,slack,electrical,clocks,constrained,placement,grid,routing,antenna,power,ir``
and ``--only gatesim,size,macros,corners,parasitics,lvs,drc``, and early on
the placed partition and the placed top. Every group that ran passed, and
antenna was not applicable.

.. code-block:: text

   SIGNOFF PARTIAL pcs_partition (not signed off): 12 passed; not applicable: antenna; not run: ...
   SIGNOFF PARTIAL pcs_partition (not signed off): 7 passed; not run: ...
   SIGNOFF PARTIAL pcs_partition (not signed off): 4 passed; not applicable: lock; not run: ...   (early)
   SIGNOFF PARTIAL pcs_top (not signed off): 4 passed; not applicable: lock; not run: ...         (early)
   spares: core 75.4 x 158.5 um, 29923 own cells, 43 clusters by share, grid 4 x 11 of 18.9 x 14.4 um, largest distance 16.6 um
   spares: band 528.1 x 4.3 um, 7195 own cells, 11 clusters by share, grid 13 x 1 of 40.6 x 4.3 um, largest distance 22.5 um
   spares: west 5.8 x 32.4 um, 579 own cells, 1 clusters by share, grid 1 x 1 of 5.8 x 32.4 um, largest distance 19.1 um
   clock arrivals: 7086 sinks, 44 of them spare flops
   spare flops: 44, off the chains by design (plain flops, D tied low)
   eq_registers: 7026 paired, 0 unpaired in the first netlist, 44 in the second, 44 spare flops

1. Cause and fix
================

The first hook created the spare cells without supply connections, and the
partition's floorplan check failed with supply pins without a net and 44
flops without scan. The hook now runs ``global_connect`` after the cells
are made, and the floorplan check exempts spare flops from the chains and
counts them apart. The placement and layout that follow are from the fixed
hook.

The proof of the placed netlist against the synthesized one passed with
the spare flops in it, but its report left 44 registers unpaired. The make
rule now fails unless the unpaired registers are exactly the spare flops of
the placed netlist.

2. Partition
============

The table compares the partition of this run with run 25. The setup, hold,
IR drop and power rows come from the sign-off command, the clock rows from
the project's arrival check, and utilization from the floorplan and routed
checks.

.. table:: Partition, run 26 against run 25
   :widths: auto

   ================================ ================ ================
   Figure                           Run 26           Run 25
   ================================ ================ ================
   Setup slack, SS, mission         +32.8 ps         +51.4 ps
   Hold slack, FF, mission          +8.6 ps          +8.8 ps
   Setup slack, shift, SS           +1921.8 ps       +1916.0 ps
   IR drop, worst rail              0.39%            0.39%
   Power at TT, workload            79.5 mW          79.1 mW
   Placed cells                     32,524           32,477
   Cell area                        4,934.2 um2      4,905.8 um2
   Hold buffers (repair passes)     1,231 + 369      1,279 + 540
   Clock sinks                      7,006 flops      6,962 flops
   Insertion, SS                    139.7 to 173.7   141.9 to 178.5
   Skew, SS / FF                    20.4 / 16.8 ps   22.9 / 16.8 ps
   Utilization, placed              55.3% / 55.6%    55.3%
   Utilization, routed              57.0% / 57.4%    57.1%
   ================================ ================ ================

Utilization is given without and with the spares. The 44 clusters hold 396
cells and 41.1 um2. The worst setup path is now
``u_rx.g_lane[0].u_descrambler.descrambled[10]`` to the lane decoder's CRC
match. The lane 0 descrambler's paths to the CRC match were also the worst
at placement in run 25, where repair closed them above the scheduler's
+51.4 ps. Because the netlist is unchanged, the 18.6 ps come from the
placement around the spares, and the slack stays positive.

3. Top
======

The table gives the top trial, the control top without spares from the
same netlist, and run 25. Route figures are the flow's estimate after
repair, and the flat figures come from the project's flat timing with run
25's partition.

.. table:: Top, run 26 against the control and run 25
   :widths: auto

   ================================ ================ ================ ================
   Figure                           Spares           Control          Run 25
   ================================ ================ ================ ================
   Setup slack after route          +47.5 ps         +48.3 ps         +80.5 ps
   Hold slack after route           +6.1 ps          +6.1 ps          +6.1 ps
   Flat setup, SS                   +45.6 ps         +45.6 ps         +45.6 ps
   Flat hold, FF                    +9.3 ps          +9.5 ps          +9.5 ps
   Flat port hold, FF               +3.2 ps          +5.7 ps          +4.9 ps
   Flat insertion, SS               323.1 to 380.0   322.8 to 379.6   321.7 to 378.6
   Flat skew, SS                    30.5 ps          30.5 ps          30.6 ps
   Clock sinks                      43,836           43,822           43,822
   Band feeds, west / east          1,056 / 960      1,048 / 954      1,048 / 954
   Hold buffers, all repair passes  1,470            1,152            (not read)
   Own cells, routed                13,038           12,594           12,761
   Own cell area, routed            1,654.5 um2      1,610.2 um2      1,613.6 um2
   Global route overflow            5                5                10
   Router violations                0                0                0
   ================================ ================ ================ ================

The drop of setup slack after route from run 25 is in the control too, so
it comes from the RTL change and not from the spares. Against the control,
the spares cost 0.8 ps of setup after route and 2.5 ps of port hold at FF,
on ``mac_tx_data[74]`` into ``u_retime_1``. They also cost 318 hold buffers
and 44.3 um2 of cells, of which the spares themselves are 13.1 um2. The
port buffer report shows where the hold cells went: the MAC inputs took
fewer (160 against 372) and the lane outputs, in the south strip far from
every cluster, took 350 where the control took none. The cost is therefore
not crowding round the clusters. The port budgets count from the register
whose clock arrival is nearest the mean of all sinks, and the 14 spare
flops on the band feeds move that mean, which is the likely cause. That was
not tested.

All 14 spare flops were moved onto the band feeds by the trunk script and
reached the tree. Repair warns that the 28 tie cells (88 in the partition)
drive more pins than it would allow, and leaves them, because they and
their nets are don't-touch.

The top's 14 clusters hold 126 cells and 13.1 um2. The starting utilization
stays 46.0% of the band and west region, 46.5% with the spares, and the
placed band and west region read 51.2% without them in both the trial and
the control. The spare report of the routed top gave these largest
distances from an own cell to a cluster: 22.8 um in the band, 18.1 um in
the west region, 187.1 um in the south strip and 168.6 um for the 48 cells
in the channels, the last two reported and not held to the rule.

4. Both levels with spares
==========================

After the trials, the top was built again in the main build folder from
the views of this run's partition, so that both levels carry spares
(``make check-top``, 3 threads, commit 38e8cab). The table compares its
flat timing and top figures with run 25.

.. table:: Both levels with spares against run 25
   :widths: auto

   ================================ ================ ================
   Figure                           Run 26           Run 25
   ================================ ================ ================
   Flat setup, SS                   +28.9 ps         +45.6 ps
   Flat hold, FF                    +9.3 ps          +9.5 ps
   Flat port hold, FF               +5.5 ps          +4.9 ps
   Flat insertion, SS               321.6 to 375.4   321.7 to 378.6
   Flat skew, SS / FF               27.4 / 22.4 ps   30.6 / 23.4 ps
   Clock sinks (spare flops)        44,100 (278)     43,822
   Top hold buffers                 1,562            (not read)
   Top own cells, routed            13,128           12,761
   Top own cell area, routed        1,656.8 um2      1,613.6 um2
   Global route overflow            16               10
   Router violations                0                0
   ================================ ================ ================

The worst flat setup path is the partition's own lane 0 descrambler path
of section 2, in partition 1, 3.9 ps worse than the partition alone. The
routed top's spare report measured 22.9 um in the band and 18.1 um in the
west region, with utilization of the band and west region 56.0% without
the spares and 56.5% with them (repair and tree cells included). The top's
scan shift, with 278 spare flops off the chains, and its reset bypass bench
passed on this build.

5. Not run
==========

The top's figures in the table of the runs are the flow's estimates after
route, because the sign-off command ran on the top only early. Its DRC was
not run, as planned. At the partition the lock, function, crossing, frozen,
rebuilt, levels, goals, faults and record groups were not run. The record
group is likely to fail on the setup slack, which moved by 2.1% of the
period from ``runs/signoff.csv``, until a release run records it.

The cause of the top's extra hold cells was not tested. The scan shift of
the placed partition and of the routed top trial, with 44 and 14 spare
flops off the chains, and the top trial's reset bypass bench passed. The
pictures and reports of this run are not committed, and the release run
makes them.
