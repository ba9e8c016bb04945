# Jambiya-PCS

Jambiya-PCS is the multi-port USXGMII PCS of a 96-port multi-gigabit access
switch, built in ASAP7 for a 1.125 GHz core clock. Six copies of one hardened
partition (`pcs_partition`, four 10.3125 Gb/s lanes in 10G-QXGMII mode and
16 ports) stand in a row in the top level (`pcs_top`), which adds the MAC-side
retiming, the APB register bank and the reset and test infrastructure. Each
partition keeps its elastic FIFOs in eight `fakeregfile_64x64` register files,
48 in the block. The withdrawn 128x64 macro is used nowhere.

<img src="doc/images/pcs_top_routed.png" alt="routed top level of release 1.3" width="640">

## Release 1.3

Release 1.3 is commit 02af4af. One `make signoff` on a clean checkout of it,
with the locked limits beside it, rebuilt both levels from the RTL to GDS
and gave SIGNOFF PASS for `pcs_partition` and `pcs_top` in 47 minutes
on this machine. Every check of the project's own passed, and `make handoff`
then wrote and checked the hand-off views on the same build (run 30 in
`runs/`). The pictures in `doc/images` were drawn by `make pictures` on that
build. The commits after 02af4af add that run's records and change documents
alone.

Release 1.3 is a spin of every layer. Its function is that of release 1.2:
every PORT_CFG leaves reset as 0x6 (port disabled, 2.5G) and ID reads
0x50435302. That change is now in the RTL, where release 1.2 made it by an
ECO on the routed top, so both levels are laid out anew. The other changes
are in the layout and the testbench:

- Both levels carry spare cells, so that a later fix can be made in the metal
  layers alone (specification, section 13).
- Every port buffer of the top stays at its named cell through repair, so
  hold delay goes behind the buffer. Hold repair pads only the ends below a
  margin of 13 ps, derived from the loss between the router's estimate and
  extraction (specification, section 2.4).
- Every idle deletion trial of the testbench has its partner word, and an
  unpaired trial fails.

The design is not signed off as a whole while one target of the
specification stays open: the top's band and west region start at 46.0%
utilization against 54%, after three attempts at 54%, and the miss stands
in `signoff/pending`. The spare cells are placed after that figure is
measured and do not count towards it. The table gives each target from run
30, with release 1.2's figure (run 25) beside it.

| Target | Limit | Release 1.3, run 30 | Release 1.2, run 25 |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps | partition +32.8 ps, top +127.1 ps, flat across the hierarchy +28.9 ps | partition +51.4 ps, top +86.6 ps (patched +86.4 ps), flat +45.6 ps |
| Hold at FF | 0 | partition +8.6 ps, top +10.2 ps, flat +4.9 ps | partition +8.8 ps, top +5.0 ps, flat +5.0 ps |
| Scan shift at 200 MHz, `scan_en` and resets timed | 5 ns | setup +1921.8 ps (partition, SS) and +1937.3 ps (top, WC), hold +8.6 ps (partition, FF) and +10.2 ps (top, BC) | setup +1916.0 ps and +1899.4 ps, hold +8.8 ps and +5.0 ps |
| Sustained rate, every port both ways | at least 2490 Mb/s | 2497.6 Mb/s | 2497.6 Mb/s (patched top) |
| Transmit latency, decision to lane block | at most 5 cycles | 4 cycles (1,039,401 blocks, seven runs) | 4 cycles |
| Receive latency, lane block to FIFO write | at most 6 cycles | 5 cycles (493,734 blocks, seven runs) | 5 cycles |
| Clock insertion, `clk` pin to any flop or macro pin | at most 600 ps | 375.2 ps (SS), 261.7 ps (FF) | 378.6 ps, 264.2 ps |
| Skew across the hierarchy / in a partition | 100 ps / 80 ps | 28.5 ps / 19.8 ps (SS) | 30.6 ps / 22.3 ps |
| SLVT share | at most 35% | partition 4.3%, top 1.1% | 4.3%, 1.0% |
| Static IR drop | 0.5% partition, 2.5% top | 0.39%, 2.25% (estimates, typical SRAM power) | 0.39%, 2.24% |
| Starting utilization | 54% | 53.9% in the partition and 46.0% in the top's band and west region (open), without the spares | 53.9% and 46.0% (open) |
| Outline, about 3:1, frozen | 12,210 / 89,874 um2 | 76.518 x 159.57 um; 529.146 x 169.83 um (3.12:1) | same |
| Channels between partitions | at most 12 um | 11.61 um | 11.61 um |
| Cells, partition / top own / all | 28,200 / 6,500 / 175,700 (corrected plan) | 28,139 / 6,544 / 175,378 | 28,139 / 6,539 / 175,373 (base top) |
| Spare cells, partition / top | 1% of cells, every cell within 24 um of a cluster | 44 clusters, 396 cells, 16.7 um / 14 clusters, 126 cells, 22.9 um | none |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, partition 29 / 19 | same |
| Coverage, lines / branches | 90% / 90% | top 99.1% / 98.0%, partition 99.5% / 98.6% | same |
| Withdrawn 128x64 macro | none | none in any netlist, LEF, DEF, GDS, SPEF, SDC or hand-off view | none |

