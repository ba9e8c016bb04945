# Jambiya-PCS

Jambiya-PCS is the multi-port USXGMII PCS of a 96-port multi-gigabit access
switch, built in ASAP7 for a 1.125 GHz core clock. Six copies of one hardened
partition (`pcs_partition`, four 10.3125 Gb/s lanes in 10G-QXGMII mode and
16 ports) stand in a row in the top level (`pcs_top`), which adds the MAC-side
retiming, the APB register bank and the reset and test infrastructure. Each
partition keeps its elastic FIFOs in eight `fakeregfile_64x64` register files,
48 in the block. The withdrawn 128x64 macro is used nowhere.

<img src="doc/images/pcs_top_routed.png" alt="routed top level" width="640">

## Release 1.1

Release 1.1 is commit 6017798. One `make signoff` on a clean checkout of it,
with the locked limits beside it, rebuilt both levels from the RTL to GDS in
54 minutes on this machine and gave SIGNOFF PASS for `pcs_partition` and then
for `pcs_top`, and every check of the project's own passed (run 20 in
`runs/`). `make handoff` then wrote and checked the hand-off views on the
same build. The RTL is that of release 1.0. The partition's MAC pins now run
in bit order along its north edge, the top's scan shift mode times the
resets and `scan_en` into the partitions, and the testbench catches every
mutant of the top's draw.

The design is not signed off as a whole while one target of the
specification stays open: the top's band and west region start at 46.0%
utilization against 54%, after four attempts, and the miss stands in
`signoff/pending`. The figures below come from run 20.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps | partition +51.4 ps, top +85.9 ps, flat across the hierarchy +45.6 ps | run 20, sign-off and flat script |
| Hold at FF | 0 | partition +8.8 ps, top +5.6 ps, flat +5.9 ps | run 20, sign-off and flat script |
| Scan shift at 200 MHz, `scan_en` and resets timed | 5 ns | setup +1916.0 ps (partition, SS) and +1938.5 ps (top, WC), hold +8.8 ps (partition, FF) and +5.6 ps (top, BC) | run 20, sign-off shift-mode items |
| Sustained rate, every port both ways | at least 2490 Mb/s | 2496.6 Mb/s | run 20, testbench |
| Transmit latency, decision to lane block | at most 5 cycles | 4 cycles (970,973 blocks) | run 20, testbench, seven runs |
| Receive latency, lane block to FIFO write | at most 6 cycles | 5 cycles (455,421 blocks) | run 20, testbench, seven runs |
| Clock insertion, `clk` pin to any flop or macro pin | at most 600 ps | 377.8 ps (SS), 263.2 ps (FF) | run 20, flat script |
| Skew across the hierarchy / in a partition | 100 ps / 80 ps | 30.6 ps / 22.3 ps (SS) | run 20, flat script |
| SLVT share | at most 35% | partition 4.3%, top 1.5% | run 20, routed checks |
| Static IR drop | 0.5% partition, 2.5% top | 0.39%; 2.24% (estimates, typical SRAM power) | run 20, sign-off |
| Starting utilization | 54% | partition 53.9%; top band and west region 46.0% (open) | run 20, floorplan scripts |
| Outline, about 3:1, frozen | 12,210 / 89,874 um2 | 76.518 x 159.57 um; 529.146 x 169.83 um (3.12:1) | run 20, sign-off goals |
| Channels between partitions | at most 12 um | 11.61 um | run 20, top floorplan |
| Cells, partition / top own / all | 28,200 / 6,500 / 175,700 (corrected plan) | 28,149 / 6,541 / 175,373 at synthesis | run 20, sign-off size |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, partition 29 / 19 | run 20, sign-off |
| Coverage, lines / branches | 90% / 90% | top 99.1% / 98.0%, partition 99.5% / 98.6% | run 20, sign-off |
| Withdrawn 128x64 macro | none | none in any netlist, LEF, DEF, GDS, SPEF, SDC or hand-off view | run 20, withdrawn-macro check |

The cell counts exclude the 8 register files of each partition. The plan's
first estimate and the count of the first synthesis are given in the
specification, section 11.

## Release 1.0

Release 1.0 is commit d1b802e, signed off by one `make signoff` on a clean
checkout of it (run 17 in `runs/`, 45 minutes on this machine). Its figures
are in that run's record.

## Open items

- The top's placement area (north band and west region) starts at 46.0%, not
  54%. Three attempts have been made at 54% (runs 11, 12 and 18), each with a
  band of 13 rows, after run 07 added two routing rows. Under the current
  cell rules, with the HB delay cells for hold repair alone, 13 rows overflow
  global routing by 3,499 tracks and 14 rows (51.9%) by 634 tracks (run 22).
  The band's horizontal tracks do not carry the register slices' wiring, the
  scan links, the access bus and the MAC inputs' hold cells in fewer rows, so
  the band keeps its two routing rows.
- The register file's Liberty view is typical only, so every figure that
  depends on it (slack through the macro, power, IR drop) is an estimate.
- The sign-off command adds the specified 2.0 mW of each register file to the
  power that its Liberty view already gives, so each macro counts about
  8.2 mW. The IR figures above include that.
- Two mutants of the partition's draw survive the testbench (run 20). The
  descrambler's load enable changes no port. The receive scheduler's extra
  grant mutant changes the order of extra reads among FIFOs above the high
  mark, which is free, and the scheduler's frame and fault flags of one of
  those ports, which show at the MAC only in cases that no bench run reaches
  ("Jambiya-PCS integration notes", section 8, and review row R-24).
- The reset bypass simulation checks the 23,015 flops that the mission reset
  sets (run 20). Flops without a reset are not checked there.

## Use

The test command is `make ci`, which `.ci/run` calls. It needs the installed
`signoff` command with the Verilator that it runs, the ASAP7 platform of
OpenROAD-flow-scripts, OpenROAD and KLayout, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make signoff` rebuilds every level from a clean checkout
to GDS and runs the sign-off command on the partition and then on the top,
followed by the project's own checks. Synthesis, the layout stages and the
views rerun when the content of their sources, of the platform files that
they read or of the version line that their tool prints changes, and not
when only dates change. The sign-off command runs at both levels on every
call.
`make handoff` then writes the hand-off views with stand-alone SDC, reads
every SDC back in a clean session and lists the views with their sizes.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification, with latencies, floorplan and frozen outline |
| `doc/interface.rst` | ports, registers and access rules |
| `doc/integration.rst` | views, pins, budgets, clocks, resets, test and power for chip integration |
| `doc/design_review.rst` | faults found in the plan and the design, and their tests |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |
