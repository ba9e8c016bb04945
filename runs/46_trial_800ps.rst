==============================================================
Run 46: trial layout of release 1.6 at 800 ps
==============================================================

``make FLOW_MODE=func_1g25 NUM_CORES=8`` built commit c0a5e1e, which holds
release 1.6's RTL of commit 2ce1a57 with the pipeline of release 1.5, in a
build folder of its own. It ran the partition from synthesis to its final
layout and routed check, wrote its views, and ran the top from synthesis to
its final layout, its bump points and the flat check across the levels.
Synthesis, placement, repair and routing all worked to the 800 ps
constraints of ``func_1g25``, and the partition's views were written from
the ``func`` constraints as in every build. Synthesis of the partition
took 7 seconds, its layout from the netlist to the final DEF 1 minute 15
seconds, and the top 3 minutes 33 seconds with the views and the routed
partition check.

The layout tool then timed each level at SS in ``func_1g25`` on its
extracted layout, one session a level, and listed the worst path of every
end below a threshold (60 ps in the partition, 150 ps at the top, 60 ps
flat). The ends were grouped into cones by the register group that starts
and ends each path. Sign-off ran on the top alone, with ``--only timing``
in its own folder. The same timing sessions were run with the 800 ps
constraints on release 1.5's layout of run 44, and on release 1.6's layout
built by the default flow at 888.9 ps (section 5).

.. code-block:: text

   slvt_share_pct           5.9
   check_routed: 0 faults
   flat: func_1g25 slow setup worst 23.1 ps, u_partition_2/u_rx.g_lane[1].u_descrambler.descrambled[15]$_DFFE_PP_/QN
         -> u_partition_2/u_rx.g_lane[1].u_lane_decoder.class_crc_match$_DFF_P_/D
   flat: func_1g25 slow port_setup worst 54.2 ps, lane_rx_valid[4] -> u_partition_1/u_rx.g_lane[0].input_block[23]$_DFFE_PP_/D
   flat: func_1g25 fast hold worst 7.3 ps, u_partition_0/u_rx.g_lane[0].u_fifo.ram_write_data[26]$_DFFE_PP_/QN
         -> u_partition_0/u_rx.g_lane[0].u_ram.u_macro/wdata_in[26]
   check_flat: 0 faults
   setup/func_1g25/SS       0.069881 ns (at least 0), lane_rx_valid[4] to u_partition_1/lane_rx_valid[0]
   min_period/func_1g25/SS  0.02311 ns (at least 0), u_partition_0/clk
   hold/func_1g25/FF        0.000925 ns (at least 0), mac_tx_valid[3] to u_retime_3.tx_refused$_DFF_P_/D
   SIGNOFF PARTIAL pcs_top (not signed off): 8 passed

1. Timing at 800 ps
===================

No end fails at either level or flat. The table gives the figures at SS in
``func_1g25``, from the layout tool unless sign-off is named, beside release
1.5's layout timed the same way.

.. table:: Setup at SS in func_1g25
   :widths: auto

   ============================================ ======================= ==========================
   Figure                                       Run 46                  Run 44's layout at 800 ps
   ============================================ ======================= ==========================
   Partition WNS, TNS, failing ends             +23.1 ps, 0, 0          -59.6 ps, -1,806.8 ps, 94
   Top WNS, TNS, failing ends                   +51.1 ps, 0, 0          +19.5 ps, 0, 0
   Top WNS, sign-off                            +69.9 ps                not run
   Minimum period at each partition clock pin   776.9 ps, +23.1 ps      859.6 ps, -59.6 ps
   Flat WNS, TNS, failing ends                  +23.1 ps, 0, 0          -59.6 ps, -10,845.2 ps, 564
   Flat port setup                              +54.2 ps                +17.1 ps
   ============================================ ======================= ==========================

Hold at FF in the same sessions read +3.6 ps in the partition and +5.4 ps
at the top, and sign-off read +0.9 ps at the top (section 6).

Section 12 of the architecture plan expected about -56 ps in the
partition, +22 ps at the top and -60 ps flat. Those figures hold for
release 1.5's layout. 65 of its 94
failing ends start at the port speed code, which release 1.6 registers as
each port's step and wrap. Synthesis and repair at 800 ps took the rest,
with the SLVT share of the partition up from 4.3% to 5.9% and its cell area
up 4.2%.

The top's minimum-period item is the same at all six partition clock pins,
since they carry one view. Its 776.9 ps equals the layout tool's own worst
path of the routed partition. In run 44 the view's 859.6 ps likewise
equalled the layout tool's reading at 888.9 ps (+29.3 ps), and sign-off's
own partition reading was 3.7 ps better (+33.0 ps). The partition's margin
therefore rests on the layout tool's reading, and run 46 leaves 23.1 ps
against the 5 ps asked.

2. Cones
========

