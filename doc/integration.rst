..
   ---------------------------------------------------------------------------
   integration.rst : hand-off of the block to chip integration
   ---------------------------------------------------------------------------

==========================================
Jambiya-PCS integration notes
==========================================

1. Block
========

``pcs_top`` is a hard macro of 529.146 x 169.83 um with its own power grid up to
M9. It holds six copies of the hardened partition ``pcs_partition``, each
with eight ``fakeregfile_64x64`` register files, and routes signals on M1 to
M7. M8 and M9 carry only VDD and VSS. The partitions are delivered inside the
top's GDS and are not placed by the integrator.

Release 1.5 (commit caed93b, run 44) is the signed-off release, at
1.125 GHz. Release 1.6 is in progress. It adds a 1.25 GHz grade, in which the
same netlist and layout run with ``clk`` at 800 ps, and the register
``CORE_CLOCK`` that tells the receive pacing which grade the part runs at
("Jambiya-PCS multi-port USXGMII PCS", section 2.5). Its ID reads
0x50435304. A write to ID completes with ``pslverr`` and has no effect
(same document, sections 9.3 and 9.4), and release 1.5 gates the register
files' clocks, which changes no function (section 7.1). ``make handoff``
writes the hand-off views from the routed top itself. Figures below name the
run that made them, and are release 1.5's unless the text says otherwise.

Release 1.4 is release 1.3's routed top with three spare cells of the west
cluster rewired in the metal layers alone, which changed the masks of M1,
V1, M2, V2 and M3 and no other (run 34). It is rebuilt from its commit
d5d5d44 (specification, section 9.4). Run 34's records keep the sha256 of
the final DEF and GDS of the partition, the base top and the rewired top.

