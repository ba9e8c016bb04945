=====================================================================
Runs 71 to 73: the top laid out again, signed off, and CI
=====================================================================

Run 64's top failed its cell area goal (review row R-110). Its repair after
the tree had sized the east end's scan-enable wiring and flops for the
mission period, because the layout times ``scan_en`` at 888.9 ps, where
sign-off times its paths for setup in shift mode alone.

Both runs below used a copy of run 64's build folder, without its sign-off
output, in a clone of its own. The partition's stages found their inputs
unchanged and were not run again: its final DEF kept run 64's digest. Only
the top was laid out again, by ``make final-top NUM_CORES=8`` in under a
minute.

1. Run 71: scan_en's paths with shift mode's time
=================================================

The top's layout gave the paths from ``scan_en`` the 3,000 ps that shift
mode leaves after the tester's 2,000 ps, after its own 100 ps at the port;
their hold stayed as before. The top came to 1,652.0 um2, and sign-off's
electrical check passed, but its slack check failed ``func_1g25`` by
7.8 ps on a register slice's refused counter, two ends in all: with the
scan-enable paths gone from the repair, the swap margin of 60 ps, which
aims at 828.9 ps, no longer carried those counters past 800 ps.

2. Run 72: and the top's swap margin at 90 ps
=============================================

Commit b15cb96 holds both changes. The top was laid out again at that
commit; its final DEF was byte for byte the one laid out before the commit
from the same content. ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``
then ran on that build at b15cb96 and took 74 minutes, beside CI (run 73).
It rebuilt nothing. ``make handoff``, ``make check-handoff-sdc-bad``, ``make
hold-margin``, ``make records`` and ``make pictures`` followed on the same
build.

.. code-block:: text

   SIGNOFF OPEN pcs_partition (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN pcs_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record
   check_routed: 0 faults
   check_floorplan: 0 faults   (top, routed)
   check_flat: 0 faults
   gate scan: 0 faults in each of the five netlists
   spare_report: 0 faults      (partition and top)
   hold_margin: 0 faults       (partition and top)
   BENCH PASS    (four-state reset, partition latency, scan shift of both
                  levels, reset bypass of the top)

The partition is open on its cell area goal alone and the top on its
levels check alone, which follows the partition. Every other check of both
levels and every project check passed.

.. table:: Figures of run 72 against runs 64 and 60
   :widths: auto

   ====================================== ====================== ====================== ======================
   Figure                                 Run 72                 Run 64                 Run 60
   ====================================== ====================== ====================== ======================
   Setup at SS, ``func``                  +128.0 / +121.3 ps     +128.0 / +106.4 ps     +115.1 / +106.6 ps
   Setup at SS, ``func_1g25``             +39.1 / +32.4 ps       +39.1 / +17.5 ps       +26.2 / +17.7 ps
   Partition views' minimum period        765.5 ps               765.5 ps               780.1 ps
   Hold at FF, partition / top            +5.04 / +4.76 ps       +5.04 / +5.58 ps       +5.46 / +4.46 ps
   Hold margin band, largest loss         5.53 / 1.60 ps         5.53 / 0.39 ps         5.21 / 2.07 ps
   Power at the workload, 1.125 GHz       37.64 / 235.40 mW      37.64 / 235.81 mW      37.66 / 235.25 mW
   Static IR drop, worst rail             0.34% / 1.07%          0.34% / 1.07%          0.27% / 1.07%
   Cell area, partition / top             5,271.7 / 1,651.4 um2  5,271.7 / 1,715.8 um2  5,215.1 / 1,661.3 um2
   SLVT cells, top                        4.7%                   1.2%                   1.8%
   Mutants caught, all / control          partition 28 / 18, top partition 28 / 18, top partition 28 / 18, top
                                          29 / 17                29 / 17                29 / 17
   Faults caught                          22 of 22, 10 of 10     22 of 22, 10 of 10     21 of 21, 10 of 10
   Bench runs in the sign-off simulator   65 / 70 s              66 / 65 s              87 / 121 s
   ====================================== ====================== ====================== ======================

The top's cell area is 9.9 um2 below run 60's. The partition's figures are
those of run 64's layout, which this run signed off again. The top's hold
margin band lost at most 1.60 ps, at
``u_retime_2.partition_tx_port[1]$_DFF_P_/D`` (6.84 ps estimated, 5.24 ps
extracted), within its 5 ps. The latency and rate figures are those of run
64, since the RTL and the testbench did not change.

3. Run 73: CI at commit b15cb96
===============================

``.ci/run`` ran on a fresh clone of commit b15cb96 with an empty HOME and a
minimal PATH, beside run 72's sign-off, and passed in 32 minutes 50
seconds. It built both levels from nothing, and its final DEFs were byte
for byte equal to run 72's.

4. Not run or not checked
=========================

* The top's trial of run 71 ran sign-off's slack and electrical checks
  alone.
* The top's SLVT share is read by the floorplan check of the routed top;
  the partition's by the routed partition check.
