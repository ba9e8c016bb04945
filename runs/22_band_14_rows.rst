=================================================
Run 22: band of 14 rows with the current scripts
=================================================

The attempts at the top's starting utilization of 54% (runs 11, 12 and 18)
all sized the north band at 13 rows, 55.6% of band and west region at the
floorplan. Run 22b takes the band one row higher, 14 rows (3.78 um), with
the scripts and cell rules of run 21, and judges it at global routing. Run
22a repeats 13 rows with the same scripts, because the cell rules of every
earlier attempt have since changed. Both used scratch outlines in a build
folder of their own, with the die 0.54 um (14 rows) or 0.81 um (13 rows)
lower than the frozen one and the partitions, pins and netlist unchanged.
The frozen outline was not touched. Both ran with 4 threads.

1. Results
==========

The table gives both runs beside run 21 on the frozen outline. Timing is the
layout tool's, after the tree from the tree hook's report, and at global
routing from the last rows of its setup and hold repair.

.. table:: Global routing of the band at 13, 14 and 16 rows
   :widths: auto

   ================================= ============ ============ ============
   Figure                            22a          22b          21
   ================================= ============ ============ ============
   Band rows / height                13 / 3.51 um 14 / 3.78 um 16 / 4.32 um
   Utilization at the floorplan      55.6%        51.9%        46.0%
   Utilization after global          57.5%        54.9%        50.7%
   placement
   Setup / hold after the tree       +39.3 /      +83.2 /      +80.5 /
                                     +6.2 ps      +6.0 ps      +6.1 ps
   Hold cells after the tree         698          700          736
   Overflow, global route (tracks)   3,499        634          10
   Overflow on M2 / M4 / M6          828 / 1,301  151 / 367 /  6 / 4 / 0
                                     / 1,349      116
   Demand in the tightest gcells     134%         113%         93%
   Wire length, um                   167,023      130,946      125,995
   Overflow after repair (tracks)    not reached  696          7
   Setup / hold at global route      not reached  +70.8 /      +55.9 /
                                                  +6.1 ps      +6.0 ps
   ================================= ============ ============ ============

Run 22a stopped at global routing on its congestion, before repair. Run 22b
routed globally with overflow on every layer that runs east to west, and its
repair then added 684 hold cells. Of its 634 tracks, 543 lie in the band's
gcell rows and the rest in the row along the partitions' top edge, and 512
lie over partitions 0 and 1, nearest the west region. The split comes from
the router's congestion report, read by x, not from a drawn map.

The tightest gcells of run 22b lie at x = 156 to 159 um and y = 166.4 to
168.7 um, over partition 1, where the router's demand reached 113% of what
detailed routing can fill.

2. Outcome
==========

Fourteen rows start at 51.9%, under the 54% target, and still overflow by
634 tracks. Run 07 began at this height and, after a change of its straps,
overflowed by 2,654 tracks before two rows were added. Thirteen rows, the
tallest band that reaches the target, overflow by 3,499 tracks under the
current cell rules, against 3,144 (run 11) and 3,197 (run 18c) under earlier
ones. The band's horizontal tracks on M2, M4 and M6 limit it, as in run 18,
so the outline stays as frozen and the pending row keeps the miss with these
figures.

3. Not checked
==============

Neither run was routed in detail or timed at sign-off, and run 22a has no
timing after global routing.
