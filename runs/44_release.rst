==============================================================
Run 44: release 1.5, make signoff from a clean checkout
==============================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit caed93b with an empty build folder and the locked limits beside it,
so the lock check ran at both levels. It rebuilt the partition and the top
from the RTL to GDS and ran the sign-off command on ``pcs_partition`` and
``pcs_top``, followed by the project's own checks. It took 41 minutes
(2,452 s), alone on the machine but for a ``--only`` run of run 43's top in
its first 20 minutes. Both levels passed, and every project check passed.

.. code-block:: text

   SIGNOFF PASS pcs_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   slvt_cells               1378          (routed partition check)
   slvt_share_pct           4.3
   check_routed: 0 faults
   check_floorplan: SLVT share 1.5% of 12737 cells
   check_floorplan: utilization 46.0% without spares, 46.9% with 257 spare cells (23.0 um2)
   check_floorplan: 0 faults
   check_flat: 0 faults
   spare_report: 0 faults      (partition and top)
   BENCH PASS    (four-state reset, partition latency, scan shift of both
                  levels, reset bypass of the top)

``make handoff`` then wrote the hand-off views and read every SDC back at
SS and FF, ``make check-handoff-sdc-bad`` refused the faulty SDC, and
``make records``, ``make pictures`` and ``make hold-margin`` ran on the
same build. The committed records ``44_release_excerpts.txt``,
``44_release_exceptions.txt``, ``44_release_cells.txt``,
``44_release_drc_windows.txt``, ``44_release_spares.txt`` and
``44_release_digests.txt``, the seven pictures of both levels in
``doc/images`` and ``runs/signoff.csv`` come from this build.

1. Record of the figures
========================

The power and IR figures of both levels moved far beyond the 2% that the
record check allows, so ``--record`` wrote the rows of ``pcs_partition``
and ``pcs_top`` in ``runs/signoff.csv`` afresh. The rows of release 1.4's
``pcs_top_metal_eco`` and release 1.2's ``pcs_top_eco`` are kept as they
were.

2. Figures
==========

The table gives sign-off's figures beside run 34's.

.. table:: Release 1.5 against release 1.4
   :widths: auto

   ================================== ================== ==================
   Figure                             Run 44             Run 34
   ================================== ================== ==================
   Partition setup, SS                +33.0 ps           +32.8 ps
   Partition hold, FF                 +5.0 ps            +8.6 ps
   Top setup, SS                      +111.0 ps          +127.1 ps
   Top hold, FF                       +5.0 ps            +10.2 ps
   Partition power, TT, workload      36.96 mW           79.45 mW
   Top power, TT, workload            231.56 mW          486.11 mW
   Partition macro power              23.25 mW           65.57 mW
   Partition IR drop, worst rail      0.236%             0.394%
   Top IR drop, worst rail            1.055%             2.247%
   Partition cell area                4,906.5 um2        4,934.2 um2
   Top cell area                      1,663.4 um2        1,674.7 um2
   Partition cells / top own cells    28,122 / 6,537     28,139 / 6,546
   Hold buffers, partition / top      975 / 921          1,600 / 1,233
   Mutants, top / partition           30/30, 29/30       30/30, 29/30
   ================================== ================== ==================

The power goals (45 and 280 mW) and the area goals (5,033 and 1,708 um2)
passed in sign-off's goals check. The spec's estimate before the first
gated layout was 37.7 mW a partition and 235.6 mW for the block. The power
and IR figures rest on the register file's typical-only view and the
requirements' 2.0 mW a macro, so they are estimates.

The routed partition check counted 7,000 flops and the 16 macro clock pins
at each corner, and read the slew at the macro clock pins at 62.9 ps at SS
and 30.7 ps at FF against 227 ps. Its clock lines below were printed again
from this build's arrival tables by the check as it stands now, which
labels each range late or average and pairs like with like. The figures
are the same. The check's output in this run began its insertion range at
the lowest average arrival and ended it at the highest late arrival, and
gave the macro pins' offsets as averages.

.. code-block:: text

   slow_sinks               7000 flops (38 of them spare), 16 SRAM clock pins
   slow_insertion_ps        157.4 to 185.2 late, 144.1 to 172.3 average
   slow_flop_mean_ps        169.2 late, 155.1 average
   slow_skew_ps             28.3 average
   slow_sram_offset_ps      -10.4 to +16.1 late, -6.9 to +17.3 average
   slow_sram_slew_ps        62.9 at u_rx.g_lane[3].u_ram.u_macro/wclk (at most 227)
   fast_flop_mean_ps        109.9 late, 101.2 average
   fast_sram_offset_ps      -14.5 to +4.0 late, -12.2 to +4.7 average

