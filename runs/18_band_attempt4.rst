=================================================
Run 18: band at 54% with the MAC pins spread out
=================================================

This is the fourth attempt at the top's starting utilization. Each
partition's transmit and receive MAC pins were placed in bit order along the
whole north edge, transmit bit i beside receive bit i, 0.968 um a pair, where
the pin placer had put them in 12 to 14 um groups. The top's MAC pins stand
over them, and the band script puts each retiming register on its pin's x.
The band was sized for 54% (13 rows, 55.6% of band and west region) as in
runs 11 and 12, and three layout runs (18a to 18c) were judged at global
routing after the clock tree. A control run with the release scripts and the
grouped pins on the same 13 rows gives the reference for this router
version. All runs used 6 threads.

1. Demand with the new pins
===========================

The table gives the nets that cross a vertical cut of the band, by class,
from ``flow/pcs_top/band_demand.py`` on each placed DEF at 54%.

.. table:: Nets crossing a cut of the band at 54%
   :widths: auto

   ================ ================= =================
   Class            Grouped pins,     Spread pins,
                    mean / peak       mean / peak
   ================ ================= =================
   Scan             44.2 / 63         45.8 / 64
   Access bus       29.6 / 55         27.0 / 52
   Reset            2.8 / 6           2.9 / 5
   Config / status  15.9 / 45         19.6 / 45
   MAC              18.3 / 77         28.1 / 66
   Other            12.9 / 32         9.0 / 30
   All              124.6 / 178       133.5 / 177
   ================ ================= =================

The peak over the MAC groups fell, but the mean rose. With the retiming
registers spread over the whole partition span, the register slices' logic
(configuration, status and the access bus's read return) is placed between
them and its nets grow longer. The script's MAC class takes in some of these
nets, since it labels logic by its nearest register. The total wire length
after global routing rose from 138,150 um to 158,167 um.

2. Runs
=======

Run 18a spread the pins and kept every other setting. Hold repair put 1,350
buffers in after the clock tree and 2,876 more after global routing, nearly
all between a MAC input pin and its transmit retiming register. With the
register now right under its pin, each of the 462 transmit bits needs about
40 ps of hold delay at FF, which the input delay of 0 ps against the mean
clock arrival and the 5% derate on the clock paths ask for, and BUFx2 gives
12 ps. The same run with the mission-mode reset exceptions back in the
layout's repair (``18a_reset_exceptions`` in ``runs.csv``) gave 4,439
tracks, so the reset change is not the cause.

Run 18b allowed the HB delay cells. The pattern meant to free them alone
matched nothing, so every xp size was allowed, and the port buffers became
HB1xp67. Hold cells fell to 674 and 816.

Run 18c allowed the HB cells alone (other xp sizes barred by name). Hold
cells were 536 and 1,495, and the port buffers again mostly HB1xp67.

.. table:: Global routing of the band at 54%
   :widths: auto

   ============================= ========== ========== ========== ==========
   Figure                        Control    18a        18b        18c
   ============================= ========== ========== ========== ==========
   Overflow, total (tracks)      3,432      4,547      2,761      3,197
   Overflow on M2 / M4 / M6      927 /      1,234 /    846 /      875 /
                                 1,362 /    1,926 /    1,031 /    1,414 /
                                 1,143      1,386      882        907
   Tightest area, use / capacity 129%       128%       130%       125%
   Wire length, um               138,150    158,167    151,615    150,422
   Hold cells, tree / routing    1,535 / 0  1,350 /    674 / 816  536 /
                                            2,876                 1,495
   Setup / hold after the tree   +58.0 /    +57.3 /    +14.2 /    +41.4 /
                                 +6.5 ps    +6.2 ps    +6.1 ps    +6.7 ps
   ============================= ========== ========== ========== ==========

The overflow is horizontal in every run and lies in the band's seven gcell
rows. In run 18c the overflowed tracks by 20 um of x (the congestion map of
the router's report) peak over partitions 1, 2 and 3, at 140 to 160 um, 220
to 260 um and 300 to 340 um, where the slices' logic sits. M2, M4 and M6 all
overflow by similar amounts, so moving the access bus to M6 would only move
the overflow. Over the partitions only M7, which runs north to south, is
free, so the scan links can leave the band only by the south strip, which
run 12 tried and withdrew. Neither change was therefore made.

The picture ``images/18_band_54_partition3.png`` shows the band of run 18c
over partition 3 (x from 315 to 345 um). Registers fill the lower six rows,
and port buffers and hold cells the upper ones.

3. Outcome
==========

No run brought the band at 54% near the release's 417 overflowed tracks, so
none was routed in detail. The best figure at 54% is run 18b's 2,761 tracks,
with every xp size allowed; with the flow's own cell rules it remains run
11's 3,144. What limits the band is its horizontal tracks: at 13 rows the
wiring of the register slices, the scan links and the access bus, with the
MAC inputs' hold cells, needs more than M2, M4 and M6 offer. The pending row
stays, with four attempts.

The spread pins and the HB cells were kept for the frozen outline. There the
top's global routing ended with 2 overflowed tracks against 417 in the
release, detailed routing with no violations, and 1,739 hold cells against
2,072. The partition was signed off with its new pins (run 19).

4. Not checked
==============

Run 18b's cell rules were not intended, and its result is listed only as a
figure. No run at 54% was routed in detail or timed after routing. The
congestion map was read from the router's report as a table, not drawn.