The cell count is sign-off's count of all levels: the synthesized cells of
each level, buffers, ties and register files aside, with the partition's
count taken six times (`make records`, `cells.txt`). Release 1.2's README
gave 175,379, which was the patched top's count, and 175,441, which mixed
counts that keep buffers and ties. By this rule release 1.2's base top gave
175,373.

### Spare cells

Spare cells come in clusters of a 2-input NAND and NOR, an inverter, a
buffer, an AO21, an XOR2 and a flop, with their own tie cells. The count in
each area is the larger of 1% of its own cells and the number that keeps
every placed cell within 24 um of a cluster. Spare flops hang on the clock
tree and are on no scan chain.

| Level | Clusters | Spare cells | Largest distance to a cluster | Utilization without / with spares |
|---|---|---|---|---|
| `pcs_partition` | 44 | 396 | 16.7 um | 57.0% / 57.4% |
| `pcs_top`, band and west region | 14 | 126 | 22.9 um (band), 18.4 um (west) | 55.5% / 56.0% |

The utilization in the last column is that of the routed layout, repair
and tree cells included. The top's south strip, which holds only the lane
port buffers, and the channels get no cluster. With the spares the
partition lost 18.6 ps of setup slack against run 25 on an identical
netlist (run 26), and its worst path is still met.

### DRC windows

On ASAP7 the sign-off command runs the DRC deck on 10 um windows of the die,
36 of them or a fifth of them, whichever is more, picked from a seed. In run
30 it checked 36 of the partition's 128 windows, none to five in each of its
16 rows. At the top it checked 181 of 901. They are all 53 windows of the
north row, 36 of the 53 of the south row and three to nine in each of the
15 rows between, so the two edge rows are checked far more densely than the
middle of the die. The windows that were not picked were not checked by the
deck at either level (`make records`, `drc_windows_*.txt`).

Of the partition's 44 spare clusters, 17 lie wholly in checked windows and
4 partly, so 27 lie partly or wholly outside them. All 14 of the top's
clusters lie in checked windows.

## Release 1.2

Release 1.2 is commit 424192c, signed off for `pcs_partition`, `pcs_top` and
the patched top `pcs_top_eco` by one `make signoff` on a clean checkout of it
(run 25 in `runs/`, 97 minutes on this machine). Its hand-off top was an ECO
of the routed base top that set the reset values of release 1.3.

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
- The DRC deck checks sampled windows only, as above.
- Two mutants of the partition's draw survive the testbench (run 30). The
  descrambler's load enable changes no port. The receive scheduler's extra
  grant mutant changes the order of extra reads among FIFOs above the high
  mark, which is free, and the scheduler's frame and fault flags of one of
  those ports, which show at the MAC only in cases that no bench run reaches
  ("Jambiya-PCS integration notes", section 8, and review row R-24).
- The reset bypass simulation checks the flops that the mission reset sets.
  Flops without a reset are not checked there.
- The layout's timer reads output ports about 22 ps below sign-off for setup
  and hold, because it counts the reference register's late clock arrival
  (run 28). No output is padded for it, but the flow's output figures are
  pessimistic.

## Use

The test command is `make ci`, which `.ci/run` calls. It needs the installed
`signoff` command with the Verilator that it runs, the ASAP7 platform of
OpenROAD-flow-scripts, OpenROAD and KLayout, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make ci` runs the floorplan checks, the equivalence
proof of the placed partition and the early sign-off of both levels, routes
both levels and writes the hand-off views. It then runs the project's tests,
the sign-off command's lock, design and bench checks with mutants and
coverage on both levels, and the four-state, latency and scan shift
simulations. With an empty HOME and a minimal PATH it took 21 minutes on a
clean clone of 02af4af, beside the release run, and 21 minutes on one of
315f2fb (the release's records and README) alone on the machine.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
sign-off command on the partition and the top in that order, followed by the
project's own checks. Synthesis, the layout stages and the views rerun when
the content of their sources, of the platform files that they read or of
the version line that their tool prints changes, and not when only dates
change. The sign-off command runs at every level on every call. `make
handoff` then writes the hand-off views of both levels with stand-alone SDC,
reads every SDC back in a clean session and lists the views with their
sizes. `make records` writes the run's records (excerpts of every sign-off
check, timing exceptions, cell count, DRC windows and spare reports) and
`make pictures` draws the pictures of `doc/images`. The spare pictures need
a virtual display (`xvfb-run`, from Debian's xvfb package).

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification, with latencies, floorplan, frozen outline and spare cells |
| `doc/interface.rst` | ports, registers and access rules |
| `doc/integration.rst` | views, pins, budgets, clocks, resets, test and power for chip integration |
| `doc/design_review.rst` | faults found in the plan and the design, and their tests |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |
