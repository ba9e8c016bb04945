==============================================================
Run 30: release 1.3, make signoff from a clean checkout
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
02af4af with an empty build folder, 8 threads and the locked limits beside
it, so the lock check ran at both levels. It rebuilt the partition and the
top from the RTL to GDS and ran the sign-off command on ``pcs_partition`` and
``pcs_top`` in that order, followed by the project's own checks. It took 47
minutes, while CI ran on a second clone beside it for the first 21. Both
levels passed, and every project check passed.

.. code-block:: text

   SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   check_routed: 0 faults
   check_floorplan: utilization 46.0% without spares, 46.5% with 126 spare cells (13.1 um2)
   OPEN  top_starting_utilization: 46.0% of band and west region, target 54%
   check_floorplan: 0 faults
   check_flat: 0 faults
   spare_report: 0 faults      (partition)
   spare_report: 0 faults      (top)
   BENCH PASS    (four-state reset, partition latency, scan shift of both levels, reset bypass)

Then ``make handoff``, ``make records`` and ``make pictures`` ran on the same
build folder. Everything committed from this run was made there after it
ended: ``runs/signoff.csv``, which the ``--record`` option wrote, the
records ``30_release_excerpts.txt`` (every check of both sign-off reports
and the project's flat, routed and port-driver reports),
``30_release_exceptions.txt``, ``30_release_cells.txt``,
``30_release_drc_windows.txt`` and ``30_release_spares.txt``, and the four
pictures in ``doc/images`` that ``make pictures`` draws. The placed pictures
were not redrawn. The layout and sign-off figures equal those of run 29 at
both levels, since the commits between the two changed no layout input.

1. Changes since release 1.2
============================

The reset values of release 1.2 are in the RTL, so both levels were laid out
anew and the function ECO is gone. Both levels carry spare cells
(specification, section 13). The top holds every port buffer at its named
cell through repair, repairs hold only on ends below a margin of 13 ps
(specification, section 2.4), and puts a new buffer at a port whose buffer
timing-driven placement rebuilt (run 29). The testbench drives the partner
word of every idle deletion trial and fails an unpaired one. The top's
configuration carries a fault for each release 1.1 reset value, and the
bench caught both (``faults``, 2 of 2).

2. Figures
==========

The table gives the figures of both levels from the sign-off reports of this
run, with release 1.2 (run 25, base top) beside them.

.. table:: Figures of run 30
   :widths: auto

   ================================ ================= ================= =================== ===================
   Figure                           pcs_partition     pcs_top           Run 25, partition   Run 25, top
   ================================ ================= ================= =================== ===================
   Setup slack, SS, mission         +32.8 ps          +127.1 ps         +51.4 ps            +86.6 ps
   Hold slack, FF, mission          +8.6 ps           +10.2 ps          +8.8 ps             +5.0 ps
   Setup slack, shift (SS / WC)     +1921.8 ps        +1937.3 ps        +1916.0 ps          +1899.4 ps
   Hold slack, shift (FF / BC)      +8.6 ps           +10.2 ps          +8.8 ps             +5.0 ps
   IR drop, worst rail              0.39%             2.25%             0.39%               2.24%
   Power at TT, workload            79.5 mW           486.1 mW          79.1 mW             483.5 mW
   Placed cells                     32,524            13,197            32,477              12,761
   Cell area                        4,934.2 um2       1,674.7 um2       4,906 um2           1,614 um2
   SLVT share                       4.3%              1.1%              4.3%                1.0%
   Synthesized cells, all           28,149            6,546             28,149              6,541
   Mutants caught, all / control    29 / 30, 19 / 20  30 / 30, 20 / 20  29 / 30, 19 / 20    30 / 30, 20 / 20
   Coverage, lines / branches       99.5% / 98.6%     99.1% / 98.0%     99.5% / 98.6%       99.1% / 98.0%
   Port rate, workload              2497.6 Mb/s       2497.6 Mb/s       2496.6 Mb/s         2496.6 Mb/s
   ================================ ================= ================= =================== ===================

Sign-off's size check counts each level's synthesized netlist in two ways,
with register files and partitions left out of both. The table's row is
``synth_cells``, which counts every other cell. ``logic_cells`` also leaves
out buffers and ties (8 buffers and 2 ties in the partition, 1 of each at
the top) and gives 28,139 and 6,544. The cell record adds up that second
count (section 4). The synthesis report's own totals, 28,157 and 6,552,
include the 8 register files and the 6 partitions.

The partition's worst setup path runs from lane 0's descrambler into its
lane decoder, as in run 26. Its netlist is the same as run 25's, so the
18.6 ps lost is the cost of its spare cells (run 26). The top's worst setup
path is now a register path inside the register slice ``u_slice_3``. The
top's worst mission hold at FF is ``mac_tx_data[207]`` into the retiming
registers of partition 3.

The lane feed-throughs set run 25's worst setup path behind an HB1xp67 port
buffer. In this run every one of them starts at a BUFx2. The table gives
their worst slacks from ``make lane-top``, which times them on the flow's
own extraction, one corner a session (3 to 6 ps more setup than sign-off
reads). Run 25's figures are from the same target on run 25's build (run
27). Of the 1,632 lane inputs, 527 carry hold cells behind their buffer, and
no lane output does.

.. table:: Lane feed-throughs, run 25 and run 30
   :widths: auto

   ============================ ============ ============
   Paths                        Run 25       Run 30
   ============================ ============ ============
   Lane inputs, setup at SS     +89.3 ps     +136.9 ps
   Lane inputs, hold at FF      +16.4 ps     +13.0 ps
   Lane outputs, setup at SS    +162.1 ps    +158.6 ps
   Lane outputs, hold at FF     +44.9 ps     +35.6 ps
   First cell at an HB cell     549          0
   ============================ ============ ============

Across the hierarchy the flat timing read +28.9 ps of setup at SS and
+4.9 ps of hold at FF (a port path against its budget; +9.3 ps between
registers), with clock insertion of 320.4 to 375.2 ps at SS and 220.2 to
261.7 ps at FF, and skew of 28.5 ps across the hierarchy and 19.8 ps within
each partition at SS (23.3 and 16.2 ps at FF). The sinks counted are 44,100
at each corner, 278 of them spare flops. The top's global routing ended
with 11 overflowed tracks, and detailed routing with no violations at
either level. Hold repair inserted 1,233 cells at the top (run 25: 1,325),
983 in the tree step and 250 after global routing by the top's route log,
and the top's final netlist holds all 1,233. The partition took 1,600, of
which 1,231 went in at its tree step.

Transmit latency was 4 cycles and receive latency 5 cycles in every one of
the seven bench runs of the top, over 1,039,401 transmit blocks and
493,734 receive blocks. The partition latency test measured the same over
1,526 and 948 blocks.

The regs run paired all 192 idle deletion trials in the bench of both
levels and in all 16 of its gate runs (both levels, synthesized and final
netlists, seeds 1 to 3 and all ones). The top's control mutant 104, which
inverts the write enable of the deletable flag of port 24's transmit FIFO,
was caught by that run. The lines below are from the top's bench log and
mutant table in ``build/signoff/pcs_top``.

.. code-block:: text

   note: cycle 43792: idle deletion right after a terminate tried on every port, 192 trials paired, 0 unpaired
   104,control,caught,test=regs,"rtl/tx_fifo.sv:103: u_partition_1.u_tx.g_lane[2].u_fifo.g_port[0].write_here inverted as the condition of 'if (write_here) begin', in the logic of u_partition_1.u_tx.g_lane[2].u_fifo.previous_deletable"

3. Spare cells
==============

The partition holds 44 clusters (396 cells) and the top 14 (126 cells),
as the rules of the specification's section 13 give them. The spare report
of each level (``30_release_spares.txt``) lists them by type and cluster.
The placement step printed the count of each area after global placement
(``build/pcs_partition/flow.log`` and ``build/pcs_top/flow.log``):

.. code-block:: text

   spares: core 75.4 x 158.5 um, 29923 own cells, 43 clusters by share, grid 4 x 11 of 18.9 x 14.4 um, largest distance 16.6 um
   spares: 44 clusters, 396 cells
   spares: band 528.1 x 4.3 um, 7192 own cells, 11 clusters by share, grid 13 x 1 of 40.6 x 4.3 um, largest distance 22.5 um
   spares: west 5.8 x 32.4 um, 579 own cells, 1 clusters by share, grid 1 x 1 of 5.8 x 32.4 um, largest distance 19.1 um
   spares: 14 clusters, 126 cells

The partition's count equals run 26's. The band holds 7,192 own cells
against run 26's 7,195, and gets the same grid. The table gives the
counts, distances and utilization of both levels.

.. table:: Spare cells of run 30
   :widths: auto

   ====================== ============= ============= ================================
   Figure                 pcs_partition pcs_top       Rule or note
   ====================== ============= ============= ================================
   Clusters / cells       44 / 396      14 / 126      share 1%, distance 24 um
   Largest distance       16.7 um       22.9 um band, at most 24 um
                                        18.4 um west
   Utilization, routed    57.0% / 57.4% 55.5% / 56.0% without / with spares
   Starting utilization   53.9%         46.0%         netlist, spares not counted
   ====================== ============= ============= ================================

The top's south strip (3,811 cells, the lane port buffers) and the channels
(37 cells) get no cluster, and the report gives their distance (187.1 and
168.8 um) without holding it to the rule.

The scan shift benches (``build/scan/partition/run.log`` and
``build/scan/top/run.log``) found every other flop on a chain and counted
the spare flops apart from the chains:

.. code-block:: text

   scan flops: 6962, on chains: 6962                                          (partition)
   spare flops: 44, off the chains by design (plain flops, D tied low)
   scan flops: 43858, on chains: 43858                                        (top)
   spare flops: 278, off the chains by design (plain flops, D tied low)

4. Records
==========

The exceptions record lists the top's 15 exceptions with their reasons:
4,548 of 19,656 timed endpoints lie under one, 2,274 when each bound and
the hold cut on the same paths count once, and 4,352 of them are the shift
mode's paths between ``clk`` and ``pclk``. The partition has one exception
(case analysis) and no excepted endpoint.

The shift mode's timing audit (``build/signoff/pcs_top/timing/shift/WC``)
names the start of each endpoint's worst path, so it shows what the two
crossing bounds cover. Of the 2,059 endpoints from ``pclk`` to ``clk``,
2,008 start at ``scan_en``, which the shift mode times on ``pclk`` as well
as on ``clk``. They are the SE pins of 2,002 ``clk`` flops and the
``scan_en`` pins of the six partitions. The other 51 are D pins of the
bridge core's command and scratch registers, behind the APB bridge's held
access word. Of the 117 endpoints from ``clk`` to ``pclk``, 84 are SE pins
of ``pclk`` flops and 33 are the D pins of ``prdata`` and ``pslverr``,
behind the core's held response. No D pin of a synchronizer's first stage
is among them, although the reason written for the two bounds in run 30's
constraints named synchronizers and held words alone.

The cell record gives the block's count as 6 x 28,139 + 6,544 = 175,378,
sign-off's count of all levels.

The DRC deck of the sign-off command ran on 36 of the partition's 128
windows of 10 um and on 181 of the top's 901. At the top these were all 53
windows of the north row, 36 of the 53 of the south row and 92 in the 15
rows between (3 to 9 in each). Of the partition's 44 spare clusters, 17
lie wholly and 4 partly in checked windows, so 27 lie partly or wholly
outside them. All 14 of the top's clusters lie in checked windows, since
the deck checked every window of the north row.

5. Hand-off
===========

``make handoff`` wrote 19 views and a manifest from the top and the
partition, read every hand-off SDC back at SS and FF in a clean session and
found no withdrawn macro. After the run, ``make check-handoff-sdc-bad``
refused the bad SDC and the four hand-off tests passed on this build.

.. code-block:: text

   read-back pcs_top.func.sdc at SS: pass, mode func written at SS, worst setup 120.9 ps, hold 37.5 ps, 6 notes
   read-back pcs_top.func.sdc at FF: pass, mode func written at SS, worst setup 310.1 ps, hold 9.4 ps, 6 notes
   read-back pcs_top.shift.sdc at FF: pass, mode shift written at SS, worst setup 2412.8 ps, hold 9.4 ps, 0 notes
   check_withdrawn: 20 views read, 0 name fakeregfile_128x64

6. Not run or not checked
=========================

- The register file's views are typical only, so slack through it, power
  and IR drop are estimates. The command adds the locked 2.0 mW of each
  register file to its Liberty power.
- The DRC deck ran on a sample of windows at each level, as above. The rest
  of each die was not checked by the deck.
- The crossings check takes ``scan_en`` at 0, so paths along the chains are
  not searched there.
- Two mutants of the partition's draw survive (review row R-24).
- The reset bypass simulation checks the flops that the mission reset sets,
  not the flops without a reset.
- The band's starting utilization stays open (run 22).
