=====================================================
Run 27: port buffers held through hold repair
=====================================================

The top was laid out again with its port buffers held fixed and a hold
margin of 13 ps, and compared with release 1.2 (run 25). ``make final-top``
ran with 4 threads on the flow files of commit efeeb0f, before they were
committed. The partition, its views and its final DEF are run 25's, kept by
``make -o`` on those files. The top was synthesized again from the current
RTL, which carries release 1.2's reset values (6,547 cells against run 25's
6,541). Sign-off then ran its slack and electrical checks alone
(``signoff run signoff/pcs_top.toml --only slack,electrical``), and ``make
lane-top`` timed the lane paths of both layouts.

1. Cause
========

Release 1.2 freed the HB cells for hold repair alone, but left the port
buffers free to change. Hold repair after global routing then resized the
buffer of ``lane_rx_valid[19]`` from BUFx2 to HB1xp67, which cost its path
about 59 ps of setup (run 21), and it stayed the top's worst path at sign-off:

.. code-block:: text

   setup/func/SS  0.086554 ns (at least 0), lane_rx_valid[19] to u_partition_4/lane_rx_valid[3]
   hold/func/FF   0.004957 ns (at least 0), pwdata[23] to u_apb_bridge.access_data[23]$_DFFE_PP_/D

The port report of run 25 after global routing shows the extent:

.. code-block:: text

   MAC input            HB2xp67_ASAP7_75t_R                   302
   lane input           BUFx3_ASAP7_75t_R                     414
   lane input           HB1xp67_ASAP7_75t_R                   200
   lane output          HB1xp67_ASAP7_75t_R                   236
   lane output          HB2xp67_ASAP7_75t_R                   113

Three steps changed port buffers. Timing-driven global placement sized 402
lane inputs up to BUFx3 before any hook could hold them, design repair and
setup repair sized others, and hold repair turned 410 MAC inputs, 349 lane
outputs, 200 lane inputs and 35 APB inputs into ports that start at an HB
cell. The flow's hold
margin of 6 ps was met on the router's estimate, and sign-off then read
+5.0 ps.

2. Fix
======

Before design repair, every port buffer is set back to its named cell
(BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R on the MAC outputs) and marked
don't-touch with its port net. The first trial held the buffers alone, and
hold repair in the tree hook then put HB3xp67 cells on the port nets of
seven MAC inputs and ``rst_n``, ahead of the held buffer. The port report
caught them and stopped the flow:

.. code-block:: text

   ports off their named buffer: 8
     mac_tx_data[194]         hold5907             HB3xp67_ASAP7_75t_R      named BUFx2_ASAP7_75t_R, not held
     rst_n                    hold6286             HB3xp67_ASAP7_75t_R      named BUFx2_ASAP7_75t_R, not held

With the port nets held as well, repair can only add cells behind the
buffer. ``test_mode``, which port buffering skips because the constraints
hold it by case analysis, now gets its own BUFx2. The port report runs after
placement, after the tree and after global routing, and stops the flow when
a port is off its named cell or free to change.

The hold margin was derived from run 25 by setting the router's estimate
after the last repair against sign-off's extracted slack at FF, end by end.
The lane inputs lose about 10 ps from estimate to extraction, and they now
take their hold delay behind a fixed buffer, so the margin went from 6 to
13 ps. The specification's section on hold margins gives the derivation.
The partition's margin of 10 ps was checked the same way and stays.

3. Results
==========

The table compares the top of run 25 with this run. Timing figures are
sign-off's, and cell counts come from the final DEF and the flow's logs.

