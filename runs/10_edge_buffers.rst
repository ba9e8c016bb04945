=======================================
Run 10: top level without edge buffers
=======================================

The top was taken again from the floorplan of run 08 through placement, clock
tree, routing and the final layout, with one change to its repair settings.
The partition, its views, the netlist and the floorplan are those of run 08.

Cause
=====

In run 08 the repair of design rules at global route inserted 3,521 buffers
in 3,436 nets and resized 2,152 cells, although it found a single slew
violation and no capacitance violation. Its own summary counted 3,617 nets
into or over the partitions that it buffered for sharper edges.

The net from ``_07257_`` (INVx2, in the north band) to the ``mac_tx_valid``
pin of ``u_partition_0`` is typical. It has 1.14 um of M5 and 11.0 fF of load,
nearly all of it the pin capacitance of the partition's view. At global route
its slew was 90.2 ps against the view's limit of 292.1 ps, with 441 ps of
setup slack and 122 ps of hold slack. The repair still downsized the driver
to INVx1 and placed a BUFx3 ahead of the pin, which took the slew to 61.8 ps.
The layout tool's repairs cure crosstalk on nets into and over hardened
blocks by default, aiming at edges of about 71 ps. No Liberty limit, SDC
limit or requirement asks for this, and sign-off judges slew and capacitance
by Liberty and the SDC alone.

The repair was replayed on run 08's clock tree database to sort the nets that
it buffered. Of 3,208 such nets, 1,385 drive a partition input, 480 come from
a partition output and 1,331 have no partition pin. Only one broke a limit
(``test_mode``, 1,131 ps at ``u_partition_5`` against 320 ps), and 3,143 had
a worst slew between 40 and 120 ps. The same cures also acted earlier in the
run. Timing-driven placement added 896 buffers (+2.5% cell area, against 145
buffers now), and the repair after placement buffered 79 long wires, although
no wire length limit is set.

Fix
===

The crosstalk cures are turned off at the start of global placement by a
hook that is kept with the tool files (``PRE_GLOBAL_PLACE_TCL`` in the top's
settings). The setting is stored in the database and holds for every later
stage. No limit was changed. The partition's views keep their own
``max_transition`` and ``max_capacitance``, and the constraints set none.

Repair at global route now resizes one instance and inserts one buffer on
one net. Its lines are kept in the tool log excerpt "Run 10: repair at
global route".

Results
=======

The table below compares run 08 with this run. The global route figures come
from the layout tool's timing on global route parasitics (``5_1_grt``),
power at SS with the default activity. The sign-off figures come from the
slack and electrical checks run on both final DEFs.

.. table:: Top level, run 08 and run 10
   :widths: auto

   ========================================== ================ ================
   Figure                                     Run 08           Run 10
   ========================================== ================ ================
   Buffers at placement                       5,313            4,487
   Placement area after global placement      1,537.8 um2      1,481.0 um2
   Band and west region utilization           52.3%            50.4%
   Buffers from repair at global route        3,521            1
   Hold buffers (tree and global route)       3,354            3,148
   Buffers at global route, all kinds         12,164           7,690
   Standard cells at global route             18,701           14,560
   Cell area at global route                  2,166.4 um2      1,790.6 um2
   Power at SS, global route                  10.16 mW         9.50 mW
   Power at SS, extracted                     10.05 mW         9.36 mW
   Leakage at SS                              114 uW           65 uW
   Setup WNS at global route                  29.0 ps          114.2 ps
   Hold WNS at global route                   6.7 ps           6.4 ps
   Overflow, first global route               568 tracks       463 tracks
   Overflow at the end of global route        956 tracks       951 tracks
   Router violations                          0                0
   Sign-off setup slack (SS)                  66.3 ps          109.7 ps
   Sign-off hold slack (FF)                   8.7 ps           6.5 ps
   Sign-off worst slew at SS (limit 320 ps)   206.8 ps         245.5 ps
   Flat skew at SS                            29.8 ps          30.9 ps
   ========================================== ================ ================

Every overflow edge lies in the north band, and every one still has free
tracks. The worst hold at sign-off moved to the shift path from
``scan_in[15]`` to the SI pin of ``u_apb_bridge.prdata[21]``, which is still
above the flow's 6 ps margin.

The buffers that remain at global route fall into the groups below, each
set by a limit, a timing path or the port rule of sign-off.

.. table:: Buffers of run 10 at global route
   :widths: auto

   ============================== ======= ====================================
   Group                          Count   Reason
   ============================== ======= ====================================
   Port buffers                   4,292   a buffer at each port that switches
   Hold repair                    3,148   hold, mostly on MAC-side inputs
   Setup repair                   161     setup
   Clock tree                     74      the tree and its hand-built trunk
   Slew and capacitance repair    15      Liberty limits, ``test_mode`` among
                                          them
   ============================== ======= ====================================

Not checked
===========

Only the slack and electrical checks of sign-off were run, and the flat
timing check (0 faults). DRC, LVS, antennas, IR drop, clocks, equivalence of
the new netlist and the layout pictures were not run again. Power was read
with the default activity, not from a simulation. The 3,148 hold buffers were
counted by the start of their paths (2,228 behind input ports, 297 behind
partition outputs) but not reviewed one by one. The bumps of run 08 were
reused. The partition's flow was not changed, since its repairs reported no
such nets.