The table lists every cone with an end below 60 ps in the partition or
flat, and below 70 ps at the top, with the worst slack, the cells on the
worst path (launching register left out) and the ends below those bounds,
counted in one partition for the partition's cones and over the block for
the others. The CRC cone runs from a lane's ``u_descrambler.descrambled``
to its ``u_lane_decoder.class_crc_match``, and the rate cones lie in the
receive scheduler, ``u_rx.u_scheduler``. Release 1.5's layout at 800 ps
failed in the first four and in a fifth, from the speed code to the due
bits (-14.5 ps, 3 ends).

.. table:: Cones at 800 ps
   :widths: auto

   ===================================================== ========= ======== ===== ==== ============ =================
   Cone                                                  Level     Run 46   Cells Ends Run 44 at    Path
                                                                                       800 ps
   ===================================================== ========= ======== ===== ==== ============ =================
   ``descrambled`` to ``class_crc_match``                partition +23.1 ps 18    4    -59.6 ps,    fixed cycle,
                                                                                       3 ends       receive pins to
                                                                                                    FIFO write
   ``u_scheduler`` wrap to ``accumulator``               partition +28.9 ps 21    25   -58.9 ps,    receive read
                                                                                       62 ends,     toward the MAC
                                                                                       from the
                                                                                       speed code
   ``u_scheduler.accumulator`` to itself                 partition +32.6 ps 22    77   -41.2 ps,    receive read
                                                                                       25 ends      toward the MAC
   ``u_scheduler.accumulator`` to ``due``                partition +46.8 ps 22    5    -4.7 ps,     receive read
                                                                                       1 end        toward the MAC
   ``u_scheduler`` step to ``accumulator``               partition +49.0 ps 23    5    with the     receive read
                                                                                       row above    toward the MAC
   ``lane_rx_valid`` pins to partition pins              top       +51.1 ps 2     8    +19.5 ps     fixed cycle,
                                                                                                    receive pins to
                                                                                                    FIFO write
   ``lane_rx_valid`` pins to ``input_block``             flat      +54.2 ps 8     67   +17.1 ps     fixed cycle,
                                                                                                    receive pins to
                                                                                                    FIFO write
   ``mac_tx_data`` pins to ``partition_tx_data``         top       +64.9 ps 4     1    +71.1 ps     fixed cycle,
                                                                                                    ``mac_tx`` pins
                                                                                                    to FIFO write
   ===================================================== ========= ======== ===== ==== ============ =================

The flat ends of the partition cones are the same in each of the six
copies, at the same slack. The CRC cone is a chain of 12 XOR gates between
the descrambler's output register and the match register, and the rate
cones carry the 16-bit subtraction whose borrow selects the accumulator's
next value. Section 15 of the specification plans the fix of each at its
cause.

3. Register-file clock pins of lane 2
=====================================

In run 44 the transmit macro of lane 2 was clocked later than the others.
The late arrivals of its pins in run 44's record (184.7 and 185.2 ps) stand
about 30 ps after the flops' mean of 155.1 ps, but that mean is one of
average arrivals. Late against late, and average against average, the pins
were 15.5 to 17.3 ps after the flops' mean.

The tree hook joins each gate to one of the tree nets that have a pin
within 25 um of the gate's clock pin. Lane 2's transmit gates stand at the
east stack's second macro, at (65.8, 54.2) um. In run 44's tree, other
macro gates left out, the nearest pin of any second-level net was 28.7 and
28.9 um away from them, while every other gate had one within 15.0 to
20.8 um. In reach were only third-level nets, whose drivers arrive at 132
to 156 ps on the estimate, and leaves at about 170 ps. With the gate's own
60 to 75 ps, only a second-level net (99 to 100 ps) lands a macro pin near
the flops' mean late arrival (174.5 ps on the estimate), so the hook took
the shallow leaf ``clknet_leaf_9_clk`` (132.1 ps), 17.6 and 19.9 ps late.

The trial raised the reach to 40 um and rebuilt the clock tree, routing and
final layout from run 44's placed partition, whose tree the hook first
rebuilt byte for byte with the reach at 25 um. The table gives the routed
arrivals at SS from the project's arrival script, and the layout tool's
slack on the final layouts in ``func``.

.. table:: Lane 2's transmit macro clock pins on run 44's placement
   :widths: auto

   ================================================ ======================= =======================
   Figure                                           Reach 25 um (run 44)    Reach 40 um
   ================================================ ======================= =======================
   Net joined by both gates                         third-level leaf        second-level net
   ``rclk``, ``wclk`` at the tree, late             +19.9, +17.6 ps         +5.3, +2.6 ps
   ``rclk``, ``wclk`` routed, late                  184.7, 185.2 ps         170.1, 170.7 ps
   Flops' mean late arrival                         169.2 ps                171.9 ps
   Offset, late                                     +15.5, +16.1 ps         -1.8, -1.2 ps
   ``rclk``, ``wclk`` routed, average               171.7, 172.3 ps         158.2, 158.9 ps
   Flops' mean average arrival                      155.1 ps                157.6 ps
   Offset, average                                  +16.7, +17.3 ps         +0.6, +1.2 ps
   All 16 macro pins, offset, average               -6.9 to +17.3 ps        -5.6 to +1.2 ps
   Hold buffers                                     975                     828
   Worst hold at the macro's inputs, FF             +10.4 ps                +15.5 ps
   Partition worst hold, FF                         +1.8 ps                 +8.3 ps
   Partition worst setup, SS                        +29.3 ps                +26.7 ps
   ================================================ ======================= =======================

