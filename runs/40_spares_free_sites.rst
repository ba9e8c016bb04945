==============================================================
Runs 40 and 41: spare clusters in free sites at both levels
==============================================================

Release 1.5 inserts the spare clusters after detailed placement, into the
free sites of the rows, at both levels, as run 32 tried in the partition.
Each cluster gains an HB1xp67 hold cell, and the top's south strip gets a
row of clusters of its own (specification, section 13). Both runs used
the gated register-file clocks of release 1.5 and one build folder with four
threads. The partition ran on commit 59c072c and the top on 4bc602f (run 40)
and 3f6c7a7 (run 41).

The partition's clock tree hook stops on the gated RTL, because the SRAM
clock pins now hang behind their clock gates and not on ``clk``. To reach a
routed partition and a top, the build used a copy of that hook in the build
folder whose SRAM pin count also accepts none, so the tree builder takes
the SRAM pins through their gates. The copy is not committed, and the
partition's tree, routed timing and cell area below rest on it.

.. code-block:: text

   make place-partition check-floorplan equiv-partition NUM_CORES=4
   signoff run signoff/pcs_partition.toml --early build/pcs_partition/pcs_partition.placed.def --out /tmp/spares_early
   make route-partition final-partition NUM_CORES=4 PRE_CTS_TCL=<copy of the tree hook>
   make place-top route-top final-top spare-report-partition spare-report-top check-top NUM_CORES=4
   make check-floorplan-top image-spares-partition image-spares-top NUM_CORES=4
   signoff run signoff/pcs_top.toml --early build/pcs_top/pcs_top.placed.def --out /tmp/spares_top_early
   signoff run signoff/pcs_partition.toml --only placement -j 4 --out /tmp/spares_p_placement2
   signoff run signoff/pcs_top.toml --only placement -j 4 --out /tmp/spares_t_placement

1. Partition
============

The placement step derived 38 clusters from the share, since a cluster now
has eight logic cells, and the fewest grid within 24 um is 2 by 19.

.. code-block:: text

   spares: core 75.4 x 158.5 um, 29895 own cells, 38 clusters by share, grid 2 x 19 of 37.7 x 8.3 um, largest distance 23.0 um
   spares: 38 clusters, 380 cells
   spares: 380 cells moved into free sites, largest move 2.05 um
   placement check: clean
   check_floorplan: 0 faults

The same netlist was placed a second time in a separate build folder with
the placed report alone after detailed placement, so without spares. All
32,272 other cells of the two placed DEFs sit at the same place and
orientation, and the placement estimate is the same. A third placement put
the same clusters in after global placement, as release 1.4 did, and read
+25.7 ps, 1.9 ps more. One placement of each cannot tell whether that
difference is more than the placer's spread.

The floorplan check passed, and so did the placed equivalence proof, with
the 38 spare flops as the only unpaired registers. The early sign-off passed
all five of its checks (SIGNOFF PARTIAL, as an early run gives). The spare
report of the routed partition found every cluster complete, its flops on
leaves of the tree and every cell within 23.1 um of a cluster.

2. Top, with flops in the strip (run 40)
========================================

The top's placement step derived 13 clusters along the band, one in the
west region and 13 along the south strip, each with a flop. As in the
partition, the placed top was equal, cell for cell, to a placement without
spares (20,205 cells), with the same estimate.

The trunk script moved the 13 strip flops onto the band feeds with the
band's registers. The tree builder balanced them with the band, so the
band's trees reached 160 um down the channels and the whole band came
later. The flat timing then failed its port hold check at FF.

.. code-block:: text

   clock: band feeds take 1063 west and 966 east registers
   slow_skew_ps                     59.0
   slow_top_mean_ps                 367.6
   fault: func fast: port_hold slack -4.6 ps (mac_tx_data[206] -> u_retime_3.partition_tx_data[14]$_DFF_P_/D)
   check_flat: 2 faults

The strip holds no register, so a flop there has no clock leaf near it, and
a fix that needs one would be rare in a strip of port buffers, repair
buffers and hold cells. The strip's clusters therefore leave out the flop,
and the spare report fails a strip cluster that holds one.

3. Top, strip clusters without flops (run 41)
=============================================

