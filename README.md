# Jambiya-PCS

Jambiya-PCS is the multi-port USXGMII PCS of a 96-port multi-gigabit access
switch, built in ASAP7 for a 1.125 GHz core clock. Six copies of one hardened
partition (`pcs_partition`, four 10.3125 Gb/s lanes in 10G-QXGMII mode and
16 ports) stand in a row in the top level (`pcs_top`), which adds the MAC-side
retiming, the APB register bank and the reset and test infrastructure. Each
partition keeps its elastic FIFOs in eight `fakeregfile_64x64` register files,
48 in the block. The withdrawn 128x64 macro is used nowhere.

<img src="doc/images/pcs_top_routed.png" alt="routed top level of release 1.4 as handed off, after the metal-only change" width="640">

The picture shows the routed top of release 1.4 as handed off, after the
metal-only change, without its supply wiring. It was drawn from run 34's
build.

## Release 1.4

Release 1.4 is commit d5d5d44. One `make signoff` on a clean checkout of it,
with the locked limits beside it, rebuilt both levels from the RTL to GDS,
rewired the routed top by the ECO, and gave SIGNOFF PASS for
`pcs_partition`, `pcs_top` and `pcs_top_metal_eco` in 76 minutes
on this machine. Every check of the project's own passed on the base top
and on the rewired top, and `make handoff` then wrote and checked the
hand-off views from the rewired top on the same build (run 34 in `runs/`).
Release 1.4's layout and every figure given for it here are those of run
34. Its records and pictures were written from that build, some of them
after the run by the targets of later commits (run 34, section 5).

Main has changed since d5d5d44 as follows:

- The testbench counts a register-file access only in the cycle that made
  it, so that it holds when release 1.5 gates the register files' clocks
  (specification, section 8, and run 35). The simulator's clock-gate models
  are written from the kit's Liberty at run time. `make bench-gated` runs
  the testbench on a test copy of the RTL with gated register-file clocks,
  where release 1.4's probe fails. The latencies, mutant and coverage
  figures of all three configurations are unchanged, and `eco/`'s testbench
  patch was written again for the new testbench.
- The layout tool's own commands, options and message texts moved into
  `tools/`, and the layout scripts keep to OpenROAD's commands. The top and
  the ECO were rebuilt with them on run 34's build and gave the same DEF,
  netlist and SPEF as run 34 (run 36). The ECO's rule check is OpenROAD's
  command, but it passes only in the layout tool, because OpenROAD's own
  reading of it stops on markers of the untouched base top (see the items
  for the next metal-only change below). The ECO's patch report and the
  top's bump file now follow their scripts by content, as the other stages
  do.
- Run 34's records were added. The records now keep the digests of each
  level's final DEF and GDS and a single cell count of the block as handed
  off, the pictures show the top as handed off and the wiring that the ECO
  added, and the items open for the next metal-only change are listed
  below. None of this is read by a build of the layout.

Release 1.4 is a change of release 1.3 in the metal layers alone. ID reads
0x50435303, and an APB write to ID completes with `pslverr` and has no other
effect. Its layout is release 1.3's routed top with three spare cells of the
west cluster rewired (specification, section 14.3). No cell is added,
removed, moved or resized, and the fill is unchanged. The RTL now carries
release 1.4's function itself, so `rtl/` builds that function on every layer
without a patch, and `eco/` is gone. Release 1.4 is rebuilt from its commit,
by `git checkout d5d5d44` and then `make signoff` with the locked limits
beside the checkout, as run 34 did. At that commit make applies the patch in
`eco/` to a copy of `rtl/`. Its records are in `runs/` (run 34).

| Spare | Cluster | Makes | Output wire | Farthest load |
|---|---|---|---|---|
| `spare_west00_ao21` | west00 | reply error with `select_id & command_write` | 13.8 um | 13.6 um |
| `spare_west00_inv` | west00 | inverted reply data bit 0 | 0.3 um | 0.4 um |
| `spare_west00_nand` | west00 | reply data bit 0 with `select_id` | 13.2 um | 13.4 um |

