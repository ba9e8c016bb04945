=================================================
Run 21: HB delay cells for hold repair alone
=================================================

The top was laid out again from run 20's netlist, floorplan and partition
views with new cell rules for its repairs. ``make place-top route-top
final-top`` ran with 4 threads on commit 0fabf6a and the uncommitted flow
changes below, followed by the slack, electrical, clocks, placement,
routing, DRC, LVS and equivalence checks of sign-off and the flat check. The RTL, the outline, the partition and its
views are those of run 20.

1. Cause
========

Release 1.1 (run 20) allowed the HB delay cells for the whole top flow, so
that hold repair could pad the MAC inputs in a small area. Port buffering
then took HB1xp67 as its smallest usable buffer, and the top's worst setup
slack fell from +138.4 ps in release 1.0 (run 17) to +85.9 ps. The worst
path of run 20 is a lane feed-through with one port buffer:

.. code-block:: text

   Startpoint: lane_rx_valid[19] (input port clocked by clk)
   Endpoint: u_partition_4 (rising edge-triggered flip-flop clocked by clk)
        1    0.8210    0.0117    0.0015    0.6792 ^ lane_rx_valid[19] (in)
        1    7.9505    0.1826    0.1035    0.7827 ^ input1596/Y (HB1xp67_ASAP7_75t_R)
                       0.1826    0.0007    0.7834 ^ u_partition_4/lane_rx_valid[3] (pcs_partition)
                                -0.1829    0.8693   library setup time
                                           0.0859   slack (MET)

Nearly all of the 7.95 fF is the partition's pin, so the wire is short and
the clock paths are those of the release tree. The buffer is the only cell
on the data path. In run 20 HB1xp67 was the first cell behind 1,227 of the
1,632 lane inputs, 464 of the 468 MAC outputs and every lane output. Run
17's reports are not kept in the build, only its sign-off line
(``lane_rx_valid[8]`` to ``u_partition_2/lane_rx_valid[0]``, +138.4 ps).

The cost of the cell was measured by changing the buffer of this path in a
timing session on run 21's final database, with the flow's extracted
parasitics and the mission constraints, at SS and at FF. For the cell in
place the session gave +86.3 ps of setup, against +86.6 ps at sign-off. The
table gives the path's slack for each cell.

.. table:: Slack of lane_rx_valid[19] by port buffer, run 21 database
   :widths: auto

   ====================== ============== ============
   Port buffer            Setup at SS    Hold at FF
   ====================== ============== ============
   BUFx2_ASAP7_75t_R      +145.4 ps      +15.6 ps
   HB1xp67_ASAP7_75t_R    +86.3 ps       +37.5 ps
   HB2xp67_ASAP7_75t_R    +67.3 ps       +47.5 ps
   HB4xp67_ASAP7_75t_R    +4.5 ps        +67.8 ps
   ====================== ============== ============

With BUFx2 the worst edge is the falling one, which passes the buffer in
50.9 ps and reaches the pin with a 49.4 ps transition. With HB1xp67 it is
the rising one, in 104.4 ps with a 184.9 ps transition, and the partition's
setup time at the pin grows from 177.2 to 183.0 ps. The 59 ps between the
two cells is therefore the weak cell's delay and edge, and not wire or
clock. Release 1.0 barred every xp size (``*xp*_ASAP7*``), so its port
buffers were BUFx2 or larger, in line with its +138.4 ps.

2. Fix
======

The HB cells are on the don't-use list of every step. The hook
``hold_cells.tcl`` wraps the flow's timing repair so that setup is repaired
first with them barred and hold after it with them free, and both the tree
hook and the step after global routing use it. Port buffering takes
BUFx2_ASAP7_75t_R by name. The MAC outputs' buffers are set to
BUFx4_ASAP7_75t_R before repair and marked don't-touch, because the MAC
side is a long bus that the constraints' 4 fF load does not show. The build
prints the first cell behind every port by interface after global routing.

The tree hook now also times ``scan_en`` on ``pclk``, as shift mode does.
Launched on ``clk`` alone, its paths to the SE pins of the APB bridge's
flops fell under the ``clk`` to ``pclk`` hold exception and got no hold
repair in the layout.

3. Results
==========

The table compares the first cell behind each port in run 20's final
netlist and in run 21's final database.

.. table:: First cell behind the ports, runs 20 and 21
   :widths: auto

   =============== ====== ================================ ================================
   Interface       Ports  Run 20                           Run 21
   =============== ====== ================================ ================================
   MAC inputs      462    462 HB                           410 HB from hold repair, 51
                                                           BUFx2, 1 BUFx4
   MAC outputs     468    464 HB1xp67, 2 BUFx2, 2 BUFx6f   468 BUFx4
   Lane inputs     1,632  1,228 HB, 380 BUFx2, 24 larger   200 HB1xp67 from hold repair,
                                                           1,018 BUFx2, 414 BUFx3
   Lane outputs    1,632  1,632 HB1xp67                    349 HB from hold repair,
                                                           1,283 BUFx2
   APB inputs      47     45 HB1xp67, 2 unused             35 HB from hold repair, 10
                                                           BUFx2, 2 unused
   APB outputs     34     34 HB1xp67                       34 BUFx2
   Scan            34     8 HB1xp67, others BUFx2 to       BUFx2 to BUFx6f, no HB
                          BUFx12f
   =============== ====== ================================ ================================

