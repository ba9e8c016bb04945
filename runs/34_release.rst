==============================================================
Run 34: release 1.4, make signoff from a clean checkout
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
d5d5d44 with an empty build folder, 8 threads and the locked limits beside
it, so the lock check ran at every level. It rebuilt the partition and the
top from the RTL to GDS, rewired the routed top by the ECO, and ran the
sign-off command on ``pcs_partition``, ``pcs_top`` and ``pcs_top_metal_eco``
in that order, followed by the project's own checks on the base top and on
the rewired top. It took 76 minutes, while CI ran on a second clone beside
it for the first 25. All three levels passed, and every project check
passed.

.. code-block:: text

   SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS pcs_top_metal_eco: 31 passed; not applicable: antenna, rebuilt, record
   check_routed: 0 faults
   check_floorplan: 0 faults   (base top and rewired top)
   check_flat: 0 faults        (base top and rewired top)
   spare_report: 0 faults      (partition, base top and rewired top)
   BENCH PASS    (four-state reset of the RTL and of the patched RTL, partition latency,
                  scan shift of the partition, the base top and the rewired top,
                  reset bypass of both tops)

Then ``make handoff`` wrote the hand-off views from the rewired top and read
every SDC back at SS and FF, and ``make check-handoff-sdc-bad`` refused the
faulty SDC. ``make records``, ``make pictures`` and the placed pictures'
targets (``image-partition`` and ``image-top``, which ``make pictures`` of
d5d5d44 left out) ran on the same build folder after the run ended.
Everything committed from this run was made there: ``runs/signoff.csv``,
which the ``--record`` option wrote, the records ``34_release_excerpts.txt``
(every check of the three sign-off reports and the project's flat, routed
and port-driver reports), ``34_release_exceptions.txt``,
``34_release_cells.txt``, ``34_release_drc_windows.txt``,
``34_release_spares.txt`` and ``34_release_masks.txt``, and the eight
pictures in ``doc/images``. Six of them came out byte for byte as the
committed ones, which were drawn from run 30's layout. The partition and
the base top of this run are release 1.3's: ``--record`` left every row of
both levels in ``runs/signoff.csv`` unchanged and added the rows of
``pcs_top_metal_eco``.

1. The change
=============

The patched RTL differs from ``rtl/`` in two registers of the bridge's core
side, as the equivalence checker listed them in the patch report:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (2):
     u_bridge_core.response_data[0]$_DFFE_PP_:data, u_bridge_core.response_error$_DFFE_PP_:data

The ECO rewired 12 pins on 10 nets from the binding in ``eco/``. Sign-off's
equivalence check then proved the rewired top's netlist equal, register by
register, to the patched RTL's synthesis (``equiv``, 6 of 6 items), and its
RTL check to the patched RTL (``rtl``, 6 of 6). The scratch
layout held 36,180 shapes of other wires within a window of 33.9 x 33.3 um,
and the router moved none of them.

.. code-block:: text

   eco rewired 12 pins on 10 nets
   held_wires: 10 nets to route, 36180 shapes held in a window of 33.9 x 33.3 um
   eco net eco_reply_error       2 loads  wire   13.8 um
   eco net eco_reply_data0       1 loads  wire   13.3 um
   eco net eco_reply_data0_n     1 loads  wire    0.3 um
   eco slack changed nets  setup SS   300.9 ps  hold FF    49.9 ps

The spare report of the rewired top gives each used spare's pins. Each spare
drives at most 13.8 um of wire, against the 48 um (2D) of the distance rule,
and its farthest load lies 13.6 um away, within D = 24 um.

.. code-block:: text

   west00   spare_west00_ao21        Y   eco_reply_error        wire   13.8 um  farthest pin  13.6 um
   west00   spare_west00_inv         Y   eco_reply_data0_n      wire    0.3 um  farthest pin   0.4 um
   west00   spare_west00_nand        Y   eco_reply_data0        wire   13.2 um  farthest pin  13.4 um
   3 of 98 spare logic cells used, 95 remain
   west00   remaining: nor, buf, xor, flop
   every logic cell of the other 13 clusters remains

The spare records were written again from this run's build after it ended,
by the report of a later commit that also names the cells that remain in a
cluster that a change has used. Their other lines are the same as those
that the run's own checks wrote.

