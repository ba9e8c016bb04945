==============================================================
Run 38: clock tree through the register-file clock gates
==============================================================

Release 1.5 clocks the read and write pins of every register file through
their own ICGx4 gates (commit 50e068c), 16 gates in a partition, each
driving one 25 fF macro clock pin. The tree hooks of release 1.4
disconnected the SRAM clock pins from ``clk`` and hung them on copies of the
nearest leaf buffer. With the gates in front of the pins they found no SRAM
pin on ``clk`` and stopped the flow. This run reworked the partition's tree
around the gates, set the hold margins of both levels from run 31's loss,
and built both levels to their final layout from commit 3985b91 with 4
threads. Sign-off ran its slack, clocks and electrical checks at each level.

1. Cause
========

A trial on the placed partition left the gates on ``clk`` and let the tree
builder balance through them. It treated each gate as a sink and then built
a tree of one buffer on each one-sink net behind it, a BUFx12f between
every gate and its macro pin. The macro pins landed 7 to 13 ps before the
flops' mean at SS, but the gate no longer drove its pin alone, which the
edge at the macro rests on. The gate query of the fix, run on that trial's
tree, stopped on it:

.. code-block:: text

   u_rx.g_lane\[0\].u_ram.u_macro/wclk is driven by BUFx12f_ASAP7_75t_SL, expected a clock gate of drive 4 or more

2. Fix
======

The gates are found as the cells whose output drives a block's clock pin,
and the flow stops unless each is a clock gate of drive 4 or more that
drives one pin alone. Before detailed placement each gate is fixed and
don't-touch in the first free site beside its macro's halo, in the row
nearest its pin, so that both gates of a macro stand one above the other
about 2.4 um from the pins. Before the tree the gates leave ``clk``. After
it, each gate is joined to the tree net within 25 um whose arrival on the
timer, with the gate's delay, lands its macro pin nearest the flops' mean
late arrival at SS. A late pin counts twice as much as an early one, and the
three best nets by estimate are tried on the timer. All 16 gates joined the
four nets of the tree's second level.

Hold repair after the tree and at global routing now pads only ends below
the margin, as the top's did, and the margins are 6 ps in the partition and
5 ps at the top, the losses of run 31 rounded up.

.. code-block:: text

   clock: 7006 flops, mean late arrival 170.7 ps
   clock: u_tx.g_lane\[3\].u_ram.u_read_gate.u_icg joins clknet_2_0__f_clk, u_tx.g_lane[3].u_ram.u_macro/rclk at 176.4 ps (+5.7 ps from the flops' mean)
   clock: SRAM clock pins -2.7 to +5.7 ps from the flops' mean
   [INFO RSZ-0032] Inserted 598 hold buffers.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

3. Results
==========

The routed check and the flat check across the levels now count the SRAM
clock pins by name. The flat check of release 1.4 had counted the 48 read
clocks among the flops and left out the 48 write clocks, because the SRAM's
view marks it as a memory and not as a macro. The routed check also holds
the slew at each SRAM clock pin to 227 ps, the largest clock edge of the
SRAM view. Sign-off's slew items hold those pins to Liberty's 320 ps only,
and its clock slew counts flops, so none of its items judges them.

.. code-block:: text

   slow_sinks               7006 flops (44 of them spare), 16 SRAM clock pins
   slow_skew_ps             11.8
   slow_sram_offset_ps      -2.6 to +2.7
   slow_sram_slew_ps        62.8 at u_tx.g_lane[3].u_ram.u_macro/wclk (at most 227)
   fast_sram_offset_ps      -8.3 to -4.4
   slow_sinks                           44052 flops (278 spare), 96 SRAM clock pins
   slow_skew_ps                         19.9
   check_flat: 0 faults

The gates' enables were read at SS on sign-off's parasitics. The worst is
lane 3's transmit read gate, whose enable from the scheduler's
``ram_read_enable`` reaches ``ENA`` at 404.2 ps against a gate clock edge at
972.9 ps, 93 ps ahead of the launching flop's clock, for +491.8 ps of slack after 58.3 ps of
gating setup. The transmit write gates, enabled from the encoder's port
register, keep +498.4 ps. Every path from a macro's read data keeps
+571.4 ps or more, the worst into lane 2's transmit output register with
the macro clock pin at 161.3 ps.

Sign-off's three checks passed on the partition:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  clocks       10 of 10 items passed, 271 s
   figures: period_ns=0.8889 setup_slack_ns=0.035215 hold_slack_ns=0.002681

and on the top:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 52 s
   PASS  electrical   11 of 11 items passed, 52 s
   PASS  clocks       13 of 13 items passed, 346 s
   figures: period_ns=0.8889 setup_slack_ns=0.14608 hold_slack_ns=0.005138

The table sets the figures of this run against release 1.4 (run 34). Slack
is sign-off's. Skew, insertion and SRAM offsets are the project's checks on
the extracted layout, the SRAM offset being the pins' spread from the flops'
mean in the same partition.

.. table:: Figures of run 38 against run 34
   :widths: auto

   ==================================== ==================== ====================
   Figure                               Run 34               Run 38
   ==================================== ==================== ====================
   Partition setup at SS                +32.8 ps             +35.2 ps
   Partition hold at FF                 +8.6 ps              +2.7 ps
   Top setup at SS                      +127.1 ps            +146.1 ps
   Top hold at FF                       +10.2 ps             +5.1 ps
   Flat hold at FF, registers / ports   +9.3 / +4.9 ps       +4.6 / +2.9 ps
   Partition skew at SS / FF            20.4 / 16.8 ps       11.8 / 12.5 ps
   SRAM pins from the mean at SS        +4.8 to +11.8 ps     -2.6 to +2.7 ps
   SRAM pins from the mean at FF        +1.7 to +8.6 ps      -8.3 to -4.4 ps
   SRAM clock pin slew at SS            not measured         62.8 ps
   Skew across the hierarchy at SS      28.5 ps              19.9 ps
   Insertion at SS                      320.4 to 375.2 ps    325.0 to 372.1 ps
   Hold buffers, partition              1,600                646
   Hold buffers, top                    1,233                888
   Top overflow at global routing       11                   5
   Router violations, both levels       0                    0
   ==================================== ==================== ====================

The partition took 598 hold buffers in the tree step and 48 at global
routing (run 34: 1,231 and 369), and the top 819 and 69 (983 and 250).
Placement of the partition took 25 s, its tree and routing 46 s, and its
final stage with the checks about a minute. The top from the partition's
views to its final layout took 1 min 22 s, and its flat and floorplan
checks 29 s. Sign-off's three checks took 4 min 31 s on the partition and
5 min 47 s on the top. Both levels were built again at commit 9b6a086,
whose tree hook differs in a comment, and gave the same final DEFs byte for
byte. The cell area in the table of runs is summed from
the final DEFs without fill and tap cells, spares included (4,894 um2 in
the partition and 1,696 um2 at the top), because sign-off's size check was
not run.

4. Not run or unchecked
=======================

- Sign-off ran slack, clocks and electrical alone at each level. Power, IR
  drop, DRC, LVS, equivalence, the bench and the other checks were not run.
- The partition's hold at FF is +2.7 ps, at ``wdata_in[17]`` of lane 3's
  receive macro. The worst hold ends of the partition are SRAM inputs,
  whose clock now comes through the gate.
- No picture was drawn and no hand-off view written.
- The shift mode's gate enables were not read. In shift the gates are held
  open by ``scan_en``.