Each spare drives well under the 48 um (2D) of wire that the 24 um rule
allows, and every load that a spare drives lies within 24 um of it. The ECO
rewired 12 pins on 10 nets, routed only those 10 nets and moved no
neighbour. It changed the masks of M1, V1, M2, V2 and M3 alone. V0 and every
layer from V3 to the pad layer are those of the base top that the same run
rebuilt, as the frozen check and the masks record show (`make records`,
`masks_pcs_top_metal_eco.txt`). That this base is release 1.3's layout
rests on equal sign-off figures, because no digest of release 1.3's
databases was kept. Release 1.4's digests are in
`runs/34_release_digests.txt`. 95 of the top's 98 spare logic cells remain.

| ECO goal | Bound | Run 34 |
|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0 each |
| Nets rerouted | 30 (three times the 10 nets that the binding changes, specification, section 14.2) | 10 |
| Frozen: ports, pins, pin order, outline, placement, base layers, clock tree, 15 layers | unchanged | unchanged |
| Changed paths, setup at SS / hold at FF | met | +300.9 ps / +49.9 ps in the ECO's session |

The design is not signed off as a whole while one target of the
specification stays open: the top's band and west region start at 46.0%
utilization against 54%, after three attempts at 54%, and the miss stands
in `signoff/pending`. The spare cells are placed after that figure is
measured and do not count towards it. The table gives each target from run
34, with release 1.3's figure (run 30) beside it. The partition and the base
top of run 34 were rebuilt from release 1.3's sources and gave its sign-off
figures.

| Target | Limit | Release 1.4, run 34 | Release 1.3, run 30 |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps | partition +32.8 ps, rewired top +127.1 ps, flat across the hierarchy +28.9 ps | partition +32.8 ps, top +127.1 ps, flat +28.9 ps |
| Hold at FF | 0 | partition +8.6 ps, rewired top +10.2 ps, flat +4.9 ps | +8.6 ps, +10.2 ps, +4.9 ps |
| Scan shift at 200 MHz, `scan_en` and resets timed | 5 ns | setup +1921.8 ps (partition, SS) and +1937.3 ps (rewired top, WC), hold +8.6 ps (partition, FF) and +10.2 ps (rewired top, BC) | same |
| Sustained rate, every port both ways | at least 2490 Mb/s | 2497.6 Mb/s | 2497.6 Mb/s |
| Transmit latency, decision to lane block | at most 5 cycles | 4 cycles (1,069,650 blocks, seven runs of the patched bench) | 4 cycles (1,039,401 blocks) |
| Receive latency, lane block to FIFO write | at most 6 cycles | 5 cycles (517,891 blocks) | 5 cycles (493,734 blocks) |
| Clock insertion, `clk` pin to any flop or macro pin | at most 600 ps | 375.2 ps (SS), 261.7 ps (FF) | same |
| Skew across the hierarchy / in a partition | 100 ps / 80 ps | 28.5 ps / 19.8 ps (SS) | same |
| SLVT share | at most 35% | partition 4.3%, top 1.1% | same |
| Static IR drop | 0.5% partition, 2.5% top | 0.39%, 2.25% (estimates, typical SRAM power) | same |
| Starting utilization | 54% | 53.9% in the partition and 46.0% in the top's band and west region (open), without the spares | same |
| Outline, about 3:1, frozen | 12,210 / 89,874 um2 | 76.518 x 159.57 um; 529.146 x 169.83 um (3.12:1) | same |
| Channels between partitions | at most 12 um | 11.61 um | 11.61 um |
| Cells, partition / top own / all | 28,200 / 6,500 / 175,700 (corrected plan) | 28,139 / 6,546 / 175,380 | 28,139 / 6,544 / 175,378 |
| Spare cells, partition / top | 1% of cells, every cell within 24 um of a cluster | 44 clusters, 396 cells, 16.7 um / 14 clusters, 126 cells, 22.9 um; 3 of the top's 98 spare logic cells used | same, none used |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | rewired top 30 / 20, partition 29 / 19 | top 30 / 20, partition 29 / 19 |
| Coverage, lines / branches | 90% / 90% | rewired top 99.1% / 98.0%, partition 99.5% / 98.6% | same |
| Withdrawn 128x64 macro | none | none in any netlist, LEF, DEF, GDS, SPEF, SDC or hand-off view | none |

