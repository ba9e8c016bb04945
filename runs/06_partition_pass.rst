==================================
Run 06: partition sign-off passes
==================================

The partition was rebuilt from the RTL of commit 883c0f1, which carries the
receive scheduler's fix for a port read twice in two cycles, and from the
sign-off configuration with the scan entry ([[inserted]], scan_en held at
0) and the [[allow]] entry for the unread test_mode pin. The whole
sign-off ran on it, with its figures recorded in the sign-off record, and
every check passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.034536 hold_slack_ns=0.010187 clock_skew_ns=0.013044 ir_drop_pct=0.394
   SIGNOFF PASS pcs_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The table compares the figures with run 05.

.. table:: Partition before and after
   :widths: auto

   ========================== ============ ============
   Figure                     Run 05       Run 06
   ========================== ============ ============
   Setup WNS, SS              +37.3 ps     +34.5 ps
   Hold WNS, FF               +8.7 ps      +10.2 ps
   Clock skew (sign-off)      15.1 ps      13.0 ps
   Clock insertion (mean)     159 ps       151 ps
   IR drop, worst rail        0.39%        0.39%
   Placed cells               32,312       32,283
   Verdict                    FAIL         PASS
   ========================== ============ ============

Two mutants survived within the bar (a round-robin term of the receive
scheduler's extra reads and a block-lock counter bit). The SRAM's timing and
power views are typical only, so the slack of paths through it and the IR
figure are estimates.