The frozen check held ports, pins, pin order, outline, placement, base
layers, clock tree and 15 layers (V0, V3 to M9, V9 and the pad layer)
against the base top of the same run, and the goals held the counts of the
specification's section 14.2:

.. code-block:: text

   PASS  frozen       22 of 22 items passed
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10
   PASS  goals        7 of 7 items passed

The masks record compares the drawn shapes of every net of both routed tops:

.. code-block:: text

   masks changed: M1 V1 M2 V2 M3

Every one of the 382 shapes that the ECO added lies in a window that the
DRC deck checked (rows 14 to 16 of column 0 and row 16, 3.1 to 42.9 um in x
and 146.0 to 168.4 um in y). This was worked out once, by hand, from the
masks comparison and the DRC window record, and is not part of ``make
records``.

2. Function and tests
=====================

The patched testbench passed its seven runs on the patched RTL (bench, 11 of
11), on the synthesized and routed netlists from random start states
(gatesim, 14 of 14), with 30 of 30 mutants (2 others proved equivalent) and
20 of 20 control mutants caught, and 99.1% of lines and 98.0% of branches
covered. Both faults of the
ECO's configuration were caught:

.. code-block:: text

   PASS  faults       2 of 2 items passed
   bench figures: bench_port_rate_mbps 2497.6, bench_tx_latency_cycles 4, bench_rx_latency_cycles 5

Over the seven runs the patched bench measured 1,069,650 transmit blocks at
4 cycles and 517,891 receive blocks at 5 cycles (release 1.3's bench on the
base top: 1,039,401 and 493,734).

3. Figures
==========

The table gives the figures of the rewired top from its sign-off report,
with the base top of the same run beside it, which equals release 1.3's
(run 30).

.. table:: Figures of run 34
   :widths: auto

   ================================ ==================== ====================
   Figure                           Rewired top          Base top
   ================================ ==================== ====================
   Setup, func at SS                +127.1 ps            +127.1 ps
   Hold, func at FF                 +10.2 ps             +10.2 ps
   Setup, shift at WC               +1937.3 ps           +1937.3 ps
   Hold, shift at BC                +10.2 ps             +10.2 ps
   Flat setup / hold                +28.9 / +4.9 ps      +28.9 / +4.9 ps
   Insertion at SS                  320.4 to 375.2 ps    320.4 to 375.2 ps
   Skew, hierarchy / partition      28.5 / 19.8 ps       28.5 / 19.8 ps
   IR drop                          2.25%                2.25%
   Power                            486.1 mW             486.1 mW
   Wire length                      101,523 um           101,423 um
   Placed cells                     13,197               13,197
   Synthesized logic cells          6,546                6,544
   Cells of all levels              175,380              175,378
   DRC windows checked              181 of 901           181 of 901
   ================================ ==================== ====================

The synthesized count of the rewired top is that of the patched RTL's
synthesis, which its sign-off reads. The routed top holds the same placed
cells as the base, because the change is made by spares that were already
placed. The partition's figures are those of run 30 (setup +32.8 ps, hold
+8.6 ps, IR drop 0.39%, 79.5 mW).

4. Not run
==========

The DRC deck ran on 181 of the rewired top's 901 windows, the same windows as
the base top's. The hand-off's timing views of the top were written from the
rewired top alone. No ECO of the partition was made or needed.

5. Records written after the run
================================

Some records of this run were written again, or first, from its build
folder after the run, by the record and picture targets of later commits,
and nothing was rebuilt for them.

``34_release_digests.txt`` gives the sha256 of the final DEF and GDS of the
partition, the base top and the rewired top (``make digests``). Each GDS
also has an undated digest, taken with its write times set to zero. The
DEF and GDS digests equal those that the three sign-off reports list for
the same files among their inputs.

``34_release_cells.txt`` was written again with the rewired top's sign-off
report and netlist, so that it gives the count of the block as handed off,
6 x 28,139 + 6,546 = 175,380. Its first version had taken the base top's
report and gave release 1.3's count, 175,378, beside the rewired top's
figures in the table of section 3.

The README's picture of the routed top and the ECO's picture in the
specification's section 14.3 were drawn again from this build
(``image-routed-top`` and ``image-eco``). The first now draws the rewired
top, which is the top as handed off, where it drew the base top. The second
marks the three spares of the binding and only the wiring that the ECO
added, where it marked every spare on the changed nets, the west cluster's
unused ones among them, and the whole wiring of each changed net. The other
six pictures were not drawn again.