A later fix of a released layout can be made in the metal layers alone.
``make records`` keeps the sha256 of the final DEF and GDS of each level
(section 9), so that such a change can compare the base that it rebuilds
with the released one. The method is that of release 1.4 ("Jambiya-PCS
multi-port USXGMII PCS", section 14), whose scripts are those of commit
d5d5d44. Releases 1.5 and 1.6 have no such change, so ``eco/`` is absent.
The spare report of each level lists the spares that a change has used and
those that remain.

2. Views and corners
====================

The hand-off folder holds the views below, with a list of their sizes and
checksums. Each timing view covers one corner. The hand-off constraints carry
numeric port delays counted from a register clock pin of the block near the
mean clock arrival, so one file serves every corner. Each names the corner at
which that register was picked.

.. table:: Hand-off views
   :widths: auto

   ================== ==================================================== ==================
   View               Contents                                             Corners
   ================== ==================================================== ==================
   GDS                the top with the partitions merged                   ..
   LEF                abstracts of the top and of the partition            ..
   Liberty            timing views of the top and of the partition         SS, TT, FF
   Liberty, shift     the partition's scan-shift timing views              SS, FF
   Netlist            routed netlists of the top and of the partition      ..
   SPEF               parasitics of each level                             one set for all
   SDC                mission and scan shift constraints of each level     written at SS
   ================== ==================================================== ==================

The partition has two sets of timing views. The mission set is written with
``scan_en`` held at 0 and has no arc for ``scan_en`` or for the paths into
the scan inputs. The shift set is written from the partition's shift
constraints and has both, so a chip-level run in scan shift must link the
partition to its shift views.

The register files have no layout in the kit, so they stay empty cells in
the GDS. Their Liberty view is typical only. It is derated by 10% in every
timing view, and every figure that depends on it (slack through the macro,
power and IR drop) is an estimate.

3. Pins
=======

Pin names and widths are listed in "Jambiya-PCS ports and registers",
section 2. The table below gives each group's edge and layers.

.. table:: Pin placement
   :widths: auto

   ============================== ========== ============ ===================================
   Group                          Edge       Layers       Placement
   ============================== ========== ============ ===================================
   MAC buses                      north      M5           above their own partition, in bit
                                                            order, transmit beside receive
   Lane buses                     south      M3, M5       below their own partition
   ``clk``                        south      M5           at the southwest corner
   APB, ``pclk``, resets          west       M4           0.24 um apart from the band down
   ``scan_en``, ``test_mode``,    west       M4           below the APB pins
   scan chains
   ============================== ========== ============ ===================================

Every port meets a buffer at its pin. The MAC outputs (``mac_rx_*`` and
``mac_tx_ready``) are driven by BUFx4_ASAP7_75t_R, which the layout keeps
fixed, because the bus to the switch core is long. Sign-off loads every
output with 4 fF (2 fF on lane outputs), so the edge at the far end of the
MAC bus must be timed in the switch core with the bus's own load. The table
below gives the output drivers, with the largest load that each takes within
its Liberty limit at SS. Every port buffer is held at its named cell through
repair. The release run's port-driver report counts the drivers by interface
and is quoted among its records (section 9).

.. table:: Output drivers
   :widths: auto

   ============================== ================================= ==========
   Outputs                        Driver                            Load limit
   ============================== ================================= ==========
   MAC buses                      BUFx4_ASAP7_75t_R                 184 fF
   Lane buses                     BUFx2_ASAP7_75t_R                 92 fF
   APB                            BUFx2_ASAP7_75t_R                 92 fF
   Scan outputs                   BUFx2_ASAP7_75t_R                 92 fF
   ============================== ================================= ==========

4. Clocks and budgets
=====================

``clk`` runs at 1.125 GHz (888.9 ps) in mission mode, or at 1.25 GHz
(800 ps) in a part of the faster grade, and ``pclk`` at 100 MHz. Both run at
200 MHz in scan shift. The two mission modes, ``func`` and ``func_1g25``,
have the same budgets and exceptions. Release 1.6 is to be signed off in
both; until then the block is closed at 888.9 ps only. The insertion from the ``clk``
pin to the block's flops and macro clock pins is 324.3 to 385.4 ps at SS
(mean 331.9 ps at the top's own registers) and 220.6 to 271.3 ps at FF
(mean 230.2 ps), as measured in release 1.5's run (run 44). The switch
core's MAC tree must be balanced against the mean, because the MAC budgets
below count from it.

In release 1.5 the clock pins of each register file are driven by clock
gates of their own, which join the partition's register tree ("Jambiya-PCS
multi-port USXGMII PCS", sections 7.1 and 10). On the routed partition of
run 44 the macro clock pins' average arrivals lay -6.9 to +17.3 ps from
the mean of the partition's flops at SS and -12.2 to +4.7 ps at FF, and
their late arrivals -10.4 to +16.1 ps and -14.5 to +4.0 ps from the flops'
mean late arrival, with an edge of 62.9 ps at most at SS. The routed check
holds each pin to at most 13 ps after that mean at FF.

Every budget below is counted from the mean clock arrival at the block's
registers, with a BUFx4 driver on every input and 4 fF on every output
(2 fF on lane outputs).

.. table:: Budgets outside the block
   :widths: auto

   ============================== ==================== ===================== ==============================
   Interface                      Mode                 Clock                 Outside the block, max / min
   ============================== ==================== ===================== ==============================
   MAC buses                      func, func_1g25      ``clk``               400 ps / 0
   Lane buses                     func, func_1g25      ``clk``               320 ps / 0
   APB                            func, func_1g25      ``pclk``              5000 ps / 0
   ``scan_en``, ``test_mode``,    func, func_1g25      ``clk``               100 ps / 0
   scan ports
   Every port                     shift                ``clk``, ``pclk``     2000 ps / 0
   ============================== ==================== ===================== ==============================

``clk`` and ``pclk`` are asynchronous. The APB bridge crosses between them by
a four-phase handshake with held address and data, and each crossing is
bounded to one core period.

5. Resets
=========

``rst_n`` and ``presetn`` are active low and asynchronous at the pins, and
each passes a two-stage synchronizer. ``rst_n`` must stay low for at least 4
cycles of ``clk`` and ``presetn`` for at least 4 cycles of ``pclk``. The
core reset reaches the partitions through a pipeline, so the lane outputs
take their reset values 6 cycles after ``rst_n`` falls. While the core is in
reset the APB bridge completes every access with ``pslverr``. After a core
reset every port is disabled, so software must write PORT_CFG for each port
that it uses before the MAC sends to it. The reset timing is given in
"Jambiya-PCS multi-port USXGMII PCS", section 2.

A core reset also returns ``CORE_CLOCK`` to 0, the 1.125 GHz grade, and an
APB reset alone keeps it. After every core reset, software on a 1.25 GHz
part must therefore:

1. wait for the core reset to end, which it sees when an access completes
   without ``pslverr``;
2. write 1 to ``CORE_CLOCK`` (address 0x00C) and read it back;
3. write PORT_CFG for each port that it uses.

The write in step 2 is refused with ``pslverr`` while any port is enabled,
so software that changes the grade without a core reset must first disable
every port. A 1.25 GHz part left at 0 reads every port 11% too often toward
the MAC, which ends long frames in an error word and local fault. A
1.125 GHz part must keep ``CORE_CLOCK`` at 0.

6. Test
=======

Scan is full except for the 242 spare flops, 38 in each partition and 14 at
the top, which are on no chain so that a metal-only fix can use one without
cutting a chain open ("Jambiya-PCS multi-port USXGMII PCS", section 13.2).
Their D is tied low and their output is open.

The top has sixteen chains. Chain 15 holds the APB bridge's ``pclk`` flops
alone, and chains 0 to 14 hold the top's ``clk`` flops behind the
partitions' chains. In scan shift ``scan_en`` and ``test_mode`` are high.
``scan_en`` selects the scan input of every scan flop and opens every clock
gate through its test enable. ``test_mode`` bypasses both reset
synchronizers, so ``rst_n`` and ``presetn`` act directly, and holds the APB
bridge's crossings static. ``scan_en``, ``rst_n`` and ``presetn`` are timed
in shift mode as data inputs with the tester's budget, for setup and
hold.

``clk`` and ``pclk`` are asynchronous in the design, so the test program
must pulse them in separate capture cycles, as for any two asynchronous
clock domains. The shift constraints bound the paths between them to one
shift period and check no hold between them.

7. Power
========

The top is fed at bump pads over the block, VDD and VSS each on a 50 um
pitch, landing on 2.0 um straps of M9. The static drop is shared as 0.5%
inside a partition and 2.5% at the top. Each register file is taken at
2.0 mW with both ports active, beside its own Liberty power.

8. Open items
=============

Release 1.5 closed four items that were open at release 1.4: the hold
margins, hold repair of only the ends below the margin, spare clusters in
free sites with an HB1xp67 hold cell each, and 13 clusters in the top's
south strip (specification, sections 2.4 and 13). The items below are open
at release 1.5 or added by release 1.6, whose layout closes the first two.

- The 1.25 GHz grade's timing closes on release 1.6's layout (run 72):
  setup at 800 ps is +39.1 ps in the partition and +32.4 ps at the top,
  and each partition view's minimum period is 765.5 ps. Release 1.6 is not
  signed off as a whole while the partition's cell area goal and starting
  utilization stay open.
- The hold margins, 10 ps in the partition and 5 ps at the top, hold by the
  rule of specification section 2.4 on run 72's layout: the ends estimated
  within 2 ps above them lost at most 5.53 and 1.60 ps.
- The six ``mac_tx_valid`` inputs are padded in the layout for 30 ps of
  hold beyond their budget, because their long band wires lost up to 28 ps
  from the estimate to extraction (run 47). The integrator sees no change
  at the pins.

- The top's band and west region start at 46.6% utilization (runs 64 and 72) against the
  54% of the specification. Release 1.4 met timing and routed clean with
  it (run 34), but its outline is larger than that target would give.
- The register file's timing and power are estimates, because its Liberty
  view is typical only.
- The 1% share of spare cells and the 7.5% of the period behind their
  24 um distance are not derived from this design's fixes, and every placed
  cell has only one cluster within 24 um. The channels between the
  partitions have no cluster, and their cells lie up to 89.1 um from one.
  The south strip's 13 clusters hold no flop, so a fix there that needs a
  register reaches a band flop about 160 um away (specification, section
  13.3, and runs 40 and 41).
- Two mutants of the partition's draw survive the testbench, within the
  bars. The descrambler's load enable changes no port. The other removes one
  term of the receive scheduler's priority among extra requests, so a lower
  port and port 13 or 14 are granted together when both FIFOs are above the
  high mark in a spare cycle that follows a pick of port 14 or 15. The read
  goes to the port whose number is the OR of the two, and only if that FIFO
  is above the high mark, so only the choice of the FIFO read first changes,
  which is free ("Jambiya-PCS ports and registers", section 4). The lower
  port also takes the higher port's frame and fault flags. A wrong fault
  flag needs one of the two ports in local fault with its FIFO above the
  high mark, which after the underrun that emptied it takes over 100,000
  words without a start word at 100 ppm. A wrong frame flag shows only when
  the lower port falls from above the high mark to below the low mark inside
  one frame, which needs a long frame followed by one dropped for a bad PCH
  CRC. When the OR names port 15 in the cycle after its own read, its head
  flags are one word old, which needs that FIFO two words above the high
  mark, and no run holds more than 13 words. The offset run fires the mutant
  87 times, and every port's receive words are the same as without it.

9. Release records
==================

A release run keeps, beside its sign-off reports, the records that the
targets below make from its build. They read the finished build and rebuild
nothing, fail on a missing report, section or row, and write to
``build/records``, from where the run's record takes them.

.. table:: Record targets
   :widths: auto

   ================ ==========================================================
   Target           Record
   ================ ==========================================================
   ``excerpts``     every check of both levels' sign-off reports with its
                    items, figures and notes, the top's flat timing by mode
                    and corner with insertion and skew, the routed
                    partition's insertion and skew, and the first cell at
                    each of the top's ports by interface
   ``exceptions``   every timing exception of each level's SDCs, with the
                    endpoints that sign-off counts under it and its written
                    reason
   ``cell-count``   the block's cells by level
   ``digests``      the sha256 of the final DEF and GDS of the partition
                    and the top, and of each GDS with its dates set to zero
   ``drc-windows``  the DRC windows that sign-off checked, and the spare
                    clusters that lie in them
   ``spares``       the spare reports of both levels
   ``pictures``     the placed and routed pictures of the partition and of
                    the top, and the spare and worst-path pictures, in
                    ``doc/images``
   ================ ==========================================================

Cells are counted in each level's synthesized netlist with buffers, ties and
macros left out, as sign-off's size check counts them. The block's count is
the top's own cells and six times the partition's. In run 44 the count was
6,537 and 6 x 28,122, or 175,269 cells (release 1.4, run 34: 6,546 and
6 x 28,139, or 175,380). Sign-off's size check also gives each level's
synthesized count with buffers and ties kept, register files and
partitions still left out (run 44: 6,539 and 28,132). That is a different
measure and does not add up to the block's count.

An endpoint is counted in each mode, and under each exception that covers
it, as in sign-off's figures. Every ``set_max_delay`` of the SDCs has a
``set_false_path -hold`` with the same start and end points, which covers
the same endpoints. In run 44, as in run 30, the top's 15 exceptions (three
of them case analysis) covered 4,548 of its 19,656 timed endpoints, or 2,274
with each such pair counted once. Of these, 2,176 are the shift mode's
crossings between ``clk`` and ``pclk``, and 2,008 of the 2,059 from ``pclk``
to ``clk`` and 84 of the 117 from ``clk`` to ``pclk`` started at
``scan_en``, which that mode times on both clocks. The rest run between the
APB bridge's held words and the bridge core's registers. The partition's one
exception is case analysis and covers no endpoint.

Sign-off's DRC runs the kit's deck on windows of 10 um. A die of more than
36 windows is checked on 36 of them or a fifth, whichever is more. The
command picks them from a seed, and another seed checks others. In run 44
the deck checked 36 of the partition's 128 windows, none to five in each of
its 16 rows, and 181 of the top's 901. The top's picks favour its north and
south edges. They were all 53 windows of the north row, 35 of the 53 of the
south row and 93 in the 15 rows between, three to nine in each. The record
places each checked window from its own layout and lists, for each spare
cluster of a level's routed DEF, how many of its cells lie in a checked
window. In run 44, 7 of the partition's 38 clusters lay wholly and 14
partly in checked windows, so 31 lay partly or wholly outside them. 25 of
the top's 27 clusters lay wholly in checked windows. The partitions' spare
cells are not mapped onto the top's windows.