.. code-block:: text

   spares: band 528.1 x 4.3 um, 7521 own cells, 10 clusters by share, grid 13 x 1 of 40.6 x 4.3 um, largest distance 22.5 um
   spares: west 5.8 x 32.4 um, 604 own cells, 1 clusters by share, grid 1 x 1 of 5.8 x 32.4 um, largest distance 19.1 um
   spares: south 528.1 x 4.6 um, 3282 own cells, 5 clusters by share, grid 13 x 1 of 40.6 x 4.6 um, largest distance 22.6 um
   spares: 27 clusters, 257 cells
   check_flat: 0 faults
   spare_report: 0 faults

The spare report of the routed top gave these distances. The channels are
not held to the rule.

.. code-block:: text

   area         cells  clusters  distance  within  held
   band          8506        13      22.6       1  yes
   west           647         1      18.5       1  yes
   south         3888        13      22.4       1  yes
   channels        38         0      89.1       0  no, reported

The floorplan check of the placed top and its early sign-off passed. The
floorplan check adds every spare cell to the band and west region's
utilization with spares (46.9%), the strip's included.

4. Figures
==========

The table gives both levels against release 1.4 (run 34). Placement
estimates come from the placed reports, routed slack from the flow's last
repair (partition) and from the flat timing of both levels (top), and cell
area from sign-off's placement check on the final DEF.

.. table:: Runs 40 and 41 against run 34
   :widths: auto

   =============================== ============= ============= ============= ======================
   Figure                          Partition, 40 Top, 40       Top, 41       Run 34, partition, top
   =============================== ============= ============= ============= ======================
   Clusters (cells)                38 (380)      27 (270)      27 (257)      44 (396), 14 (126)
   Spare logic cells               304           216           203           308, 98
   Spare logic share at insertion  1.02%         1.89%         1.78%         (not read)
   Spare logic share, routed       0.94%         1.63%         1.55%         0.96%, 0.75%
   Largest distance, routed        23.1 um       band 22.6 um  band 22.6 um  16.7 um, band 22.9 um
                                                 west 18.5 um  west 18.5 um  west 18.4 um
                                                 south 22.3 um south 22.4 um south 187.1 um
   Setup estimate at placement, SS +23.8 ps      -173.4 ps     -173.4 ps     +12.3 ps, -80.7 ps
   Worst mission path at placement +23.8 ps      -27.8 ps      -27.8 ps      +12.3 ps, -75.8 ps
   Setup after routing, flow       +27.1 ps      +46.5 ps      +51.7 ps      (not read)
   Flat setup at SS                              +29.4 ps      +29.4 ps      +28.9 ps
   Flat hold at FF                               +1.3 ps       +1.3 ps       +9.3 ps
   Flat port hold at FF                          -4.6 ps       +12.7 ps      +4.9 ps
   Skew across the hierarchy, SS                 59.0 ps       45.8 ps       28.5 ps
   Top mean clock arrival, SS                    367.6 ps      324.7 ps      333.9 ps
   Band trees, flow's report                     138 to 149 ps 106 to 113 ps 107 to 114 ps
                                                 126 to 134 ps 79 to 94 ps   98 to 105 ps
   Cell area, sign-off             4,954.8 um2   (not run)     1,689.7 um2   4,934.2, 1,674.7 um2
   Router violations               0             0             0             0, 0
   =============================== ============= ============= ============= ======================

The setup estimates at placement are those of a placement without spares at
both levels, so the difference from run 34 comes from the gated RTL and
the partition's new views, not from the spares. The top's worst placed
paths run from ``u_partition_5/scan_out`` into the band's scan inputs, at
ideal clocks. Both cell areas are within the goals of 5,033 and 1,708 um2.

5. Not run or open
==================

- No whole sign-off ran. Slack, electrical, routing, power, IR, DRC, LVS,
  equivalence of the final netlists and the benches were not judged at
  either level, and the routed partition rests on the uncommitted copy of
  the tree hook.
- The top's skew across the hierarchy rose from 28.5 ps (run 34) to 45.8 ps,
  within the 100 ps limit, with the east band tree 79 to 94 ps against 98 to
  105 ps. The flat hold at FF fell to +1.3 ps from +9.3 ps. Neither was
  traced, since both come from the trees and repairs of this spin, not
  from the clusters.
- The top's floorplan check counts the strip's spare cells in the band and
  west region's utilization with spares.
- In the partition every cell has one cluster within 24 um, and the 2 by
  19 grid leaves 0.9 um between the routed distance and the rule
  (specification, section 13.3).