The setup lost is on lane 0's CRC cone, whose tree moved with the other
joins. In run 46's own layout every gate found a second-level net within
25 um, lane 2's transmit pins arrived 2.9 and 3.6 ps before the flops' late
mean (0.0 and -0.6 ps on average arrivals), and the same rebuild with a
reach of 40 um gave a final DEF equal byte for byte to run 46's. The change
was therefore left out of the flow: it changes nothing in release 1.6's
layout and trades 2.6 ps of setup for hold in release 1.5's.

4. Area and threshold voltage
=============================

The table gives the cells of each level's final DEF, with fill, tap and
decap cells left out.

.. table:: Cells of the trial layout
   :widths: auto

   ====================== ================= ================= ==================
   Level                  Cell area         Cells             SLVT share
   ====================== ================= ================= ==================
   Partition, run 46      5,111.7 um2       33,156            5.9%
   Partition, run 44      4,906.5 um2       32,341            4.3%
   Top's own, run 46      1,653.1 um2       12,943            5.0%
   Top's own, run 44      1,663.4 um2       12,994            1.5%
   ====================== ================= ================= ==================

Across the block the SLVT share is 5.8%, against the 35% of the
specification. The partition's area is over the goal of release 1.5
(5,033 um2), which sign-off's goals check would fail.

5. Default mode
===============

With ``FLOW_MODE`` unset, both levels were built from this commit and from
commit 2ce1a57 in two fresh build folders. The netlists, the partition's
views and the final DEFs came out equal byte for byte (partition
``4c10a9e7…``, top ``73faa6c2…``), so the default still builds the 888.9 ps
layout. The stamps of the layout stages change once, for the two
configuration files.

That layout of release 1.6, built at 888.9 ps, was then timed at 800 ps in
the same sessions. It fails by 68.2 ps in the partition, with 115 failing
ends and a total of -3,553.6 ps, and flat with 690 ends and -21,321.5 ps.
The top's own paths keep +34.3 ps, and its minimum-period item is 868.2 ps.
The partition has 5,061.8 um2 of cells and an SLVT share of 3.9%, and the
top's own cells 1,674.6 um2 and 1.7%. The table gives its failing cones.

.. table:: Failing cones at 800 ps of the layout built at 888.9 ps
   :widths: auto

   ======================================================== ======== ===== ==== ============
   Cone                                                     Worst    Cells Ends Path
   ======================================================== ======== ===== ==== ============
   ``descrambled`` to ``class_crc_match``                   -68.2 ps 16    4    fixed cycle
   receive ``pick_port`` to receive FIFO ``occupancy``      -64.4 ps 16    69   receive read
   transmit ``out_port`` to transmit FIFO ``occupancy``     -40.9 ps 16    3    fixed cycle
   rate ``wrap`` to ``accumulator``                         -38.7 ps 21    19   receive read
   rate ``step`` to ``accumulator``                         -17.5 ps 21    4    receive read
   ``accumulator`` to itself                                -17.3 ps 23    7    receive read
   ``port_slot`` to receive FIFO entry flags                -17.1 ps 14    2    fixed cycle
   receive ``pick_port`` to receive FIFO ``read_pointer``   -9.5 ps  18    1    receive read
   ``class_pch_port`` to ``idle_packet``                    -7.1 ps  12    3    fixed cycle
   ``port_slot`` to receive FIFO ``write_pointer``          -1.7 ps  14    1    fixed cycle
   ``class_pch_port`` to ``drop_frame``                     -1.3 ps  14    1    fixed cycle
   ``accumulator`` to ``due``                               -1.0 ps  23    1    receive read
   ======================================================== ======== ===== ==== ============

The same RTL built at 800 ps meets every one of them, the choice to the
receive FIFO occupancy by 100.8 ps and the encoder's port to the transmit
FIFO occupancy by 92.9 ps, for 1% more partition area. The fixed-cycle
cones of the lane decoder, the receive FIFO write and the transmit FIFO
write fail here, so the layout of release 1.6 is built at 800 ps, and
section 15 of the specification plans a fix at the cause of each cone.

6. Not run
==========

The partition was not signed off, and its figures are the layout tool's.
Sign-off ran only its timing checks on the top. Its hold at FF passed by
0.9 ps, from ``mac_tx_valid[3]`` to the retiming's refusal flag. The flow's
repair left no end of the top below 5.3 ps on its estimate, so that end lost
at least 4.4 ps to extraction, close to the top's margin of 5 ps. The six
such ends held 6.8 to 14.3 ps in run 44 and hold 0.9 to 17.9 ps here.
``make hold-margin`` was not run on this build. The testbench, equivalence,
power, IR drop, DRC and LVS were not run on this build, and the lane
feed-through tables were not made. The cone lists came from timing sessions
run by hand on the extracted layouts, which no make target repeats.
