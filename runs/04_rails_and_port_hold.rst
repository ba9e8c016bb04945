=============================================
Run 04: rail drop and hold at the MAC pins
=============================================

The netlist was synthesized again from changed RTL (28,282 cells) and laid
out with grid A of run 03 and a hold margin of 10 ps. Sign-off passed
timing, DRC and LVS, but hold at FF had only +0.4 ps, and VSS missed the drop
limit at a clock leaf buffer:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 0.54129 % (at most 0.5), 3.79 mV at clkbuf_leaf_9_clk (52.704, 81)

   Startpoint: mac_tx_data[50] (input port clocked by clk)
   Endpoint: word_data[50]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     0.0214    0.1300 v input898/Y (BUFx2_ASAP7_75t_R)
                                        0.0004   slack (MET)

Rail drop
---------

The worst VSS nodes were all clock leaf buffers (``clkbuf_leaf_9``, ``_5``,
``_6`` and ``_3``), which draw the most current of any cell. The M1 and M2
rails are 18 nm wide, so the drop builds up along the rail on the way to the
next M2 to M5 via stack, up to 2.7 um away with M5 straps every 5.4 um. The
core's M5 straps were set to a pitch of 2.7 um.

Hold at the MAC pins
--------------------

Hold slack of every endpoint was compared between the global-route estimate
and the extracted layout, both at FF. The median endpoint moved by 0.1 ps,
but the seven endpoints below 5 ps were all ``word_data`` flops, fed from
``mac_tx_data`` through an input buffer. They lost 8 to 14 ps after routing.
The worst one lost 6 ps of data delay (the input buffer's delay fell from
34.3 to 21.4 ps) and 4.5 ps of clock, because its flop sits later than the
reference flop of the port budget on the routed tree. The layout flow now
asks the north inputs for 15 ps of hold beyond their budget when it sources
the constraints after the tree, and repairs against that. Sign-off's
constraints are unchanged.

Result
------

The table compares the layout before and after the two changes. IR drop is
computed as sign-off computes it, and hold is taken with the mission-mode
constraints on the extracted layout at FF.

.. table:: Rails and port hold
   :widths: auto

   ==================== =========== =========== ========== ========= ===========
   Layout               VDD drop    VSS drop    Hold ps    M5 used   Hold cells
   ==================== =========== =========== ========== ========= ===========
   M5 at 5.4 um         0.43%       0.54%       +0.4       30.7%     1,396
   M5 at 2.7 um, +15 ps 0.39%       0.39%       +7.7       32.7%     1,593
   ==================== =========== =========== ========== ========= ===========

Detailed routing stayed clean. The input-buffer delay gap between estimate
and extraction was seen, not explained, and the 15 ps rests on the seven
paths of this layout.