The cell count is sign-off's. Each level's synthesized netlist is counted
with buffers, ties and register files left out, and the partition's count
is taken six times (`make records`, `cells.txt`). The top is counted as it
is handed off. For release 1.4 that is the synthesis of the patched RTL,
which the rewired top's sign-off reads, and the change's two gates make it
two cells more than release 1.3's. The layout holds release 1.3's placed
cells, because the change is made by spare cells that were already placed.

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
and tree cells included. The top's south strip (lane port buffers, repair
buffers, hold cells and the clock trunk) and the channels get no cluster.
With the spares the partition lost 18.6 ps of setup slack against run 25 on
an identical netlist (run 26), and its worst path is still met.

### DRC windows

On ASAP7 the sign-off command runs the DRC deck on 10 um windows of the die,
36 of them or a fifth of them, whichever is more, picked from a seed. In run
34 it checked 36 of the partition's 128 windows, none to five in each of its
16 rows. At the top it checked 181 of 901, the same windows on the base and
on the rewired top. They are all 53 windows of the north row, 36 of the 53
of the south row and three to nine in each of the 15 rows between, so the
two edge rows are checked far more densely than the middle of the die. The
windows that were not picked were not checked by the deck at any level
(`make records`, `drc_windows_*.txt`). Run 30 checked the same windows.

Of the partition's 44 spare clusters, 17 lie wholly in checked windows and
4 partly, so 27 lie partly or wholly outside them. All 14 of the top's
clusters lie in checked windows, and so do all 382 shapes that the ECO
added, as worked out once by hand (run 34, section 1).

## Earlier releases

Each release below was signed off by one `make signoff` on a clean checkout
of its commit, and its figures are in that run's record.

| Release | Commit | Change | Signed off | Run | Time |
|---|---|---|---|---|---|
| 1.3 | 02af4af | every layer, with release 1.2's RTL change (ID 0x50435302, ports disabled at reset), the spare cells, the held port buffers and a hold margin of 13 ps | `pcs_partition`, `pcs_top` | 30 | 47 minutes |
| 1.2 | 424192c | ECO of release 1.1's routed top that set release 1.3's reset values | `pcs_partition`, `pcs_top`, `pcs_top_eco` | 25 | 97 minutes |
| 1.1 | 6017798 | ports leave reset enabled | both levels | 20 | 54 minutes |
| 1.0 | d1b802e | first release | both levels | 17 | 45 minutes |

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
- OpenROAD's own design rule check reads 99 violations of the technology
  LEF's rules on the routed base top of run 34, and the same set on the
  rewired top (run 36). They are 66 end-of-line keep-outs, 17 metal
  spacings, 8 end-of-line spacings, 7 corner spacings and 1 minimum width,
  and none lies on a net that the ECO changed. Their layers and places were
  not recorded. The layout tool's check reads none, and sign-off's deck
  passed on the windows that it checked in run 34. They were not looked into
  further.

These are part of the base layers, so they wait for the next full-layer
spin (specification, sections 2.4 and 13.3):

- The hold margins are larger than the loss that they cover. On ends
  estimated below 20 ps the flow's estimate lost at most 4.6 ps to
  extraction at the top and 5.6 ps in the partition (run 31), so 5 and 6 ps
  would do, against 13 and 10 ps. They must be measured again on the next
  spin's layout.
- The partition's hold repair keeps the layout tool's default and pads ends
  that already meet its margin (369 hold buffers for 79 ends, the worst
  1.2 ps short, run 31).
- The partition's spare clusters cost 18.6 ps of setup against run 25. The
  worst path's cells kept their places, and the clock-tree step's repair
  chose slower cells for them. A trial that put the clusters into free sites
  after detailed placement read +44.8 ps against +32.8 ps (run 32), so the
  next spin inserts them that way.
