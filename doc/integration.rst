..
   ---------------------------------------------------------------------------
   integration.rst : hand-off of the block to chip integration
   ---------------------------------------------------------------------------

==========================================
Jambiya-PCS integration notes
==========================================

1. Block
========

``pcs_top`` is delivered as a hard macro with its own power grid up to M9. It
holds six copies of the hardened partition ``pcs_partition``, each with
eight ``fakeregfile_64x64`` register files, and routes signals on M1 to M7.
M8 and M9 carry only VDD and VSS, in straps on the bump grid. The partitions
are delivered inside the top's GDS and are not placed separately.

2. Views
========

``make handoff`` rebuilds both levels from the repository and collects the
views below. The timing views are written one corner a session, from
constraints without driving cells, because a session with several corners
loaded gives every view the slow clock-to-output.

.. table:: Hand-off views
   :widths: auto

   ================== =========================================================
   View               Contents
   ================== =========================================================
   GDS                the top with the partitions merged; the register files
                      have no layout in the kit and stay empty cells
   LEF                abstract of the top, pins and obstructions to M9
   Liberty            SS, TT and FF timing views of the top and the partition
   Netlist            the routed top and partition netlists
   SPEF               parasitics of each level, the partitions by instance
   SDC                the mission and scan shift constraints of each level
   ================== =========================================================

The register file's own Liberty is typical only. It is derated by 10% in
every timing view, and every figure that depends on it is an estimate.

3. Pins, clocks and resets
==========================

The MAC buses are on the north edge, each partition's slice above that
partition, the lane buses on the south edge below their partition, APB, scan,
``rst_n``, ``presetn`` and ``pclk`` on the west edge, and ``clk`` at the
southwest corner. Pin tables are in "Jambiya-PCS ports and registers",
sections 1 and 2.

``clk`` must be balanced against the MAC tree of the switch core. Its
insertion from the ``clk`` pin to any flop or macro clock pin is held to
600 ps at SS. The budgets assumed outside the block are 400 ps on the MAC
side, 320 ps on the lane side and 5 ns on APB, each from the mean clock
arrival at the block's registers, with a BUFx4 driver and 4 fF of load (2 fF
on lane pins).

``rst_n`` and ``presetn`` may be asserted and released at any time. ``rst_n``
must stay low for at least 4 cycles of ``clk``. The reset timing at the pins
is given in "Jambiya-PCS multi-port USXGMII PCS", section 2.1. The SerDes
wrappers must keep their lane timing as given in section 4.3 and 4.4 of that
document.

4. Power
========

The top is fed at bump pads over the block, VDD and VSS each on a 50 um
pitch, landing on 2.0 um straps of M9. The static drop is shared as 0.5%
inside a partition and 2.5% at the top. Each register file is taken at
2.0 mW with both ports active, beside its own Liberty power.

5. Test
=======

Scan is full, with sixteen chains at the top. Chain 15 holds the APB bridge's
``pclk`` flops alone, and chains 0 to 14 hold the top's ``clk`` flops and the
partitions' chains. ``scan_en`` selects shift and ``test_mode`` bypasses the
reset synchronizers. Shift runs at 200 MHz, and the tester's budget is 2 ns
on every port.
