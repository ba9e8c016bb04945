==============================================================
Run 32: spare clusters in free sites, partition trial
==============================================================

The partition lost 18.6 ps of setup when its spare clusters came in
(run 26), with the same netlist as release 1.2. In the release flow the
clusters are dropped on their grid after global placement and legalized by
detailed placement with the rest, without placing again. This trial placed
the partition without them and then put every spare cell into free sites
after detailed placement, so that no placed cell moved for them, and took
the partition to its routed layout.

The trial ran in a separate work folder, a copy of the checkout with its
own build folder, which held copies of run 30's kit, synthesized partition,
floorplan report and stamps. Run 30's build stayed as it was. The trial
settings, ``flow/pcs_partition/spare_trial.mk``, include the partition's
settings, take the spare hook off global placement and hook
``flow/spare_free_sites.tcl`` after detailed placement. That hook builds the
clusters on the release grid, moves each spare cell to the nearest run of
free sites in the rows, checks the placement and then writes the placed
report as the release hook does. The release flow's settings are unchanged.

.. code-block:: text

   make place-partition route-partition final-partition P_CONFIG=flow/pcs_partition/spare_trial.mk NUM_CORES=4
   make spare-report-partition
   signoff run signoff/pcs_partition.toml --only slack -j 4 --out build/signoff_trial

Placement took 34 s, and routing with the final stage 51 s. Sign-off ran its
slack check alone, which passed.

.. code-block:: text

   spares: core 75.4 x 158.5 um, 29928 own cells, 43 clusters by share, grid 4 x 11 of 18.9 x 14.4 um, largest distance 16.6 um
   spares: 396 cells moved into free sites, largest move 1.89 um
   placement check: clean
   PASS  slack        36 of 36 items passed, 147 s
   figures: period_ns=0.8889 setup_slack_ns=0.044834 hold_slack_ns=0.009591

1. Run 30's worst path
======================

The picture ``doc/images/pcs_partition_worst_path.png``, drawn by ``make
image-path-partition`` from run 30's routed partition and sign-off report,
marks the worst setup path in yellow and the spare cells in green. The path
runs from ``u_rx.g_lane[0].u_descrambler.descrambled[10]`` to lane 0's CRC
match, 17 cells over 13.5 um at x 12 to 22 um and y 53 to 56 um. It lies
between the column of clusters against the west SRAM pin face and the next
column, 4.1 to 13.4 um from ``spare_core12`` and ``spare_core13``.

Run 25 placed the same cells within 0.6 um of these places. Across the
partition the cells of run 30 lie 0.35 um on average from run 25's (0.27 um
median), and those within 3 um of a cluster moved no more than the rest.
The clusters therefore did not push the path apart. The path's first cells
differ in threshold instead:

.. table:: First cells of the worst path after the clock tree step
   :widths: auto

   ============================================ ============ ============
   Cell                                         Run 25       Run 30
   ============================================ ============ ============
   ``descrambled[10]`` flop                     SDFHx1 SLVT  SDFHx1 LVT
   ``_47205_``                                  AO32x1 SLVT  AO32x1 LVT
   ``_47206_``                                  XNOR2x2 SLVT XNOR2x2 LVT
   ``_47220_``                                  XOR2x2 SLVT  XOR2x2 LVT
   ``_47221_``                                  XNOR2x1 SLVT XNOR2x1 LVT
   ============================================ ============ ============

Both runs had these cells alike after placement, so the repair of the clock
tree step chose them. In run 30 that repair's last pass, which sizes all
cells together for slack and area, took the worst end from 48.2 ps to
30.7 ps above its margin, and the repair at global routing then found no
setup end below its 10 ps margin and changed nothing. In run 25 the repair
at global routing resized 474 cells. The cost of the spares in run 30 thus
came through the repair's choices, which the clusters changed, and not from
the placement round them.

2. Results
==========

The table gives the trial beside run 30 and run 25 (release 1.2, no spares).
Slack comes from sign-off, tree figures from the flow's tree report, and
cells from the final DEF without fill, decap and tap cells.

.. table:: Partition, trial against runs 30 and 25
   :widths: auto

   ================================== ================= ================= =================
   Figure                             Run 32 (trial)    Run 30            Run 25
   ================================== ================= ================= =================
   Setup slack, SS, mission           +44.8 ps          +32.8 ps          +51.4 ps
   Worst setup end                    lane 3 CRC match  lane 0 CRC match  scheduler
   CRC match, lanes 0 / 1 / 2 / 3     +45.6 / +52.1 /   +32.8 / +39.6 /   +103.4 / +55.5 /
                                      +52.3 / +44.8 ps  +47.5 / +49.8 ps  +74.0 / +62.9 ps
   Hold slack, FF, mission            +9.6 ps           +8.6 ps           +8.8 ps
   Placed cells                       32,883            32,524            32,477
   Cell area                          4,958.3 um2       4,934.2 um2       4,906 um2
   Hold buffers (tree + route)        1,188 + 450       1,231 + 369       1,279 + 540
   Tree latency, flow's report        172.5 to 185.6    157.7 to 176.4    160.2 to 172.5
   Tree skew, flow's report           13.1 ps           18.8 ps           12.3 ps
   Largest distance to a cluster      16.5 um           16.7 um           (no spares)
   Utilization, routed                57.2% / 57.6%     57.0% / 57.4%     57.1%
   Router violations                  0                 0                 0
   ================================== ================= ================= =================

Utilization is given without and with the spares. Every cell other than the
spares sits where run 25 placed it, and the spare report found every
cluster complete within the distance rule. The trial's worst path is lane
3's CRC match, 11 to 12 um from ``spare_core19``, and lane 0's path, at the
same place as in run 30, reads +45.6 ps.

The trial gains 12.0 ps over run 30 and stays 6.6 ps below run 25. Its 44
spare flops still join the tree, whose latency rose by 9 to 15 ps, and
repair again took its own course. One trial cannot tell how much of the
12.0 ps comes from the placement and how much from the repair's spread. The
next full-layer spin inserts the clusters into free sites, as this trial
did (specification, section 13.3). Release 1.3's layout keeps its clusters.

3. Not run
==========

- Sign-off ran its slack check alone. The electrical, placement, routing,
  DRC, LVS, power, IR, equivalence and bench checks were not run on the
  trial, and neither was the top.
- No second trial or seed was run, so the spread of the repair on this
  netlist is not known.
- The free-site move was not tried at the top, whose band is denser.
- Run 26's statement that the 18.6 ps came from the placement round the
  spares rested on no measurement. This run finds the placement unchanged
  and the loss in the repair's choices.