- The top's south strip holds 3,811 cells (lane port buffers, repair
  buffers, 115 hold cells and the clock trunk) with no spare cluster within
  187 um, so no fix there can be made in the metal layers. The next spin
  puts 13 clusters along the strip.
- No spare cluster holds a hold delay cell. The next spin's cluster holds one
  HB1xp67.
- The 1% spare share and the 7.5% of the period behind the 24 um distance
  are not derived from this design's fixes. The routed share is 0.96% in the
  partition and 0.75% at the top, and ten partition ends have less than the
  66.7 ps that a fix at the full distance may take.

Release 1.4's layout stays as it is. These wait for the next metal-only
change (specification, section 14.4):

- The ECO splices its new wiring into the routed top as DEF text, in
  `flow/pcs_top_eco/held_wires.py` (291 lines). The masks record reads both
  tops with the DEF parser that it imports from that script, so it does not
  check the splice independently. The next change writes its wires through
  the database, and takes the changed masks from sign-off's frozen check or
  from a reader that the splice does not use.
- Every shape that the ECO added lies in a DRC window that sign-off's seed
  picked, but that was worked out once by hand (run 34, section 1). The next
  change records which of its shapes lie in checked windows, and has the
  deck run on windows that cover them all.
- The bound of 30 rerouted nets allows two neighbours for each changed net,
  and the ECO's method moves no neighbour (10 nets rerouted, none of the
  36,180 held shapes moved, run 34). The next change gives the reason for
  the factor, or bounds the rerouted nets at the binding's own nets.
- The ECO stage stops on any marker of OpenROAD's `drt::check_drc`. In run
  36 OpenROAD's own reading of that check gave 99 markers on the untouched
  base top, where the layout tool's reading gave none, so under OpenROAD
  the stage would stop on wiring that the change never touched. The next
  change fails the stage only on markers that the base top lacks, or that
  touch a rerouted net.

## Use

The test command is `make ci`, which `.ci/run` calls. It needs the installed
`signoff` command with the Verilator that it runs, the ASAP7 platform of
OpenROAD-flow-scripts, OpenROAD and KLayout, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make ci` runs the floorplan checks, the equivalence
proof of the placed partition and the early sign-off of both levels, routes
both levels, rewires the top by the ECO and writes the hand-off views. It
then checks that a faulty ECO binding is refused, runs the project's tests,
the sign-off command's lock, design and bench checks with mutants and
coverage on both levels, the patched RTL's bench, and the four-state,
latency and scan shift simulations. With an empty HOME and a minimal PATH it
took 16.5 minutes on a clean checkout of commit ce3da2a with six cores,
alone on the machine (run 37). That run also rebuilt the final DEF of each
level byte for byte equal to run 34's.

`make signoff` rebuilds both levels from a clean checkout to GDS, rewires
the routed top by the ECO, and runs the sign-off command on the partition,
the top and the rewired top in that order, followed by the project's own
checks on both tops. Synthesis, the layout stages, the ECO and the views
rerun when the content of their sources, of the platform files that they
read or of the version line that their tool prints changes, and not when
only dates change. The sign-off command runs at every level on every call.
`make handoff` then writes the hand-off views with stand-alone SDC, the
top's from the rewired top, reads every SDC back in a clean session and
lists the views with their sizes. `make records` writes the run's records
(excerpts of every sign-off check, timing exceptions, cell count, DRC
windows, spare reports, the layers that the ECO changed and the sha256 of
each level's final DEF and GDS) and `make pictures` draws the pictures of
`doc/images`. The pictures with marks need a
virtual display (`xvfb-run`, from Debian's xvfb package).

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification, with latencies, floorplan, frozen outline, spare cells and engineering changes |
| `doc/interface.rst` | ports, registers and access rules |
| `doc/integration.rst` | views, pins, budgets, clocks, resets, test and power for chip integration |
| `doc/design_review.rst` | faults found in the plan and the design, and their tests |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |
| `eco/` | the patches and spare binding of release 1.4's engineering change |
