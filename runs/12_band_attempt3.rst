===================================================
Run 12: scan links along the south strip
===================================================

The third attempt at the band's utilization started from run 11 (MAC
registers over their pins) on the same band of 13 rows (55.6% of band and
west region) and was judged at global routing after the clock tree.

Cause and fix
=============

After run 11 the scan wiring was still the largest class in the band, 44.0
nets across a cut on average and 61 at the peak. The RTL links each
partition chain to one two partitions further east, and every chain returns
from partition 4 or 5 to its scan output on the west edge, so about thirty
scan wires cross every point of the band while the south strip carries
almost no horizontal wiring. The partitions block M1 to M6 only, so a wire
can drop over a partition on M7.

Each scan link longer than half a partition pitch (44 um) was given a
repeater (BUFx4f) in the south strip under its driver and another under its
load, so that it drops on M7, runs along the strip and rises again, and the
scan outputs were placed low on the west edge beside the strip. The stitch
script inserted 50 such links. The expected gain was about 30 tracks across
every cut of the band.

Results
=======

The band's scan demand fell as expected, but global routing overflowed more
than in run 11. It used 10.06% of 2,759,994 routing resources with 5,294
overflowed tracks, and its tightest area, (337.4, 163.0) to
(339.7, 165.3) um, asked for 142% of what detailed routing can fill, with
0.9% of the die above 100%. The router's lines are kept in the tool log
excerpt "Run 12: global routing with the scan links in the strip".

The scan links themselves left the band (65 um of their global routes lie
there), but the horizontal routes of the other nets in the band grew from
76,952 um to 81,064 um. The longer links failed setup by up to 310.8 ps after
placement. Repair then inserted 932 buffers instead of 592, and after the
clock tree resized 7,741 cells instead of 3,611. The band's logic was
placed and sized around those paths, and the tightest area moved to the
receive MAC group of partition 3.

.. table:: Band at 54% before and after
   :widths: auto

   ================================== ================== ==================
   Figure                             Run 11             Scan links in strip
   ================================== ================== ==================
   Overflow, total / horizontal       3,144 / 3,144      5,294 / 5,294
   Overflow on M2 / M4 / M6           826 / 1,377 / 941  1,437 / 2,218 /
                                                         1,639
   Worst band gcell edge (use / cap)  156%               200%
   Tightest area, use / capacity      127%               142%
   Band crossing, mean / peak         131.5 / 200        115.3 / 193
   Scan crossing, mean / peak         44.0 / 61          25.3 / 43
   Setup WNS after placement          -130.1 ps          -310.8 ps
   Setup / hold WNS after clock tree  +16.7 / +6.3 ps    +56.0 / +6.2 ps
   ================================== ================== ==================

The change was withdrawn from the pin and stitch scripts.

Outcome
=======

Three attempts have now been made: two routing rows (run 07), the MAC
registers over their pins (run 11) and the scan links along the south strip
(run 12). None brought the band at 54% to zero overflow. The best figure at
54% is run 11's 3,144 tracks. What limits it is the MAC groups: each
partition brings 77 receive and 78 transmit bits to pins 0.2 um apart in 12
to 14 um, and their registers, inverters and port buffers need about 20 um
of a 13-row band each, over which the access bus (30 nets), the status and
configuration wiring (17) and the scan links (44) must still pass. The two
routing rows stay, and the top's starting utilization of 46.0% stays open.

Not checked
===========

The scan links were not timed in shift mode, and no variant with links
repeated on a lower drive or with setup margins left for them was tried.
Moving the access bus to M6 alone was not tried. No congestion picture was
made, and nothing at 54% was routed in detail.