The table gives every macro clock pin of the routed partition from the same
check's arrival tables (``clock_slow.tsv`` and ``clock_fast.tsv``). The
arrival is the late one at SS, and each offset is the pin's late arrival
less the flops' mean late arrival at that corner (169.2 ps at SS and
109.9 ps at FF). The slews are against the 227 ps to which the macro's view
is characterized.

.. table:: Macro clock pins of the routed partition, run 44
   :widths: auto

   ========================================= ============ ============ ============ ========== ==========
   Macro clock pin                           Late, SS     Offset, SS   Offset, FF   Slew SS    Slew FF
   ========================================= ============ ============ ============ ========== ==========
   ``u_rx.g_lane[0].u_ram.u_macro/rclk``     168.3 ps     -0.8 ps      -5.7 ps      62.8 ps    30.5 ps
   ``u_rx.g_lane[0].u_ram.u_macro/wclk``     168.3 ps     -0.9 ps      -5.7 ps      62.7 ps    30.4 ps
   ``u_rx.g_lane[1].u_ram.u_macro/rclk``     173.8 ps     +4.6 ps      -0.2 ps      62.9 ps    30.6 ps
   ``u_rx.g_lane[1].u_ram.u_macro/wclk``     173.7 ps     +4.5 ps      -0.3 ps      62.7 ps    30.4 ps
   ``u_rx.g_lane[2].u_ram.u_macro/rclk``     160.2 ps     -8.9 ps      -11.2 ps     61.9 ps    29.8 ps
   ``u_rx.g_lane[2].u_ram.u_macro/wclk``     160.8 ps     -8.4 ps      -10.7 ps     62.8 ps    30.6 ps
   ``u_rx.g_lane[3].u_ram.u_macro/rclk``     165.0 ps     -4.1 ps      -8.9 ps      62.1 ps    29.9 ps
   ``u_rx.g_lane[3].u_ram.u_macro/wclk``     165.7 ps     -3.5 ps      -8.3 ps      62.9 ps    30.7 ps
   ``u_tx.g_lane[0].u_ram.u_macro/rclk``     158.9 ps     -10.2 ps     -14.5 ps     62.6 ps    30.3 ps
   ``u_tx.g_lane[0].u_ram.u_macro/wclk``     158.8 ps     -10.3 ps     -14.5 ps     62.4 ps    30.1 ps
   ``u_tx.g_lane[1].u_ram.u_macro/rclk``     163.0 ps     -6.2 ps      -11.2 ps     62.5 ps    30.3 ps
   ``u_tx.g_lane[1].u_ram.u_macro/wclk``     162.9 ps     -6.3 ps      -11.3 ps     62.5 ps    30.2 ps
   ``u_tx.g_lane[2].u_ram.u_macro/rclk``     184.7 ps     +15.5 ps     +3.4 ps      61.7 ps    29.6 ps
   ``u_tx.g_lane[2].u_ram.u_macro/wclk``     185.2 ps     +16.1 ps     +4.0 ps      62.5 ps    30.4 ps
   ``u_tx.g_lane[3].u_ram.u_macro/rclk``     158.7 ps     -10.4 ps     -14.5 ps     62.0 ps    29.8 ps
   ``u_tx.g_lane[3].u_ram.u_macro/wclk``     159.3 ps     -9.9 ps      -13.9 ps     62.8 ps    30.6 ps
   ========================================= ============ ============ ============ ========== ==========

Across the hierarchy the flat check counted 44,016 flops and 96 macro clock
pins, with insertion up to 385.4 ps at SS and skew of 35.5 ps, and 27.6 ps
within a partition.

3. Hold margins
===============

``make hold-margin`` on this build compared the flow's estimate with
sign-off's extracted slack at FF:

.. code-block:: text

   pcs_partition: worst estimate 10.07 ps, worst extracted 5.02 ps
            10 ps         0
            20 ps      1533   10.16 ps     19.30      9.14  u_tx.g_lane[2].u_ram.u_macro/wdata_in[60]
   pcs_top: worst estimate 5.24 ps, worst extracted 4.97 ps
            10 ps       175    1.23 ps      6.20      4.97  u_apb_bridge.access_data[27]$_DFFE_PP_/D
            20 ps       936    6.29 ps     18.06     11.77  u_partition_5/lane_rx_data[246]

The partition's margin of 10 ps left no end estimated below 10 ps. One end
estimated at 19.30 ps lost 10.16 ps and kept 9.14 ps.

4. Not run
==========

OpenROAD's own rule check was not run on this top. The DRC deck ran on
sampled windows only (``44_release_drc_windows.txt``). The pictures with
marks and ``make hold-margin`` ran after the sign-off run, on its build.
