=====================================================================
Run 64: the long-frame mend laid out with the threshold swaps mended
=====================================================================

A fresh clone of commit c9ca1e2 built both levels with ``make final-top
NUM_CORES=8`` on the build folder of run 63, so that only the stages from
the clock tree on were run again (the RTL and the stages before the tree
were unchanged). The sign-off command's slack and electrical checks of both
levels then passed on that build. ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8`` ran on the same build at commit c9ca1e2 and took 71 minutes.
It rebuilt nothing. Both sign-off calls finished, and the project checks
stopped at the gate scan check, which failed on the routed partition (review
row R-109). At commit a0463ee, whose only changes are that check and its
test, ``make signoff-checks``, ``make handoff``, ``make
check-handoff-sdc-bad``, ``make hold-margin``, ``make records`` and ``make
pictures`` then ran on the same build. CI ran beside it (run 65).

.. code-block:: text

   SIGNOFF OPEN pcs_partition (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL pcs_top (not signed off): 28 passed; failed: goals; open: levels; not applicable: frozen, antenna, rebuilt, record
         fail cell_area_um2: 1715.8 (at most 1708)
   check_routed: 0 faults
   check_floorplan: 0 faults   (top, routed)
   check_flat: 0 faults
   gate scan: 0 faults in each of the five netlists   (at a0463ee)
   spare_report: 0 faults      (partition and top)
   hold_margin: 0 faults       (partition and top)
   BENCH PASS    (four-state reset, partition latency, scan shift of both
                  levels, reset bypass of the top)

The partition is open on its cell area goal alone, which stands in the
pending list. The top failed its cell area goal (review row R-110) and is
open on its levels check, which follows the partition. Every other check
of both levels and every project check passed.

1. Mend
=======

A port that owes a deletion keeps no idle pair for a due PCH idle packet
until it has paid (review row R-107). One term of the transmit FIFO's
pair rule changes in each lane, which adds 5.8 um2 at synthesis (4,347.7
to 4,353.5 um2) and leaves the partition's starting utilization at 57.2%.
Bench test 12 of ``linkfaults`` fails on the RTL before the mend (89
checks) and passes after it, and the fault case ``tx_owed_pair_kept``,
which takes the mend out again, is caught at the partition.

2. Layout
=========

Commit c9ca1e2 changed the threshold swaps after the tree (review row
R-108): they close every end within reach at both levels, and the
partition's margin is 90 ps in place of 60. In the partition the swaps
took 2,540 cells and carried every end to 103 ps above 888.9 ps by the
layout's estimate, and the worst end after the tree stage was 118.4 ps.

.. table:: Figures of run 64 against run 60
   :widths: auto

   ====================================== ========================== ==========================
   Figure                                 Run 64                     Run 60
   ====================================== ========================== ==========================
   Setup at SS, ``func``                  +128.0 / +106.4 ps         +115.1 / +106.6 ps
   Setup at SS, ``func_1g25``             +39.1 / +17.5 ps           +26.2 / +17.7 ps
   Partition views' minimum period        765.5 ps                   780.1 ps
   Hold at FF, partition / top            +5.04 / +5.58 ps           +5.46 / +4.46 ps
   Hold margin band, largest loss         5.53 / 0.39 ps             5.21 / 2.07 ps
   Macro clock pins at FF, from the mean  -25.9 to -6.4 ps           -13.6 to -3.6 ps
   Skew in the partition, SS / FF         30.0 / 30.9 ps             12.9 / 17.2 ps
   Power at the workload, 1.125 GHz       37.64 / 235.81 mW          37.66 / 235.25 mW
   Static IR drop, worst rail             0.34% / 1.07%              0.27% / 1.07%
   Cell area, partition / top             5,271.7 / 1,715.8 um2      5,215.1 / 1,661.3 um2
   Partition cells at the floorplan       4,353.5 um2, 57.2%         4,347.7 um2, 57.2%
   Top's band and west region, start      46.6%                      46.4%
   SLVT cells, partition / top            2.8% / 1.2%                8.5% / 1.8%
   Synthesized cells, partition           30,393                     30,326
   Mutants caught, all / control          partition 28 / 18, top     partition 28 / 18, top
                                          29 / 17                    29 / 17
   Faults caught                          22 of 22, 10 of 10         21 of 21, 10 of 10
   Bench runs in the sign-off simulator   66 / 65 s                  87 / 121 s
   Latency blocks at 1.125 GHz, tx / rx   1,345,588 / 589,749        1,289,924 / 540,121
   ====================================== ========================== ==========================

The worst setup end at 800 ps is now the receive scheduler's rate
accumulator in the partition and a register slice's refused count at the
top. The hold margin band's largest losses were at
``u_tx.g_lane[2].u_ram.u_macro/wdata_in[13]`` in the partition (10.57 ps
estimated, 5.04 ps extracted) and at
``u_apb_bridge.access_address[3]$_DFFE_PP_/D`` at the top (6.65 ps
estimated, 6.26 ps extracted), within the margins of 10 and 5 ps.

The partition's clock root buffer stands at the middle of the core, 82 um
from the clock pin, where run 60's stood beside the pin. The tree's skew
rose to 30 ps and the macro clock pins came out earlier, within the
routed check's bounds. The partition view's clock pin takes 11.6 fF in
place of 2.4 fF. Runs 63 and 64 both show it; run 60's layout did not.

3. Cell area
============

The netlist grew by 5.8 um2, the routed partition by 56.6 um2 and the top
by 54.5 um2. Counted by cell name and kind in the final netlists of runs
60 and 64 (LEF sizes summed, which give sign-off's figures to 0.1 um2),
the partition's further 50.8 um2 are 21.2 um2 of hold padding, 29.1 um2 of
rebuffering and other inverters and 11.8 um2 of larger register-file clock
gates, less 21.7 um2 of clock buffers, and 10.4 um2 in the sizes of flops
and logic. At the top, 504 flops of the retiming stages and register
slices of partitions 4 and 5 became SDFHx4 (43.9 um2), and rebuffering
added 24.1 um2, less 12.6 um2 of HB hold cells. The top's repair after the
tree sized 1,160 cells up and added 709 buffers for the east end's scan_en
to SE and scan_out to SI paths, against 323 and 326 in run 60. Runs 66 to
70 tried to bring the top back under its goal, and runs 71 and 72 did
(review row R-110).

4. Not run or not checked
=========================

* ``make signoff`` stopped at the gate scan check, so that call did not
  run the spare reports, the four-state, latency, scan shift and reset
  bypass simulations. ``make signoff-checks`` ran them all at a0463ee on
  the same build, the sign-off command's two reports and the routed,
  floorplan and flat checks again included.
* The top's figure is a FAIL of sign-off. No pending row covers it. Run 72
  laid the top out again and met the goal.
