==================================
Run 05: partition sign-off
==================================

The layout of run 04 was rebuilt with the core's M5 straps at 2.7 um and the
extra hold asked of the north inputs, and the whole sign-off ran on it with
its figures recorded in ``runs/signoff.csv``. Every layout and timing check
passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... cell_area_um2=4888.6 power_mw=78.903 period_ns=0.8889 setup_slack_ns=0.037251 hold_slack_ns=0.008677
   SIGNOFF FAIL pcs_partition (not signed off): 23 passed; failed: mutants, equiv, rtl, structure

The table gives the routed partition's figures. Skew and insertion from the
project's own script are the spread and the latest arrival of the midpoint
of early and late arrival over the flops and SRAM clock pins, on the
extracted layout with one corner a session.

.. table:: Routed partition
   :widths: auto

   ================================ ===================== ======================
   Figure                           Value                 Limit or target
   ================================ ===================== ======================
   Setup WNS, SS                    +37.3 ps              0
   Hold WNS, FF                     +8.7 ps               4 to 6 ps for flat
   Clock skew, SS (own script)      19.8 ps               50 ps
   Clock skew, FF (own script)      13.9 ps               50 ps
   Insertion, SS, mean and latest   159 and 184 ps        600 ps with the top
   Insertion, FF, mean and latest   105 and 124 ps
   SRAM clock pins against flops    +6 to +11 ps at SS
   Clock slew, TT                   32.2 ps               60 ps
   IR drop, worst rail              0.39%                 0.5%
   Utilization                      57.0%                 52 to 64%
   SLVT share                       3.6% of 32,312 cells  35%
   Cell area                        4,889 um2
   Overflow, router DRC             0, 0
   ================================ ===================== ======================

What still fails is outside the layout. ``equiv`` and ``rtl`` see the scan
flops and chains, which need an ``[[inserted]]`` entry with scan_en held at
0, and ``structure`` needs an ``[[allow]]`` entry for ``test_mode``, which no
logic in the partition reads. ``mutants`` stopped because the testbench's
``offset`` run fails on the RTL before any mutant is applied (port 80, frame
61, word 12 at cycle 37,606).

Not checked here: flat timing with the top, and the drop of the top and the
partition together.
