=======================================================
Run 17: release 1.0, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
d1b802e with an empty build folder, 6 threads and the locked limits beside
it, so the lock check ran. It rebuilt the partition and the top from the RTL
to GDS, ran the sign-off command on the partition and then on the top, and
then the project's own checks, in 45 minutes. Both levels passed, and every
project check passed. The ``--record`` option wrote the figures to
``runs/signoff.csv`` in that clone, and that file was not committed.

.. code-block:: text

   SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_routed: 0 faults
   check_floorplan: die 529.15 x 169.83 um, 6 partitions, 4313 pins, utilization 46.0%
   OPEN  top_starting_utilization: 46.0% of band and west region, target 54%
   check_floorplan: 0 faults
   check_flat: 0 faults
   BENCH PASS    (four-state reset, partition latency, scan shift of both levels, reset bypass)

1. Figures
==========

The table gives the figures of both levels from the sign-off reports and the
project's checks of this run. They equal those of run 15 (commit 0d1f4a8),
whose design and flow are the same. The later commit adds bench scenarios
(run 16), records and the CI entry's package install.

.. table:: Figures of run 17
   :widths: auto

   ================================ ================= =================
   Figure                           pcs_partition     pcs_top
   ================================ ================= =================
   Setup slack, SS, mission         +31.4 ps          +138.4 ps
   Hold slack, FF, mission          +9.9 ps           +7.3 ps
   Setup slack, SS, shift           +1948.4 ps        +2183.5 ps
   Hold slack, FF, shift            +9.9 ps           +7.3 ps
   IR drop, VDD / VSS               0.39% / 0.39%     1.95% / 2.25%
   Power at TT, workload            79.4 mW           485.7 mW
   Placed cells                     32,335            13,462
   SLVT share                       2.9%              1.3%
   Die                              76.518 x 159.57   529.146 x 169.83
   ================================ ================= =================

Across the hierarchy the flat timing of both levels read +28.0 ps of setup
at SS and +6.3 ps of hold at FF (a port path), with clock insertion of
321.6 to 376.9 ps at SS and 221.6 to 261.5 ps at FF, and skew of 29.4 ps
across the hierarchy and 20.7 ps within each partition at SS. The top's global
routing ended with 417 overflowed edges, all in the band, and detailed
routing with 0 violations.

The committed ``runs/signoff.csv``, the report excerpts in
``17_release_excerpts.txt`` and the routed pictures
``doc/images/pcs_partition_routed.png`` and ``doc/images/pcs_top_routed.png``
were not made from this run. They were made from run 15's build folder and
committed in d1b802e, the commit that this run checked out, and
``17_release_excerpts.txt`` is a copy of run 15's excerpts. Excerpts written
afterwards by ``flow/signoff_excerpt.py`` from this run's own reports equal
that file except for the folder named in the two DRC lines, and every figure
of the table above was read from this run's reports.

2. Hand-off
===========

``make handoff`` then ran on the same build folder and passed. It wrote 17
views and their list, read every hand-off SDC back at SS and FF in a clean
session, and found no withdrawn macro.

.. table:: Hand-off views of run 17
   :widths: auto

   ======================== ========== ======================================
   View                     Kind       Bytes
   ======================== ========== ======================================
   pcs_top.gds              GDS        68,742,518
   pcs_top.lef              LEF        704,602
   pcs_partition.lef        LEF        132,120
   pcs_top_SS / TT / FF.lib Liberty    11,747,222 / 11,451,984 / 11,157,268
   pcs_partition_SS/TT/FF   Liberty    2,161,829 / 2,147,562 / 2,170,062
   pcs_top.v                netlist    1,510,455
   pcs_partition.v          netlist    3,980,275
   pcs_top.spef             SPEF       16,989,927
   pcs_partition.spef       SPEF       34,041,977
   pcs_partition.func.sdc   SDC        381,442
   pcs_partition.shift.sdc  SDC        382,209
   pcs_top.func.sdc         SDC        1,861,119
   pcs_top.shift.sdc        SDC        1,866,229
   ======================== ========== ======================================

.. code-block:: text

   read-back pcs_partition.func.sdc at SS: pass, mode func written at SS
   read-back pcs_partition.shift.sdc at FF: pass, mode shift written at SS, worst setup 2192.0 ps, hold 10.0 ps, 0 notes
   read-back pcs_top.func.sdc at FF: pass, mode func written at SS, worst setup 312.5 ps, hold 6.9 ps, 6 notes
   read-back pcs_top.shift.sdc at FF: pass, mode shift written at SS, worst setup 2512.5 ps, hold 6.9 ps, 2 notes
   check_withdrawn: 18 views read, 0 name fakeregfile_128x64

The top's six notes are the two reset ports, which have no input delay and
are bounded by ``set_max_delay``, the two unread address bits ``paddr[1:0]``,
and the two synchronizers' first stages, which are timed for setup only.

3. Not run or not checked
=========================

- The register file's views are typical only, so slack through it, power
  and IR drop are estimates. The command adds the locked 2.0 mW of each
  register file to its Liberty power.
- The DRC deck ran on a sample of windows (36 of 128 in the partition, 181
  of 901 at the top), as the command draws them.
- The crossings check takes ``scan_en`` at 0, so paths along the chains are
  not searched there. The two shift-mode crossing entries of the top pass on
  their written reasons.
- Hold from ``rst_n`` and ``presetn`` in shift mode is excepted on the test
  program's rule that a reset changes only in a shift cycle. Without the
  exception the bypass path to ``bridge_core_reset`` misses hold by about
  26 ps at FF, a figure from a timing session outside this run that no
  record holds.
- The partitions' timing views carry no arc for ``scan_en``, so the top's
  sign-off does not time it into the partitions. The flat timing does.
- The top's mutants left two survivors (29 of 30 and 19 of 20), described
  in run 16. The partition's own draw left five (28 of 30 and 17 of 20):
  in the receive scheduler's extra grant, the block lock's header count (two),
  the transmit FIFO's deletion select and the descrambler's input enable. No
  test was added for these five in this release.