The figures below come from the sign-off checks of each run's final DEF
(run 20 from its own release run, run 21 from this one) and from the
layout tool's logs.

.. table:: Top level, runs 20 and 21
   :widths: auto

   ========================================= ================ ================
   Figure                                    Run 20           Run 21
   ========================================= ================ ================
   Setup slack, mission, SS                  +85.9 ps         +86.6 ps
   Hold slack, mission, FF                   +5.6 ps          +5.0 ps
   Setup slack, shift, WC / BC               +1938.5 /        +1899.4 /
                                             +2390.7 ps       +2362.5 ps
   Hold slack, shift, WC / BC                +27.1 / +5.6 ps  +26.6 / +5.0 ps
   Worst slew at SS (limit 299.6 ps)         258.5 ps         258.7 ps
   Hold cells, tree / global route           712 / 1,027      736 / 589
   HB cells in the netlist                   5,623            2,315
   Standard cells / cell area                13,614 /         12,761 /
                                             1,632.1 um2      1,613.6 um2
   Overflow, global route                    2 tracks         10 tracks
   Router violations                         0                0
   Flat setup / hold, mission                +45.6 / +5.9 ps  +45.6 / +4.9 ps
   Flat insertion at SS, skew                321.0 to 377.8,  321.7 to 378.6,
                                             30.6 ps          30.6 ps
   ========================================= ================ ================

The worst setup path is still ``lane_rx_valid[19]``, at +86.6 ps, and its
buffer is again HB1xp67. This time hold repair chose it. ``input1596`` is a
BUFx2 in the clock tree database and an HB1xp67 after global routing, where
the hold repair resized 977 cells and added 583 buffers to bring every end
to the flow's 6 ps margin on global-route parasitics. At sign-off the same
path keeps +15.6 ps of hold at FF with a BUFx2, so the margin, not a miss,
made the change. Setup still passes at every corner, and no HB cell enters
the layout except by hold repair. The worst hold is the APB input
``pwdata[23]`` at FF, +5.0 ps, against +5.6 ps on ``pwdata[30]`` in run 20.

4. Shift mode into the partitions
=================================

The layout links the partitions' mission views, which leave out the arcs of
``scan_en`` and of the paths into SI, so repair at the top cannot see those
paths. Sign-off times them with the shift views. The table gives the worst
of each kind into the partitions, and the new ``scan_en`` paths to the APB
bridge, before this change (run 20's DEF) and after it.

.. table:: Shift-mode slack into the partitions, runs 20 and 21
   :widths: auto

   ========================================= ================ ================
   Path                                      Run 20           Run 21
   ========================================= ================ ================
   ``scan_en`` to a partition, setup WC      +1938.5 ps       +1899.4 ps
   ``scan_en`` to a partition, hold BC       +53.3 ps         +59.1 ps
   ``scan_in`` to a partition, setup WC      +2491.1 ps       +2432.3 ps
   ``scan_in`` to a partition, hold BC       +50.9 ps         +43.0 ps
   Lane inputs to a partition, hold BC       +16.1 ps         +19.1 ps
   ``scan_en`` to the APB bridge, hold BC    +50.1 ps         +20.1 ps
   ========================================= ================ ================

Every path into the partitions that the mission views hide keeps at least
43 ps of hold and 1.9 ns of setup, so none needs repair that the top's
layout would miss.

5. Run times
============

The table gives each stage's time with 4 threads, from the flow's logs.

.. table:: Stage times of run 21
   :widths: auto

   =================================== ==========
   Stage                               Time
   =================================== ==========
   Floorplan                           5.4 s
   Placement, with port buffering      22.6 s
   Clock tree and its repair           7.1 s
   Global route and repair             6.9 s
   Detailed route                      8.2 s
   Fill, finish and GDS merge          12.6 s
   Sign-off slack / electrical         64 s / 64 s
   Sign-off clocks                     384 s
   Sign-off routing / LVS              232 s / 303 s
   Sign-off DRC, 181 of 901 windows    1603 s
   Flat check, four sessions           38 s
   =================================== ==========

6. Not checked
==============

Sign-off ran the slack, electrical, clocks, placement, routing, DRC, LVS
and equivalence checks on this layout, and all passed (antenna has no rules
in the kit). IR drop, power, the benches, gate simulation, the hand-off and
the pictures were not run. The layout's own SDC is still copied to the final
folder. Run 17's path was not timed again, so the cells on it are inferred
from its rules. The cell changes in section 1 were timed on one path and not
laid out.
