==============================================================
Run 28: hold repair kept to the ends below the margin
==============================================================

Run 27 left 781 lane outputs with one or two HB cells between the partition
pin and the held port buffer, although sign-off read every one of them well
above the hold margin. This run traced the cells to the hold repair itself,
changed its call, and laid the top out again. ``make final-top`` ran with 4
threads on the flow files of commit d59eb9c, with release 1.2's partition and
run 27's synthesized top kept by ``make -o``. Placement came out identical to
run 27's (same ``3_place.def``). Sign-off then ran its slack and electrical
checks alone, ``make lane-top`` timed the lane paths, and the top's half of
``make hold-margin`` compared the flow's estimate with sign-off's slack.

1. Cause
========

The repair after global routing was run again in a session set up as the
flow sets it up: the database after the tree, the same global route, the
constraints as the tree hook leaves them, and both corners loaded as the
stock flow loads them. Before the hold call, ``lane_tx_data[581]`` read
+29.5 ps at FF, and a session of the fast corner alone read +30.1 ps. No
lane output was below the 13 ps margin in either session. The hold call
still padded 781 lane outputs (754 in the fast session) to about +53 ps,
and 1,780 hold cells went in where 205 ends missed the margin. The repair
pads ends that meet the margin as well as those that miss it, and that is
the cause. Run 27's note that the flow's two-corner session saw the path
below the margin was wrong.

The two sessions agree line by line, so the corner set-up is not at fault.
The table gives the hold path of ``lane_tx_data[581]`` at FF before the hold
call.

.. table:: Hold at FF on the router's estimate, before the hold call
   :widths: auto

   ============================================ ============ ============
   Line of the path report                      Two corners  FF alone
   ============================================ ============ ============
   Clock at ``u_partition_2/clk``               135.48 ps    135.62 ps
   Partition clock to ``lane_tx_data[53]``      141.26 ps    141.26 ps
   Arrival at the port                          291.12 ps    291.25 ps
   Reference register clock pin                 264.50 ps    264.07 ps
   Uncertainty                                  8.00 ps      8.00 ps
   Reconvergence credit                         -10.86 ps    -10.86 ps
   Output delay (``-min``)                      0.00 ps      0.00 ps
   Slack                                        +29.47 ps    +30.05 ps
   ============================================ ============ ============

Both sessions take the reference register (``u_retime_5.mac_rx_data[43]``)
from the constraints as the tree hook wrote them, and apply the 0.95 and
1.05 derates. The partition's FF view gives 141 ps from clock to output,
against 242 ps in the SS view, so the views were written one corner at a
time. The top has no generated clock, so the traps of mixed corners do not
apply here.

The flow's estimate stays lower than sign-off's on every output for another
reason. The layout tool's timer takes the reference register of an output
budget as a capture clock path: for hold, its late arrival with a
reconvergence credit, and for setup, its early arrival. Sign-off's timer
takes the early arrival for hold and the late one for setup, with no
credit. On run 28's final database, with sign-off's FF parasitics and the
mission constraints, the same port reads as follows.

.. table:: Hold at FF to ``lane_tx_data[581]``, extracted, one reference register
   :widths: auto

   ============================================ ============ ============
   Line of the path report                      Layout tool  Sign-off's
                                                             timer
   ============================================ ============ ============
   Reference register clock pin                 254.59 ps    222.30 ps
   Reconvergence credit                         -10.27 ps    0.00 ps
   Slack                                        +31.80 ps    +53.82 ps
   ============================================ ============ ============

Sign-off's own run chose ``u_slice_0.cfg_port_enable[12]`` as the reference
(early arrival 217 ps) and read +58.8 ps. Setup on outputs reads 22 ps
low in the layout tool as well (+445.8 against +468.0 ps on this port), and
input budgets read the same in both timers. Both reports are kept in the
tool log excerpt "Run 28: hold repair at global route and output budgets".

2. Fix
======

