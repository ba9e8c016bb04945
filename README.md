# Jambiya-PCS

Jambiya-PCS is the multi-port USXGMII PCS of a 96-port multi-gigabit access
switch, built in ASAP7 for a 1.125 GHz core clock. Six copies of one hardened
partition (`pcs_partition`, four 10.3125 Gb/s lanes in 10G-QXGMII mode and
16 ports) stand in a row in the top level (`pcs_top`), which adds the MAC-side
retiming, the APB register bank and the reset and test infrastructure. Each
partition keeps its elastic FIFOs in eight `fakeregfile_64x64` register files,
48 in the block. The withdrawn 128x64 macro is used nowhere.

<img src="doc/images/pcs_top_routed.png" alt="routed top level of release 1.2" width="640">

## Release 1.2

Release 1.2 is commit 424192c. One `make signoff` on a clean checkout of it,
with the locked limits beside it, rebuilt the partition and the base top
from the RTL to GDS, patched the routed base top, and gave SIGNOFF PASS for
`pcs_partition`, `pcs_top` and `pcs_top_eco`, in 97 minutes on this
machine. Every check of the project's own passed on the base and on the
patched top (run 25 in `runs/`). `make handoff` then wrote and checked the
hand-off views on the same build.

The hand-off top is the patched one, `pcs_top_eco`. It is an engineering
change of the routed base top, which this release lays out from release
1.1's RTL with the corrected flow of run 21. In it every PORT_CFG leaves
reset as 0x6 (port disabled, 2.5G) and ID reads 0x50435302, so that no port
sends before software has set it up. The change is a patch in `eco/` that
the build applies to a copy of the locked RTL, and a script on the routed
base database that adds the new cones in the band's free space with every
other cell fixed. It added and removed 104 cells, moved none and rerouted
642 nets. The partition is that of release 1.1.

The design is not signed off as a whole while one target of the
specification stays open: the top's band and west region start at 46.0%
utilization against 54%, after three attempts at 54%, and the miss stands
in `signoff/pending`. The figures below come from run 25. Where the base
and the patched top differ, the patched top's figure is given first.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps | partition +51.4 ps, top +86.4 ps (base +86.6 ps), flat across the hierarchy +45.6 ps | run 25, sign-off and flat script |
| Hold at FF | 0 | partition +8.8 ps, top +5.0 ps, flat +5.0 ps (base +4.9 ps) | run 25, sign-off and flat script |
| Scan shift at 200 MHz, `scan_en` and resets timed | 5 ns | setup +1916.0 ps (partition, SS) and +1897.3 ps (top, WC; base +1899.4 ps), hold +8.8 ps (partition, FF) and +5.0 ps (top, BC) | run 25, sign-off shift-mode items |
| Sustained rate, every port both ways | at least 2490 Mb/s | 2497.6 Mb/s (base 2496.6 Mb/s) | run 25, testbench |
| Transmit latency, decision to lane block | at most 5 cycles | 4 cycles (1,042,022 blocks) | run 25, patched top's testbench, seven runs |
| Receive latency, lane block to FIFO write | at most 6 cycles | 5 cycles (495,663 blocks) | run 25, patched top's testbench, seven runs |
| Clock insertion, `clk` pin to any flop or macro pin | at most 600 ps | 378.6 ps (SS), 264.2 ps (FF) | run 25, flat script |
| Skew across the hierarchy / in a partition | 100 ps / 80 ps | 30.6 ps / 22.3 ps (SS) | run 25, flat script |
| SLVT share | at most 35% | partition 4.3%, top 1.0% | run 25, routed checks |
| Static IR drop | 0.5% partition, 2.5% top | 0.39%; 2.24% (estimates, typical SRAM power) | run 25, sign-off |
| Starting utilization | 54% | partition 53.9%; top band and west region 46.0% (open) | run 25, floorplan scripts |
| Outline, about 3:1, frozen | 12,210 / 89,874 um2 | 76.518 x 159.57 um; 529.146 x 169.83 um (3.12:1) | run 25, sign-off goals |
| Channels between partitions | at most 12 um | 11.61 um | run 25, top floorplan |
| Cells, partition / top own / all | 28,200 / 6,500 / 175,700 (corrected plan) | 28,149 / 6,547 / 175,379 at synthesis (base 6,541 / 175,373) | run 25, sign-off size |
| ECO size | added and removed at most 120 each, none moved, at most 1,000 nets rerouted | 104 / 104, 0, 642 | run 25, sign-off goals of `pcs_top_eco` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20 (both tops), partition 29 / 19 | run 25, sign-off |
| Coverage, lines / branches | 90% / 90% | top 99.1% / 98.0% (both tops), partition 99.5% / 98.6% | run 25, sign-off |
| Withdrawn 128x64 macro | none | none in any netlist, LEF, DEF, GDS, SPEF, SDC or hand-off view | run 25, withdrawn-macro check |

The cell counts exclude the 8 register files of each partition. The plan's
first estimate and the count of the first synthesis are given in the
specification, section 11. The ECO's limits are those of the top, and its
size goals are its own.

## Release 1.1

Release 1.1 is commit 6017798, signed off at both levels by one `make
signoff` on a clean checkout of it (run 20 in `runs/`, 54 minutes on this
machine). Its ports leave reset enabled. Its figures are in that run's
record.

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
- Two mutants of the partition's draw survive the testbench (run 25). The
  descrambler's load enable changes no port. The receive scheduler's extra
  grant mutant changes the order of extra reads among FIFOs above the high
  mark, which is free, and the scheduler's frame and fault flags of one of
  those ports, which show at the MAC only in cases that no bench run reaches
  ("Jambiya-PCS integration notes", section 8, and review row R-24).
- The reset bypass simulation checks the 23,015 flops that the mission reset
  sets, on the base and on the patched top (run 25). Flops without a reset
  are not checked there.

## Use

The test command is `make ci`, which `.ci/run` calls. It needs the installed
`signoff` command with the Verilator that it runs, the ASAP7 platform of
OpenROAD-flow-scripts, OpenROAD and KLayout, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make ci` runs the floorplan checks, the equivalence
proof of the placed partition and the early sign-off of both levels, routes
both levels, patches the top and writes the hand-off views. It then runs the
project's tests, the sign-off command's lock, design and bench checks on
the partition and both tops (mutants and coverage on the partition and the
base top), and the four-state, latency and scan shift simulations. With an
empty HOME and a minimal PATH it took 23 minutes on a clean clone of
771c986, alone on the machine, and 22 minutes on one of 424192c beside the
release run.

`make signoff` rebuilds every level from a clean checkout to GDS, the ECO
included, and runs the sign-off command on the partition, the base top and
the patched top in that order, followed by the project's own checks on both
tops. Synthesis, the layout stages, the patch and the views rerun when the
content of their sources, of the platform files that they read or of the
version line that their tool prints changes, and not when only dates
change. The sign-off command runs at every level on every call. `make
handoff` then writes the hand-off views of the patched top and the
partition with stand-alone SDC, reads every SDC back in a clean session and
lists the views with their sizes.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification, with latencies, floorplan and frozen outline |
| `doc/interface.rst` | ports, registers and access rules |
| `doc/integration.rst` | views, pins, budgets, clocks, resets, test and power for chip integration |
| `doc/design_review.rst` | faults found in the plan and the design, and their tests |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |
