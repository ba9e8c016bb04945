====================================================================
Run 48: release 1.6's first part, make signoff from a clean checkout
====================================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit 6604750 with an empty build folder and the locked limits beside it.
It rebuilt the partition and the top from the RTL to GDS at 888.9 ps and
ran the sign-off command on ``pcs_partition`` and ``pcs_top`` in the three
modes ``func``, ``func_1g25`` and ``shift``, followed by the project's own
checks. It took 60 minutes (3,624 s). Mutant and coverage runs of the testbench
shared the machine in its first minutes, and CI (run 49) in its last 16. Both levels end open on the grade's two
timing items, which stand in ``signoff/pending``, and every other check
passed.

.. code-block:: text

   SIGNOFF OPEN pcs_partition (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN pcs_top (not signed off): 28 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, record
   check_routed: 0 faults      (slvt_share_pct 4.4, SRAM pins -10.7 to +7.2 ps late at SS, -13.0 to -0.8 ps at FF)
   check_floorplan: SLVT share 4.0% of 12553 cells
   check_floorplan: 0 faults
   check_flat: 0 faults
   gate scan: 16 of 16 SE pins on scan_en in each partition netlist, 6 of 6 at the top
   spare_report: 0 faults      (partition and top)
   BENCH PASS    (four-state reset, partition latency, scan shift of both
                  levels, reset bypass of the top)

``--record`` wrote both levels' rows of ``runs/signoff.csv`` afresh, since
the new mode moved the timed ends and the worst setup figure beyond the
record check's bounds. The partition's final DEF is byte for byte the one
that a build of commit 34c9797 gave (sha256 061d773d…), because no layout
input changed after it, and so is the top's (810182ca…). ``make handoff``
then wrote the hand-off views and read every SDC back at SS and FF, ``make
check-handoff-sdc-bad`` refused the faulty SDC, and ``make records`` and
``make hold-margin`` ran on the same build, the records with the exceptions
report of commit 0e9ea54, which reads the 1.25 GHz mode's exceptions from
the mission SDC that its SDC sources. The committed records
``48_release_1_6_first_part_*.txt`` and ``runs/signoff.csv`` come from this
build. The pictures in ``doc/images`` stay release 1.5's (run 44).

1. Open items
=============

.. code-block:: text

   open setup/func_1g25/SS: -0.051464 ns (at least 0), u_rx.g_lane[2].u_descrambler.descrambled[24]$_DFFE_PP_/QN
        to u_rx.g_lane[2].u_lane_decoder.class_crc_match$_DFF_P_/D; 14 of 15270 endpoints miss, by 0.4103 ns in all
   open min_period/func_1g25/SS: -0.054794 ns (at least 0), u_partition_0/clk; 6 of 6 endpoints miss, by 0.3288 ns in all

The partition is laid out at 888.9 ps, where it keeps +37.4 ps, and misses
800 ps by 51.5 ps on 14 ends of the lane decoder's CRC cone, a fixed-cycle
path (specification, section 15.2). Its views carry a minimum period of
854.8 ps, 3.3 ps above the partition's own worst path, so every partition
clock pin of the top misses 800 ps by 54.8 ps (DR-16). The top's own paths
keep +28.6 ps at 800 ps. The top's levels check is open because the
partition is, and the command marks it so without a row of its own. The
trial of run 46 built the same RTL at 800 ps and met it at both levels.

2. Figures
==========

.. table:: Figures of run 48 against release 1.5 (run 44)
   :widths: auto

   ====================================== ========================== ==========================
   Figure                                 Run 48                     Run 44
   ====================================== ========================== ==========================
   Setup at SS, ``func``                  +37.4 / +117.5 ps          +33.0 / +111.0 ps
   Setup at SS, ``func_1g25``             -51.5 / +28.6 ps           not timed
   Hold at FF, partition / top            +5.67 / +5.38 ps           +5.02 / +4.97 ps
   Power at the workload, 1.125 GHz       37.49 / 233.99 mW          36.96 / 231.56 mW
   Static IR drop, worst rail             0.32% / 1.07%              0.24% / 1.05%
   Cell area, partition / top             4,987.5 / 1,633.9 um2      4,906.5 / 1,663.4 um2
   Hold buffers, partition / top          948 / 955                  975 / 921
   Mutants caught, all / control          top 30 / 20, partition     same
                                          29 / 19
   Faults caught                          6 of 6 / 10 of 10          2 of 2 / 5 of 5
   ====================================== ========================== ==========================

The partition's power matches the specification's estimate of 37.49 mW for
release 1.6 at 1.125 GHz (section 7.2). Both goals of release 1.6 passed:
4,987.5 um2 against 5,124, and 37.49 mW against 45. The testbench's runs
took 46 s together in the sign-off command's simulator on the loaded
machine, over the 40 s that it allows without a note, and passed.

3. Not checked
==============

The flat check across the levels times ``func`` and ``shift`` only, as the
flow's mode sets it, so the grade's flat figures are run 46's. The hand-off
SDCs cover ``func`` and ``shift``, not yet ``func_1g25``.

``make hold-margin`` passed on this layout. The partition's ends estimated
from 10 to 12 ps (170) lost at most 5.22 ps, at
``u_rx.g_lane[0].u_ram.u_macro/raddr_in[3]``, and kept at least +5.67 ps.
The top's ends from 5 to 7 ps (55) lost at most 0.01 ps and kept at least
+5.38 ps, and one end that sign-off times for setup alone (the APB reset
synchronizer's first stage) was listed apart. The rule of specification
section 2.4 is still to be applied to the layout that the second part
builds at 800 ps.