The hold call of the top's repair wrapper now keeps to the ends that miss
the margin, in the tree hook and after global routing. The setting is the
layout tool's own and stands in the tools folder. The port buffers stay
held and the margin stays at 13 ps, because the loss from estimate to
extraction that it covers is unchanged.

The timer difference on outputs was left in place. A plain number in place
of the reference register would need a different value at SS and at FF,
and one number would either hide hold at FF or add false misses at SS. The
lowest lane output now reads about +30 ps in the flow, so none of them
reaches the margin and none gets a cell.

3. Results
==========

The table compares run 27's trial with this run. Timing figures are
sign-off's, and cell counts come from the final netlist and the flow's logs.

.. table:: Top level, runs 27 and 28
   :widths: auto

   ========================================= ================ ================
   Figure                                    Run 27           Run 28
   ========================================= ================ ================
   Setup slack, mission, SS                  +103.1 ps        +103.3 ps
   Hold slack, mission, FF                   +13.5 ps         +13.9 ps
   Setup slack, shift, WC / BC               +1923.7 /        +1923.6 /
                                             +2379.8 ps       +2383.9 ps
   Hold slack, shift, WC / BC                +35.8 / +13.5 ps +35.6 / +13.9 ps
   Output hold at FF, worst                  +49.4 ps         +49.7 ps
   Lane output hold at FF, worst             +63.4 ps         +58.8 ps
   ``lane_tx_data[581]`` hold at FF          +81.7 ps         +58.8 ps
   Hold cells, tree / global route           966 / 1,793      964 / 194
   HB cells in the netlist                   2,742            1,112
   Lane outputs with hold cells              781              0
   Lane inputs with hold cells               445              401
   Ports that start at an HB cell            0                0
   Standard cells / cell area                14,507 /         12,906 /
                                             1,734.4 um2      1,652.8 um2
   Overflow, global route                    5 tracks         6 tracks
   Router violations                         0                0
   Flow's hold after the last repair         +13.1 ps         +13.0 ps
   ========================================= ================ ================

Run 25 had 1,325 hold cells. No output port has a hold cell now. The tree
hook's repair found 562 ends below the margin in both runs, and its count
changed by two cells. The worst hold
end is still the scan link ``u_retime_0.partition_tx_data[33]`` to the SI
pin of ``u_retime_0.mac_rx_data[33]``. The worst output hold is now on
``mac_rx_ctrl[26]``. The lane report on the flow's extracted parasitics
gives the lane outputs +40.6 ps or more at FF (45.8 ps in run 27) and
+164.0 ps of setup at SS (160.1 ps), and the lane inputs +16.8 ps of hold
and +107.2 ps of setup (+16.8 and +109.2 ps).

4. Hold margin comparison
=========================

The top's half of ``make hold-margin`` set the flow's estimate at FF after
global routing against sign-off's slack at FF, end by end.

.. code-block:: text

   endpoints compared: 6629 (estimate 10868, extracted 6629)
   worst estimate -2.11 ps, worst extracted 13.88 ps
            20 ps       713    2.45 ps     18.56     16.11  u_slice_4.lock_lost[0]$_DFF_P_/SI

Below 20 ps, no end lost more than 2.45 ps, well inside the margin. The
comparison's own session, which routes the database again, reads 99 ends
below 10 ps, all of them MAC inputs, ``scan_en``, ``test_mode`` and
``rst_n``. The flow's session reads the worst of them
(``mac_tx_data[35]`` to ``u_retime_0.partition_tx_data[35]``) at +14.45 ps
and sign-off at +15.6 ps, so the low figures come from that session, not
from the layout. Their cause was not traced.

5. Not run or not checked
=========================

- Only the slack and electrical checks of sign-off ran, both passed.
  Clocks, placement, routing, DRC, LVS, equivalence, power, IR drop, the
  benches and the flat check were not run on this layout.
- The partition's half of ``make hold-margin`` was not run, because this
  build holds no sign-off run of the partition. The partition's own hold
  repair keeps the tool's default and was not looked at.
- The output budgets still read about 22 ps low in the flow, for setup and
  for hold. No output is near either margin now.
