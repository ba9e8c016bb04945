=================================================
Run 02: first routed partition and its sign-off
=================================================

With the SLVT tree, global routing found no overflow (24.5% of the M2 to M6
resources used, the tightest spot at 91% of what detailed routing can fill)
and detailed routing ended clean after five passes. The layout went to GDS
with filler cells and the SRAM's empty GDS allowed, and the whole sign-off
ran on it.

Timing, electrical, clocks, placement, routing, DRC and LVS passed. Setup
slack was +32.1 ps and hold slack +3.7 ps, which is below the 4 to 6 ps that
flat timing across the hierarchy is expected to take. Static IR drop failed
on both rails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.68357 % (at most 0.5), 4.78 mV at u_tx.g_lane[2].u_ram.u_macro (71.744, 42.576)
           fail drop/VSS: 0.68314 % (at most 0.5), 4.78 mV at u_tx.g_lane[1].u_ram.u_macro (4.72, 42.576)

Sign-off takes each SRAM at 8.2 mW, its Liberty power on top of the locked
2.0 mW, so each macro draws 11.7 mA over its M4 bars. The current map put the
worst drop in the 0.87 um of M4 bar between the macro's middle and the
nearest M5 strap, in the vias from bar to strap, and in the M5 straps
between M6 crossings 5.4 um apart. Run 03 takes this up.

The other failures are outside the layout:

- ``bench``, ``coverage``: the testbench stops on an assertion in
  ``tx_datapath.sv`` line 256 (lane 1 block not 4 cycles after its
  decision), so power and coverage rest on the runs that did pass.
- ``equiv``, ``rtl``: the scan chains and scan flops, added after synthesis,
  have no ``[[inserted]]`` entry yet.
- ``structure``: ``test_mode`` is read by nothing in the partition and has no
  ``[[allow]]`` entry.
- ``record``: no row in ``runs/signoff.csv`` yet.

.. table:: First routed partition
   :widths: auto

   ========================= ==========
   Figure                    Value
   ========================= ==========
   Setup WNS, sign-off       +32.1 ps
   Hold WNS, sign-off        +3.7 ps
   Cell area                 4,902 um2
   Routed utilization        57.3%
   Skew at SS, midpoints     19.9 ps
   Insertion at SS           145 to 178 ps
   SLVT share                3.5%
   IR drop, both rails       0.68%
   ========================= ==========
