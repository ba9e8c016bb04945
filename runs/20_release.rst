=======================================================
Run 20: release 1.1, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
6017798 with an empty build folder, 6 threads and the locked limits beside
it, so the lock check ran. It rebuilt the partition and the top from the RTL
to GDS, ran the sign-off command on the partition and then on the top, and
then the project's own checks, in 54 minutes while CI ran beside it on the
same machine. Both levels passed, and every project check passed.

.. code-block:: text

   SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_routed: 0 faults
   check_floorplan: die 529.15 x 169.83 um, 6 partitions, 4313 pins, utilization 46.0%
   OPEN  top_starting_utilization: 46.0% of band and west region, target 54%
   check_floorplan: 0 faults
   check_flat: 0 faults
   BENCH PASS    (four-state reset, partition latency, scan shift of both levels, reset bypass)

Everything committed from this run was made from its own build folder after
it ended: ``runs/signoff.csv``, which the ``--record`` option wrote,
``20_release_excerpts.txt`` and the four pictures in ``doc/images``, drawn
from this run's DEFs by ``make image-partition image-routed image-top
image-routed-top``. The excerpts were first written by a version of
``flow/signoff_excerpt.py`` that kept only the SS and FF timing items, so
they held no line of the top's shift mode, which is timed at WC and BC. They
were regenerated from this run's two reports by the corrected script of
commit 2db31ca, which lists every mode and corner that a configuration
names and fails when one of them has no setup or hold item.

1. Changes since release 1.0
============================

The RTL is unchanged. The partition's MAC pins run in bit order along its
north edge (run 18), the top allows the HB delay cells, the partition's
shift-mode views time the top's shift mode, the shift mode times the resets
as tester inputs, the flat check fails on negative port paths, and the
testbench adds the directed tests and start-up of review rows R-16 to R-18.
Run 19, the first attempt at this release, failed the partition's gate
simulation on two faults of the testbench.

2. Figures
==========

The table gives the figures of both levels from the sign-off reports and the
project's checks of this run, with release 1.0 (run 17) beside them.

.. table:: Figures of run 20
   :widths: auto

   ================================ ================= ================= =================
   Figure                           pcs_partition     pcs_top           Run 17
   ================================ ================= ================= =================
   Setup slack, SS, mission         +51.4 ps          +85.9 ps          +31.4 / +138.4 ps
   Hold slack, FF, mission          +8.8 ps           +5.6 ps           +9.9 / +7.3 ps
   Setup slack, shift (SS / WC)     +1916.0 ps        +1938.5 ps        +1948.4 / +2183.5
   Hold slack, shift (FF / BC)      +8.8 ps           +5.6 ps           +9.9 / +7.3 ps
   IR drop, VDD / VSS               0.39% / 0.39%     1.94% / 2.24%     0.39%; 1.95 / 2.25%
   Power at TT, workload            79.1 mW           483.6 mW          79.4 / 485.7 mW
   Placed cells                     32,477            13,614            32,335 / 13,462
   SLVT share                       4.3%              1.5%              2.9% / 1.3%
   Mutants caught, all / control    29 of 30, 19 of   30 of 30, 20 of   28 and 17 of the
                                    20                20                partition, 29 and
                                                                        19 of the top
   Coverage, lines / branches       99.5% / 98.6%     99.1% / 98.0%     top 99.1% / 98.0%
   ================================ ================= ================= =================

The shift rows are the sign-off items ``setup/shift/SS`` and
``hold/shift/FF`` of the partition and ``setup/shift/WC`` and
``hold/shift/BC`` of the top. The top's worst shift-mode hold at BC is the
same port path as its mission-mode hold at FF (``pwdata[30]`` into the APB
bridge), so both read +5.6 ps.

Across the hierarchy the flat timing read +45.6 ps of setup at SS and +5.9 ps
of hold at FF (a port path, ``pwdata[30]`` into the APB bridge), with clock
insertion of 321.0 to 377.8 ps at SS and 222.1 to 263.2 ps at FF, and skew
of 30.6 ps across the hierarchy and 22.3 ps within each partition at SS.
The top's global routing ended with 2 overflowed tracks against 417 in run
17, hold repair added 712 cells after the clock tree and 1,027 after global
routing against 1,764 and 308, and detailed routing ended with no
violations at both levels. The workload ran at 2496.6 Mb/s a port, and the
latencies were 4 cycles on transmit over 970,973 blocks and 5 cycles on
receive over 455,421 blocks, in the seven runs of the top's bench.

In shift mode the reset paths that the dropped exceptions had hidden now
meet hold. The lines below are the hold slacks in ns of the four reset
endpoints, taken from the sign-off command's own shift-mode timing of this
run (``signoff/pcs_top/timing/shift/BC/sta.tsv`` and ``.../WC/sta.tsv`` in
the build folder).

.. code-block:: text

   BC  slack  min  hold  0  0.042763  u_core_reset_sync.stage1$_DFF_P_/D               rst_n
   BC  slack  min  hold  0  0.074028  bridge_core_reset$_DFF_P_/D                      rst_n
   BC  slack  min  hold  0  0.010042  u_apb_bridge.u_reset_sync.stage1$_DFF_P_/D       presetn
   BC  slack  min  hold  0  0.019979  u_apb_bridge.u_core_reset_sync.stage1$_DFF_P_/D  presetn
   WC  slack  min  hold  0  0.129940  u_core_reset_sync.stage1$_DFF_P_/D               rst_n
   WC  slack  min  hold  0  0.197963  bridge_core_reset$_DFF_P_/D                      rst_n
   WC  slack  min  hold  0  0.038194  u_apb_bridge.u_reset_sync.stage1$_DFF_P_/D       presetn
   WC  slack  min  hold  0  0.050404  u_apb_bridge.u_core_reset_sync.stage1$_DFF_P_/D  presetn

Release 1.0's layout timed with the same constraints had missed hold there
by 43.8 ps at SS and 41.3 ps at FF (``rst_n`` to ``u_core_reset_sync.stage1``).
Those two figures come from a timing session on run 17's layout that no
record holds. Row ``17r_shift_reset_hold`` of ``runs.csv`` lists them as
such.

3. Hand-off
===========

``make handoff`` then ran on the same build folder and passed. It wrote 19
views, the partition's shift-mode Liberty at SS and FF among them, read
every hand-off SDC back at SS and FF in a clean session, and found no
withdrawn macro. ``make check-handoff-sdc-bad`` refused the bad SDC, and the
six hand-off tests passed on this build.

.. code-block:: text

   read-back pcs_top.shift.sdc at FF: pass, mode shift written at SS, worst setup 2609.7 ps, hold 5.8 ps, 0 notes
   read-back pcs_top.func.sdc at FF: pass, mode func written at SS, worst setup 298.8 ps, hold 5.8 ps, 6 notes
   check_withdrawn: 20 views read, 0 name fakeregfile_128x64

4. Not run or not checked
=========================

- The register file's views are typical only, so slack through it, power
  and IR drop are estimates. The command adds the locked 2.0 mW of each
  register file to its Liberty power.
- The DRC deck ran on a sample of windows, as the command draws them.
- The crossings check takes ``scan_en`` at 0, so paths along the chains are
  not searched there.
- Two mutants of the partition's draw survive (review row R-16).
- The band's starting utilization stays open (run 18).
- Release 1.0's shift-mode reset miss (43.8 and 41.3 ps) was not measured
  again in a recorded session.
