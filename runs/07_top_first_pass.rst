====================================
Run 07: top level, placement to GDS
====================================

The top was taken from placement through clock tree, routing and GDS on the
routed partition of run 06, and the whole sign-off ran on it. The stages
below decided the flow. Each was judged at placement or global route before
detailed routing.

South strip
===========

After detailed placement the lane port buffers sat on average 11.5 um from
their pins, against 1.25 um after global placement, because the legalizer
treats a soft blockage as hard. The blockages over the channels and the south
strip are now removed after global placement, which brought the distance to
0.53 um.

Band congestion
===============

Global routing at placement overflowed by 7,928 tracks, all horizontal in the
3.78 um band (tightest spot 138%). The band's M6 straps (0.288 um every
2.16 um) and about 11,000 um of new scan wiring crowded it. Narrow M6 straps
(0.16 um every 4.32 um) brought the overflow to 2,654, and two more band rows
to 93. Global routing after the tree still ended at 1,029, and the detailed
router finished with 0 violations. The band and west region then start at
46.0% instead of 54%, which stays open.

Clock tree
==========

A tree built from one tap net gave 794 to 858 ps of latency, 42 levels and
2 ns of slew, because the placed partition views had no tree inside and gave
each partition clock pin 2.1 to 2.8 pF. With views of the routed partition
and a placed SLVT trunk along the south strip to a tap at x = 265.5 um, every
partition pin is 2.5 partition pitches of wire and the same buffers away.
Two feeds rise in the channels to the band. Matching the band and partition
arrivals with repeaters took the flat skew at SS from 70.2 to 36.9 ps and
then to 29.8 ps.

Power grid and IR drop
======================

The first sign-off read 8.05% on VDD (56 mV at u_partition_4) and 7.62% on
VSS against 2.5%. Denser M7 and M8 fixed the partition middles, after which
VSS peaked in the south strip 45 um from the nearest pad row. M9 and M5 were
made denser as well. The final grid has M7 at 0.544 um every 2.75 um and M8
and M9 at 2.0 um every 7.14 um for each net. Straps of 1.088 um on M7 broke
the deck's maximum width (M7.W.2, 191 markers), and M8 straps 0.5 um apart
broke the wide-wire spacing (65 router violations), so both were set back.
The straps are spread evenly rather than added over the SRAM stacks, because
sign-off loads each partition along its middle.

GDS merge
=========

The first merge drew every standard cell of the partition twice, and LVS
reported that the partition is not drawn as in its library. The merge now
keeps one copy of each cell, and a via that the two levels draw differently
gets a copy of its own. DRC then showed no marker and LVS passed.

Scan order
==========

The top's clk flops first stood at the head of chains 0 to 14, ahead of the
partitions, and equivalence reported 15 partition scan inputs that differ
from the RTL. They now stand at the tail of each chain, so the partition pins
keep their RTL connections and only the scan outputs change.

.. table:: Top level before and after
   :widths: auto

   ============================ ================ ==================
   Figure                       First routed     Final
   ============================ ================ ==================
   IR drop, VDD / VSS           8.05% / 7.62%    1.94% / 2.24%
   Flat skew, SS                70.2 ps          29.8 ps
   Insertion, SS                794 to 858 ps    322 to 378 ps
   Router violations            444              0
   ============================ ================ ==================
