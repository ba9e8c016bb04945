==============================================================
Run 25: release 1.2, make signoff from a clean checkout
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
424192c with an empty build folder, 6 threads and the locked limits beside
it, so the lock check ran at every level. It rebuilt the partition and the
base top from the RTL to GDS, synthesized the patched copy of the top,
patched the routed base top, and ran the sign-off command on
``pcs_partition``, ``pcs_top`` and ``pcs_top_eco`` in that order, followed
by the project's own checks on the base and on the patched top. It took 97
minutes, while CI ran on a second clone beside it for the first 22. Every
level passed, and every project check passed, the proof of the routed
patched netlist equal to the patched RTL among them.

.. code-block:: text

   SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcs_top_eco: 31 passed; not applicable: antenna, rebuilt, record
   check_routed: 0 faults
   check_floorplan: die 529.15 x 169.83 um, 6 partitions, 4313 pins, utilization 46.0%
   OPEN  top_starting_utilization: 46.0% of band and west region, target 54%
   check_floorplan: 0 faults
   check_flat: 0 faults
   BENCH PASS    (four-state reset, partition latency, scan shift of both levels, reset bypass)
   check_floorplan: 0 faults      (patched top)
   check_flat: 0 faults           (patched top)
   BENCH PASS    (scan shift, reset bypass and four-state reset of the patched top)

Everything committed from this run was made from its own build folder after
it ended: ``runs/signoff.csv``, which the ``--record`` option wrote,
``25_release_excerpts.txt``, written by ``flow/signoff_excerpt.py`` from the
three reports, and the pictures in ``doc/images``. The four pictures of the
base were drawn by ``make image-partition image-routed image-top
image-routed-top`` and the patched top's by ``make image-routed-eco``, a
target added after this run (commit 079e260) that runs the base's recipe on
the patched DEF. The partition's two pictures came out the same as run 20's.

1. Changes since release 1.1
============================

The partition's RTL, flow and layout are those of release 1.1, and its
figures are the same as run 20's. The base top keeps the HB delay cells for
hold repair alone and buffers its ports with named cells (run 21), and its
tree hook times ``scan_en`` on ``pclk`` too. The hand-off top is the
patched one: ports leave reset disabled and ID reads 0x50435302. Run 24, the
first attempt at this release, failed the partition's gate simulation on a
testbench fault.

2. Figures
==========

The table gives the figures of the three levels from the sign-off reports
and the project's checks of this run, with release 1.1 (run 20) beside them.

.. table:: Figures of run 25
   :widths: auto

   ================================ ================= ================= ================= =================
   Figure                           pcs_partition     pcs_top           pcs_top_eco       Run 20
   ================================ ================= ================= ================= =================
   Setup slack, SS, mission         +51.4 ps          +86.6 ps          +86.4 ps          +51.4 / +85.9 ps
   Hold slack, FF, mission          +8.8 ps           +5.0 ps           +5.0 ps           +8.8 / +5.6 ps
   Setup slack, shift (SS / WC)     +1916.0 ps        +1899.4 ps        +1897.3 ps        +1916.0 / +1938.5
   Hold slack, shift (FF / BC)      +8.8 ps           +5.0 ps           +5.0 ps           +8.8 / +5.6 ps
   IR drop, worst rail              0.39%             2.24%             2.24%             0.39% / 2.24%
   Power at TT, workload            79.1 mW           483.5 mW          483.8 mW          79.1 / 483.6 mW
   Placed cells                     32,477            12,761            12,761            32,477 / 13,614
   SLVT share                       4.3%              1.0%              1.0%              4.3% / 1.5%
   Synthesized cells                28,149            6,541             6,547             28,149 / 6,541
   Mutants caught, all / control    29 / 30, 19 / 20  30 / 30, 20 / 20  30 / 30, 20 / 20  same
   Coverage, lines / branches       99.5% / 98.6%     99.1% / 98.0%     99.1% / 98.0%     same
   Port rate, workload              2496.6 Mb/s       2496.6 Mb/s       2497.6 Mb/s       2496.6 Mb/s
   ================================ ================= ================= ================= =================

The shift rows are the sign-off items ``setup/shift/SS`` and
``hold/shift/FF`` of the partition and ``setup/shift/WC`` and
``hold/shift/BC`` of both tops. Both tops' worst mission hold at FF and
shift hold at BC are the same port path (``pwdata[23]`` into the APB
bridge).

Across the hierarchy the flat timing of the patched top read +45.6 ps of
setup at SS and +5.0 ps of hold at FF (a port path against its budget; +9.5
ps between registers), with clock insertion of 321.7 to 378.6 ps at SS and
222.9 to 264.2 ps at FF, and skew of 30.6 ps across the hierarchy and
22.3 ps within each partition at SS (23.4 and 16.3 ps at FF). The base read
the same apart from +4.9 ps of port hold at FF. The base top's global routing
ended with 10 overflowed tracks and detailed routing with no violations at
every level.

