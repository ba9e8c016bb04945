====================================================
Run 11: band demand at 54%, MAC registers over pins
====================================================

The top was placed with the north band sized for the starting utilization of
54% and judged at global routing after the clock tree, with the scripts of
commit d3bf7ba. This run measures what crosses the band and takes the MAC
bits out of it. It is the second attempt at the band's utilization, after the
two routing rows of run 07.

Band sized for 54%
==================

The band's cells, scan twins and taps take 1,033 um2 and the west region's
102 um2. At 54% the band needs 3.62 um over the core width of 528.12 um,
which lies between 13 rows (3.51 um) and 14 rows (3.78 um). Rounded up, the
band and the 32.4 um west region start at 51.9%, outside the floorplan
check's window of 52% to 56%. Rounded to the nearest row, they start at
55.6%, inside it. The band was therefore judged at 13 rows, with the west
region unchanged. The outline for these runs is 529.2 x 169.02 um with the
core's top edge at 168.48 um. The band's wiring runs from the partitions'
top edge (164.7 um) to the die edge (169.02 um), 4.32 um in all.

Tracks across the band
======================

The horizontal tracks that one vertical cut through the band crosses are
listed below. The figures come from the pitches of the technology LEF, the
supply wiring in the placed DEF (M2 rails on every row edge, M6 straps of
0.16 um at 165.21 and 167.37 um) and the router's layer adjustment of 0.25.

.. table:: Horizontal tracks across the band at 54%
   :widths: auto

   ======= ========= ====== ============ ========================
   Layer   Pitch, um Tracks Supply takes After the 0.25 derating
   ======= ========= ====== ============ ========================
   M2      0.036     120    14           79
   M4      0.048     90     0            67
   M6      0.064     67     8            44
   Total                                 190
   ======= ========= ====== ============ ========================

The band of 4.32 um (the frozen outline) offers about 229 by the same count.

Crossing demand by net class
============================

``flow/pcs_top/band_demand.py`` reads the placed DEF, follows each net
through buffers and inverters to its class, and counts the nets whose pins
in the band span a vertical cut, at every micron east of the west region. A
register's scan input is counted as scan wiring from the nearest pin of its
net. The figures below are from the placement of this run's starting point
(scripts of commit d3bf7ba, band at 54%).

.. table:: Nets crossing a cut of the band, by class
   :widths: auto

   ================ ====== ========== ========== ============ =================
   Class            Nets   Length, um Mean cross Peak cross   Peak at x, um
   ================ ====== ========== ========== ============ =================
   Scan             2,353  23,787     45.5       67           191
   Access bus       736    15,908     30.4       61           21
   Reset pipeline   97     1,597      3.1        7            17
   Config / status  907    8,678      16.6       44           117
   MAC              4,597  16,890     32.3       90           251
   Clock            2      528        1.0        1            8
   Other            2,702  7,238      13.8       32           15
   All              11,394 74,626     142.6      207          163
   ================ ====== ========== ========== ============ =================

Within the scan class, the partition-to-partition links and the returns to
the scan outputs average 33.6 nets across a cut (peak 50), scan_en's tree
5.5 (peak 10) and the port links about 1. Within the MAC class, 23 of the
32 come from the wires between each retiming register, its inverter and its
port buffer, and the rest from the register to the partition pin or top pin.
The peak of 207 against 190 tracks, before the cells' own M2 use, is the
cause of the overflow. MAC demand peaks over the partitions' MAC pins, which
lie 0.2 um apart in 12 to 14 um wide groups (receive data at 62.9 to 75.0 um
and transmit data at 28.6 to 42.9 um in the partition).

Cause and fix
=============

The placer spread each partition's 155 MAC registers over the whole
partition span, so that every MAC bit ran some 18 um along the band from its
partition pin to its register and back to its top pin, which shares the
partition pin's x. The band script now puts each MAC retiming register on
the x of its partition pin, in the row where it lands closest, with ten free
sites after it for its inverter and port buffer, before the band registers
are held and the logic is placed again. The expected gain was about 20 of
the 32 MAC nets across a cut, and most of the overflow over the MAC groups.

Results
=======

Global routing of the starting point stopped on its overflow, with 12.48%
of 2,760,250 routing resources in use and 7,840 overflowed tracks. Its
tightest area, (249.7, 166.4) to (251.9, 169.0) um, asked for 131% of what
detailed routing can fill, and 1.3% of the die was above 100%. With the MAC
registers over their pins, 8.79% of 2,759,883 resources were in use with
3,144 overflowed tracks, and the tightest area, (249.7, 163.0) to
(251.9, 165.3) um, asked for 127%, with 0.8% of the die above 100%. The
router's lines are kept in the tool log excerpt "Run 11: global routing of
the band at 54%".

The overflow is horizontal in every case and lies in the band's seven gcell
rows. It remains highest over the MAC groups of partitions 2, 3 and 4
(x = 198 to 264, 330 to 352 and 374 to 396 um). The measured MAC demand fell
from a mean of 32.3 to 22.3 nets across a cut, but its peak only from 90 to
86. Each receive group needs some 150 um of row for 77 registers, inverters
and port buffers over 12 um of pins, so in a band of 13 rows the registers
still spread to about 20 um and the bits still jog. Setup and hold below are
the flow's figures after the clock tree and its repair, because global
routing stopped on the overflow and gave none.

.. table:: Band at 54% before and after
   :widths: auto

   ================================== ================ =====================
   Figure                             Scripts d3bf7ba  MAC registers on pins
   ================================== ================ =====================
   Overflow, total / horizontal       7,840 / 7,840    3,144 / 3,144
   Overflow on M2 / M4 / M6           2,168 / 3,249 /  826 / 1,377 / 941
                                      2,423
   Worst band gcell edge (use / cap)  150%             156%
   Tightest area, use / capacity      131%             127%
   Band crossing, mean / peak         142.6 / 207      131.5 / 200
   Setup WNS after placement          -91.6 ps         -130.1 ps
   Setup / hold WNS after clock tree  +44.9 / +6.1 ps  +16.7 / +6.3 ps
   ================================== ================ =====================

The same change on the frozen outline (band of 4.32 um) gave 551 tracks of
overflow after the clock tree against 568 with the scripts of d3bf7ba, setup
+49.4 ps against +21.3 ps and hold +5.2 ps against +6.0 ps, so it is kept in
the band script.

Not checked
===========

No congestion picture was made. The band at 54% was not routed in detail,
because global routing overflowed. The change on the frozen outline was
judged at global routing only, and neither its detailed routing nor a
sign-off has been run with it. At 54% about 90 um2 of band logic was
legalized into the channels and strips (the placement reported 1,204 um2 of
cells in band and west region, against 1,292 um2 with the band of 4.32 um),
and the vertical wiring on M3 nearly tripled. That
was seen and not pursued further.