.. table:: Top level, runs 25 and 27
   :widths: auto

   ========================================= ================ ================
   Figure                                    Run 25           Run 27
   ========================================= ================ ================
   Setup slack, mission, SS                  +86.6 ps         +103.1 ps
   Hold slack, mission, FF                   +5.0 ps          +13.5 ps
   Setup slack, shift, WC / BC               +1899.4 /        +1923.7 /
                                             +2362.5 ps       +2379.8 ps
   Hold slack, shift, WC / BC                +26.6 / +5.0 ps  +35.8 / +13.5 ps
   Worst setup path                          ``lane_rx_valid  ``lane_rx_data
                                             [19]``, behind   [606]``, behind
                                             HB1xp67          BUFx2
   Worst slew at SS, of its pin's limit      258.7 of 299.6   235.0 of 320.0
                                             ps               ps
   Ports that start at an HB cell            994              0
   Port buffers off their named cell         1,420            0
   Hold cells, tree / global route           736 / 589        966 / 1,793
   Cells resized by hold repair              1,043            65
   HB cells in the netlist                   2,315            2,742
   Standard cells / cell area                12,761 /         14,507 /
                                             1,613.6 um2      1,734.4 um2
   Overflow, global route                    10 tracks        5 tracks
   Router violations                         0                0
   Flow's hold after the last repair         +6.0 ps          +13.1 ps
   ========================================= ================ ================

Port counts are from the report after global routing, which in run 25 also
held 4 BUFx2_ASAP7_75t_L and 414 BUFx3 lane inputs, a BUFx4 MAC input and
7 scan outputs of other sizes. In run 27 the same report of the final database gives every
port at its named cell and none free. The worst hold is now a scan link
inside the band (``u_retime_0.partition_tx_data[33]`` to the SI pin of
``u_retime_0.mac_rx_data[33]``), 0.5 ps above the margin, and ``pwdata[23]``
no longer binds.

4. Lane feed-throughs
=====================

The lane report times every lane path through the top on the flow's
extracted parasitics, at SS for setup and at FF for hold, with the
partitions as their timing views. It reads 89.3 ps where sign-off reads
86.6 ps for run 25's worst path, and 109.2 ps against 103.1 ps for run 27's,
so its figures are a few ps optimistic at SS. The table gives the worst path
of each kind and how the paths start.

.. table:: Lane feed-throughs, runs 25 and 27
   :widths: auto

   ============================== ======================== ========================
   Figure                         Run 25                   Run 27
   ============================== ======================== ========================
   Lane inputs, setup at SS       +89.3 ps,                +109.2 ps,
                                  ``lane_rx_valid[19]``    ``lane_rx_data[606]``
   Lane inputs, hold at FF        +16.4 ps                 +16.8 ps
   Lane outputs, setup at SS      +162.1 ps                +160.1 ps
   Lane outputs, hold at FF       +44.9 ps                 +45.8 ps
   Lane inputs' first cell        1,014 BUFx2, 414 BUFx3,  1,632 BUFx2
                                  4 BUFx2 LVT, 200 HB1xp67
   Lane outputs' first cell       1,283 BUFx2, 349 HB      1,632 BUFx2
   Lane inputs with hold cells    26                       445
   Lane outputs with hold cells   10                       781
   ============================== ======================== ========================

5. Not run or not checked
=========================

- Only the slack and electrical checks of sign-off ran, both passed. Clocks,
  placement, routing, DRC, LVS, equivalence, power, IR drop, the benches and
  the flat check were not run on this layout.
- 781 lane outputs carry one or two HB cells between the partition pin and
  the port buffer, though the lane report gives every lane output 45.8 ps or
  more of hold at FF, and those with hold cells 52.7 ps or more (sign-off's
  worst output hold is +49.4 ps, on ``mac_rx_data[332]``). On
  ``lane_tx_data[581]`` the two cells (``hold7017`` and ``hold7994``, 23 ps
  together) came from the repair after global routing. A session of the
  fast corner alone on the router's estimate reads +53.9 ps with them, so
  about +31 ps without. Run 28 found that the flow's two-corner session
  read the same path at +29.5 ps before the hold call, above the margin,
  and that the hold call pads ends that meet the margin as well as those
  that miss it. Setup on the lane outputs keeps +160 ps.
- The tree hook added 966 of the hold cells on placement parasitics, with
  the same 13 ps margin, which was derived for the router's estimate only.
  The split of the 445 padded lane inputs between the two repairs was not
  counted.
- The top's netlist differs from run 25's by the reset-value change, so the
  figures compare two netlists of six cells' difference.