Transmit latency was 4 cycles and receive latency 5 cycles in every one of
the seven bench runs of each top. The patched top's bench measured
1,042,022 transmit blocks and 495,663 receive blocks, the base's 1,040,062
and 486,418. The patched bench enables every port before traffic and runs
more cycles, so its counts are larger.

In shift mode the reset endpoints meet hold. The lines below are the hold
slacks in ns of the four reset endpoints of the patched top, from the
sign-off command's own shift-mode timing of this run
(``signoff/pcs_top_eco/timing/shift/BC/sta.tsv`` and ``.../WC/sta.tsv`` in
the build folder). The base's figures differ by less than 0.1 ps.

.. code-block:: text

   BC  slack  min  hold  0  0.033419  bridge_core_reset$_DFF_P_/D                      rst_n
   BC  slack  min  hold  0  0.035642  u_core_reset_sync.stage1$_DFF_P_/D               rst_n
   BC  slack  min  hold  0  0.006529  u_apb_bridge.u_reset_sync.stage1$_DFF_P_/D       presetn
   BC  slack  min  hold  0  0.023324  u_apb_bridge.u_core_reset_sync.stage1$_DFF_P_/D  presetn
   WC  slack  min  hold  0  0.118150  u_core_reset_sync.stage1$_DFF_P_/D               rst_n
   WC  slack  min  hold  0  0.119097  bridge_core_reset$_DFF_P_/D                      rst_n
   WC  slack  min  hold  0  0.031744  u_apb_bridge.u_reset_sync.stage1$_DFF_P_/D       presetn
   WC  slack  min  hold  0  0.065713  u_apb_bridge.u_core_reset_sync.stage1$_DFF_P_/D  presetn

3. ECO
======

The netlist comparison found the same 98 changed registers as run 23 (the
96 port enables and two ID bits), and the patch script copied their
next-state cones as 104 new cells. The script's own timing, with the
base's parasitics before and the patched layout extracted after, and the
sign-off figures are given below.

.. table:: Base and patched top, run 25
   :widths: auto

   ============================== ============== ==============
   Figure                         Base           Patched
   ============================== ============== ==============
   Setup slack, SS, sign-off      +86.6 ps       +86.4 ps
   Hold slack, FF, sign-off       +5.0 ps        +5.0 ps
   Setup slack, SS, ECO session   +85.4 ps       +85.4 ps
   Hold slack, FF, ECO session    +4.9 ps        +5.0 ps
   Patch paths, setup / hold      (none)         +136.8 / +45.4 ps
   Cells added / removed          (none)         104 / 104
   Cells moved / resized          (none)         0 / 0
   Nets rerouted                  (none)         642
   Router violations              0              0
   ============================== ============== ==============

.. code-block:: text

   eco cells added 104 removed 104 nets rerouted 434
   eco run time 8 s
   PASS  frozen       7 of 7 items passed, 71 s
     note: placement: frozen.except allows 104 changes
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  goals        6 of 6 items passed, 0 s
     cells_added pass 104 (at most 120), cells_removed pass 104 (at most 120),
     nets_rerouted pass 642 (at most 1000), cells_moved pass 0 (at most 0)

The script counts the 434 nets whose pins changed. The sign-off command
counts 642, with the neighbouring nets that the router rerouted. No patch
path needed a repair. From the patched netlist to the patched DEF and
merged GDS, ``make layout-eco`` took 51 s.

4. Hand-off
===========

``make handoff`` then ran on the same build folder in 24 s and passed. It
wrote 19 views and a manifest from the patched top and the partition, read
every hand-off SDC back at SS and FF in a clean session, the top's shift SDC
against the partition's shift views, and found no withdrawn macro. After
the run, ``make check-handoff-sdc-bad`` refused the bad SDC and the four
hand-off tests passed on this build.

.. code-block:: text

   read-back pcs_top.func.sdc at FF: pass, mode func written at SS, worst setup 293.9 ps, hold 4.8 ps, 6 notes
   read-back pcs_top.shift.sdc at FF: pass, mode shift written at SS, worst setup 2362.6 ps, hold 4.8 ps, 0 notes
   check_withdrawn: 20 views read, 0 name fakeregfile_128x64

5. Not run or not checked
=========================

- The register file's views are typical only, so slack through it, power
  and IR drop are estimates. The command adds the locked 2.0 mW of each
  register file to its Liberty power.
- The DRC deck ran on a sample of windows at each level, as the command
  draws them.
- The crossings check takes ``scan_en`` at 0, so paths along the chains are
  not searched there.
- Two mutants of the partition's draw survive (review row R-24).
- The reset bypass simulation checks the 23,015 flops that the mission reset
  sets, not the flops without a reset.
- The band's starting utilization stays open (run 22).
