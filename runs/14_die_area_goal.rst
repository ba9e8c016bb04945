============================================
Run 14: top die area one hundredth too large
============================================

``make signoff`` ran on a fresh clone of commit b8540d3 with an empty build
folder, 6 threads and the locked limits beside it, in 45 minutes. The
partition passed as in run 13. The top passed 28 checks, the scan outputs of
run 13 among them, and failed one goal. The project's scan shift simulation
of the top then stopped on one chain, and the checks after it did not run.

.. code-block:: text

   SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  goals        1 of 2 items passed
           fail die_area_um2: 89874 (at most 89874)
   SIGNOFF FAIL pcs_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record
   chain 12: broken, net _02040_ after 2744 flops reaches nothing
   BENCH FAIL: 1 of 16 chains

Die area
========

The locked goal holds the top's die to 89,874 um2, the area of the frozen
outline of 529.2 x 169.83 um as rounded, while that outline covers
89,874.04 um2. The die is now one site narrower, 529.146 um, taken from the
east strip beyond the last partition, and covers 89,864.9 um2. The partition
row, the band, the pins and the bumps do not move.

Scan shift of the top
=====================

Repair had put two clock inverters (CKINVDCx20) into chain 12 between its
last flop and the port buffer. The chain tracer of the shift simulation and
the partition's floorplan check followed only BUF, HB and INV cells, so the
chain seemed to end there. Both now follow clock inverters as well. With
that, the shift simulation of this run's netlists passed every chain, and
the reset bypass simulation passed too.

.. table:: Run 14 against run 13
   :widths: auto

   ============================ ============== ==============
   Figure                       Run 13         Run 14
   ============================ ============== ==============
   Top checks failed            5              1 (goals)
   Top setup at SS              not kept       +115.7 ps
   Top hold at FF               not kept       +4.2 ps
   Top die                      529.2 x 169.83 529.2 x 169.83
   ============================ ============== ==============
