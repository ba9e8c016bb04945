# Jambiya-PCS

Jambiya-PCS is the multi-port USXGMII PCS of a 96-port multi-gigabit access
switch, built in ASAP7 for a 1.125 GHz core clock, with a 1.25 GHz speed grade
in progress. Six copies of one hardened partition (`pcs_partition`, four
10.3125 Gb/s lanes in 10G-QXGMII mode and 16 ports) stand in a row in the top
level (`pcs_top`), which adds the MAC-side retiming, the APB register bank and
the reset and test infrastructure. Each partition keeps its elastic FIFOs in
eight `fakeregfile_64x64` register files, 48 in the block. The withdrawn
128x64 macro is used nowhere.

<img src="doc/images/pcs_top_routed.png" alt="routed top level of release 1.6, run 56" width="640">

The picture shows the routed top of release 1.6's layout without its
supply wiring. It was drawn from run 56's build by `make pictures`.

## Status

Release 1.5 (commit caed93b, run 44) is the signed-off release, at
1.125 GHz. Release 1.6 is in progress: it is to give one netlist and one
layout signed off at both 1.125 GHz and 1.25 GHz. Main holds its first
part, which adds the grade's function, testbench runs and timing mode, and
the findings of release 1.5's review. It also holds the mends of the faults
at the lane and MAC ports that driving the top at its ports found, and one
layout of both levels from the mended RTL (run 56), which meets setup at
800 ps and at 888.9 ps. It is not signed off as a whole while the
partition's cell area goal and both levels' starting utilization stay
open. Tools and their versions are listed in
`tools/README.rst`.

## Release 1.6, in progress

Release 1.6 adds the 1.25 GHz grade (specification, section 2.5) and mends
the lane and MAC ports. The figures below come from run 56, unless a row
names another run. Its `make signoff SIGNOFF_ARGS=--record` rebuilt both
levels from commit 7aadb9b in an empty build folder and ran the sign-off
command on both, followed by the project's own checks, `make handoff` and
`make hold-margin` on the same build. The partition ended SIGNOFF OPEN on
its cell area goal alone. The top ended SIGNOFF FAIL on one gate-level run
from a random start state, in which the bench's 20 bad sync headers did not
make the lane lose lock (review row R-104). The bench now sends 32, and
run 58 ran the sign-off command's bench and gate-level checks of both
levels again on the same build at commit 65fb779: all passed, the top's
run from seed 1 included. A whole `make signoff` at that commit did not
fit in the session, so the top has not been shown SIGNOFF OPEN by one
whole run (the runs' records give each step).

- `CORE_CLOCK` (0x00C) tells the receive pacing which grade the part runs
  at, and sets a modulus of 36,000 or 40,000 in each partition through the
  input `cfg_core_clock`. A write while any port is enabled is refused with
  `pslverr`, a core reset returns it to 0, and ID reads 0x50435304.
- Each port's step and wrap registers load in every cycle, so a live speed
  change (PORT_CFG 0x7 to 0x5) takes its new pacing with the port's
  restart.
- A lane whose ports carry link fault signalling aligns, also when its
  MACs send in bursts. A PCH idle packet follows any word outside a frame,
  and while it is due the first idle pair written is kept from deletion, so
  that pair reaches the head of the FIFO however full a burst has left it.
- A receive port writes its blocks from the aligning block on, so ordered
  sets such as remote fault reach the MAC after an enable, a restart or a
  realignment. The first copy of a terminate, as of a start, sets the
  decimator's phase, so at 1 Gb/s a frame in progress at such an event ends
  with its terminate and the next frame reaches the MAC whole.
- Each receive port runs the Clause 49 receive state machine of IEEE 802.3
  figure 49-15, with R_TYPE_NEXT, on a block class kept beside each FIFO
  entry, and a control word holding /E/ is of type E at both ends. Only the
  port's next block after a PCH idle packet's start is written as its
  terminate, a broken later copy of a start or terminate no longer restarts
  the decimator, and a port disabled or restarted inside a frame sends an
  error word. The specification and the ports document give each rule
  (sections 3.2, 5.1, 5.4, 5.5 and 6.2 to 6.4), and review rows R-87 to
  R-101 give the faults and their tests.
- The fixed latencies, the lane slot timing, every other interface's cycle
  timing and the sustained rate are unchanged.
- Both levels are laid out at 888.9 ps, and after the clock tree every end
  with less than 60 ps there gets threshold swaps alone, which cost no
  area. That closes `func_1g25` at 800 ps at both levels (specification,
  section 15). The register-file clock gates join the tree within 50 um,
  so the routed partition check passes again (review rows R-102 and R-103).
- Both levels are timed in three modes, `func` at 888.9 ps, `func_1g25` at
  800 ps and `shift`. Power and IR are signed off in `func`, and the
  specification derives the 1.25 GHz figures from them (section 7.2).
- The testbench has eight runs at 1.125 GHz and two at the 1.25 GHz ratio.
  The run `linkfaults` drives a crafted far end on chosen lanes and checks
  each mend at the MAC and lane ports in nine tests. Thirteen fault cases
  at the partition restore each old behaviour, or drop a word at a
  restart, and the bench catches each.

The table gives each target that release 1.6 touches or that moved, against
run 54 and release 1.6's first part.

| Target | Limit | Release 1.6, run 56 | Run 54 | First part, run 48 |
|---|---|---|---|---|
| Setup at SS, `func` (888.9 ps) | 0 | partition +111.6 ps, top +110.8 ps | +38.0 ps, +125.6 ps | +37.4 ps, +117.5 ps |
| Setup at SS, `func_1g25` (800 ps) | 0 | partition +22.7 ps, top +21.9 ps | -50.9 ps, +36.7 ps | -51.5 ps, +28.6 ps |
| Partition views' minimum period | 800 ps | 783.8 ps | 865.0 ps | 854.8 ps |
| Hold at FF | 0 | partition +4.29 ps, top +4.71 ps | +6.09 ps, +4.04 ps | +5.67 ps, +5.38 ps |
| Hold margin rule (specification, section 2.4) | largest loss in the band below the margin | partition 6.22 ps of 10 ps, top 0.81 ps of 5 ps | not run | 5.22 ps, 0.01 ps |
| Routed partition check, macro clock pins at FF | at most 13 ps late | -20.9 to -1.7 ps, skew 25.0 / 28.0 ps (passes) | +17.9 ps, skew 53.9 ps (failed) | -13.0 to -0.8 ps |
| Sustained rate, every port both ways | at least 2490 Mb/s | 2497.6 Mb/s at 1.125 GHz, 2494.8 Mb/s at 1.25 GHz | same | same |
| Transmit latency | at most 5 cycles | 4 cycles at both grades (1,239,520 and 107,963 blocks, simulator, commit 7aadb9b) | 4 cycles | 4 cycles |
| Receive latency | at most 6 cycles | 5 cycles at both grades (538,912 and 83,318 blocks) | 5 cycles | 5 cycles |
| Static IR drop | 0.5% partition, 2.5% top | 0.29%, 1.07% (estimates) | 0.28%, 1.07% | 0.32%, 1.07% |
| Power at the workload, 1.125 GHz | 45 mW, 280 mW (goals) | 37.5 mW, 234.3 mW (estimates) | 37.4 mW, 233.7 mW | 37.5 mW, 234.0 mW |
| Cell area, partition / top | 5,124 / 1,708 um2 (goals of release 1.6) | 5,162.2 (open) / 1,642.9 um2 | 5,160.1 / 1,658.4 um2 | 4,987.5 / 1,633.9 um2 |
| Starting utilization, partition | 54% (56% accepted) | 56.8% of the frozen core at the floorplan (open) | 56.5% | 54.9% |
| SLVT share, partition / top | at most 35% | 7.7% / 1.6% | | 4.3% / 1.5% (run 44) |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 29 / 18, top 30 / 17 | same | partition 29 / 19, top 30 / 20 |
| Faults caught | every one | partition 19 of 19, top 10 of 10 | 17 of 17, 10 of 10 | 6 of 6, 10 of 10 |

The receive state machine keeps one more class flop beside each of the 256
receive FIFO entries, and the mends of the 1 Gb/s phase and the PCH idle
pair add a terminate history and two flags for each port (37.3 um2 at
synthesis, with the class flops' muxes 0.3 points of utilization). That
puts the partition's cell area over release 1.6's goal and its netlist over
the frozen outline's starting utilization, and both stand in
`signoff/pending`. The die is locked, so the outline is not redrawn.

Open for release 1.6:

- The partition's cell area goal (5,162.2 um2 against 5,124) and its
  starting utilization (56.8% against 54%), run 56.
- One whole `make signoff` at commit 65fb779, with the bench's 32 bad
  headers. Run 56 failed the top on one gate-level run from the bench's
  stimulus (R-104), and run 58 passed the bench and gate-level checks of
  both levels again at 65fb779; the other checks were not repeated.
- Test 9's case A of `linkfaults` keeps 20 bad sync headers, placed for its
  decimator point, so one of its trials may keep lock instead of
  realigning (R-104).
- Two partition mutants survive: the lane-4 O code 0xF of a 0x55 block and
  the step condition of the bad-CRC drop, both drawn in lane 1 of the
  partition that sign-off mutates, while test 7 checks them on lane 14
  alone (R-98). At the top, three control mutants survive for the same
  reason: the bad-CRC drop's condition in lanes that test 7 does not drive,
  and the replacement of a block with an invalid header in lane 3 of
  partition 0. The descrambler's load enable survives as before (R-24).
- A terminate written just before a slot error or a loss of lock ends its
  frame with an error word (R-99). The RTL bench stops at time 0 from some
  random start states on the transmit FIFO's pop assertion (R-100).
- The testbench's ten runs took 79 s in the sign-off command's simulator
  (run 56) and 90 to 93 s beside CI (run 58), against the 40 s over which it notes that gate-level runs and
  mutants slow down. CI took 43.6 minutes beside run 56's sign-off (run
  57), against the aim of 20 minutes.
- The hand-off SDCs cover `func` and `shift`, not yet `func_1g25`.


## Release 1.5

Release 1.5 is commit caed93b. One `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of it, with the locked limits beside it, rebuilt both levels
from the RTL to GDS and gave SIGNOFF PASS for `pcs_partition` and `pcs_top`
in 41 minutes on this machine. Every check of the project's own passed,
and `make handoff` then wrote and checked the hand-off views on the same
build (run 44 in `runs/`). Every figure given for release 1.5 here is run
44's, except the block counts of the latency rows, which the simulator's
runs of the same RTL gave (run 42). Release 1.5 is a full-layer spin for
power:

- Both clock pins of each of the 48 register files are gated, each through
  an ICGx4 clock gate behind the `fifo_ram` wrapper, with `scan_en` as the
  test enable (specification, section 7.1). The transmit read gate and both
  receive gates are enabled by the flops that drive the macro enables. The
  transmit write stays in its cycle and its gate opens on the lane's valid
  word from the encoder's register, while the macro's write enable still
  decides the write. The gates stand beside their macros' clock pins, and
  each joins the register tree at the net that lands its macro pin with the
  flops.
- The RTL carries release 1.4's function (ID 0x50435303, a write to ID
  completes with `pslverr` and no other effect), so there is one build.
- The hold margins are 10 ps in the partition and 5 ps at the top, and
  repair pads only the ends below them. A margin must exceed the loss of the
  ends estimated within 2 ps above it (specification, section 2.4), and both
  are open until release 1.6's layout.
- Spare clusters take free sites after detailed placement, each holds an
  HB1xp67 hold cell, and the top's south strip has 13 clusters of its own
  (specification, section 13).

Latencies, interface timing and throughput are unchanged. The design is not
signed off as a whole while one target of the specification stays open: the
top's band and west region start at 46.0% utilization against 54%, and the
miss stands in `signoff/pending`. The table gives each target from run 44
against release 1.4's run 34.

| Target | Limit | Release 1.5, run 44 | Release 1.4, run 34 |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps | partition +33.0 ps, top +111.0 ps, flat across the hierarchy +29.3 ps | partition +32.8 ps, top +127.1 ps, flat +28.9 ps |
| Hold at FF | 0 | partition +5.02 ps, top +4.97 ps, flat +8.2 ps (registers) and +4.4 ps (ports) | +8.6 ps, +10.2 ps, flat +9.3 ps and +4.9 ps |
| Scan shift at 200 MHz, `scan_en` and resets timed | 5 ns | setup +1907.7 ps (partition, SS) and +1922.5 ps (top, WC), hold +5.02 ps and +4.97 ps (FF, BC) | setup +1921.8 ps and +1937.3 ps, hold +8.6 ps and +10.2 ps |
| Sustained rate, every port both ways | at least 2490 Mb/s | 2497.6 Mb/s | 2497.6 Mb/s |
| Transmit latency, decision to lane block | at most 5 cycles | 4 cycles (1,069,650 blocks, seven runs, run 42) | 4 cycles (1,069,650 blocks) |
| Receive latency, lane block to FIFO write | at most 6 cycles | 5 cycles (517,891 blocks, run 42) | 5 cycles (517,891 blocks) |
| Clock insertion, `clk` pin to any flop or macro pin | at most 600 ps | 385.4 ps (SS), 271.3 ps (FF) | 375.2 ps, 261.7 ps |
| Skew across the hierarchy / in a partition | 100 ps / 80 ps | 35.5 ps / 27.6 ps (SS), macro clock pins counted | 28.5 ps / 19.8 ps |
| SLVT share | at most 35% | partition 4.3% (routed check, `slvt_share_pct 4.3`), top 1.5% (floorplan check at placement, `SLVT share 1.5% of 12737 cells`) | 4.3%, 1.1% |
| Static IR drop | 0.5% partition, 2.5% top | 0.24%, 1.05% (estimates) | 0.39%, 2.25% |
| Power at the workload | 45 mW a partition, 280 mW the block (goals of release 1.5) | 37.0 mW, 231.6 mW (estimates) | 79.5 mW, 486.1 mW |
| Starting utilization | 54% | 53.9% in the partition and 46.0% in the top's band and west region (open), without the spares | same |
| Outline, about 3:1, frozen | 12,210 / 89,874 um2 | 76.518 x 159.57 um; 529.146 x 169.83 um (3.12:1) | same |
| Channels between partitions | at most 12 um | 11.61 um | 11.61 um |
| Cells, partition / top own / all | 28,200 / 6,500 / 175,700 (corrected plan) | 28,122 / 6,537 / 175,269 | 28,139 / 6,546 / 175,380 |
| Spare cells, partition / top | 1% of cells, every cell within 24 um of a cluster | 38 clusters, 380 cells, 23.0 um / 27 clusters, 257 cells, 22.7 um (band), 18.6 um (west), 22.5 um (south strip) | 44 clusters, 396 cells, 16.7 um / 14 clusters, 126 cells, 22.9 um, south strip 187 um |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, partition 29 / 19 | same |
| Coverage, lines / branches | 90% / 90% | top 99.1% / 98.0%, partition 99.5% / 98.6% | same |
| Withdrawn 128x64 macro | none | none in any netlist, LEF, DEF, GDS, SPEF, SDC or hand-off view | none |

Hold is repaired to the margins only, so the layouts hold fewer hold
buffers than release 1.4's: 975 in the partition against 1,600, and 921 at
the top against 1,233 (instances named by the repair in each final DEF).
The cell count is sign-off's. Each level's synthesized netlist is counted
with buffers, ties and register files left out, and the partition's count
is taken six times (`make records`, `cells.txt`). Release 1.5's partition
counts 17 cells fewer than release 1.4's although it holds the 16 clock
gates, because synthesis maps the changed RTL afresh.

### Power and IR drop

Power is sign-off's, at TT on the testbench's workload run, and it counts
2.0 mW for each register file beside what the register file's Liberty view
gives. That view is typical only, so every power and IR figure here is an
estimate. The specification's estimate before the first gated layout was
37.7 mW a partition and 235.6 mW for the block (section 7.2).

The table gives sign-off's breakdown of each level at the workload. The
top's macro term is its six partitions.

| Part, mW | Partition, run 44 | Partition, run 34 | Top, run 44 | Top, run 34 |
|---|---|---|---|---|
| Macros (register files, or partitions at the top) | 23.25 | 65.57 | 221.77 | 476.72 |
| Clock tree | 3.43 | 3.61 | 1.59 | 1.60 |
| Sequential | 7.86 | 7.79 | 3.16 | 3.14 |
| Combinational | 2.43 | 2.48 | 5.03 | 4.67 |
| Total | 36.96 | 79.45 | 231.56 | 486.11 |
| Leakage, within the parts above | 1.06 | 1.06 | 0.008 | 0.007 |
| Static IR drop, worst rail | 0.24% (VDD) | 0.39% | 1.05% (VSS) | 2.25% |

Of the partition's 23.25 mW of macro power, 16.0 mW is the requirements'
2.0 mW a register file, which sign-off adds whatever the activity.

The figures moved far beyond the 2% that sign-off's record check allows, so
`runs/signoff.csv` was written afresh by `--record` in run 44.

### Goals of release 1.5

The goals stand in the project's sign-off configurations and were committed
before the first gated layout ran.

| Goal | Bound | Run 44 | Run 34 |
|---|---|---|---|
| `power_mw`, partition | at most 45 | 36.96 | 79.45 |
| `power_mw`, top | at most 280 | 231.56 | 486.11 |
| `cell_area_um2`, partition | at most 5,033 (run 34 plus 2%) | 4,906.5 | 4,934.2 |
| `cell_area_um2`, top | at most 1,708 (run 34 plus 2%) | 1,663.4 | 1,674.7 |

### Clock gates and clock tree

The project's routed checks name the sinks that they count, the 16 macro
clock pins of each partition among them, and hold each macro clock pin to
the 227 ps edge at which the macro's view is characterized. Sign-off's slew
items judge Liberty's 320 ps there, so the 227 ps check is the project's.

| Figure at SS, routed partition | Run 44 | Limit |
|---|---|---|
| Sinks counted | 7,000 flops (38 spare) and 16 macro clock pins | all 16 macro pins present |
| Insertion in the partition | 157.4 to 185.2 ps late (144.1 to 172.3 ps average) | |
| Skew in the partition, alone | 28.3 ps (average arrivals) | 50 ps (plan), 80 ps |
| Macro clock pins from the flops' mean late arrival | -10.4 to +16.1 ps late at SS, -14.5 to +4.0 ps late at FF | at most +13 ps late at FF (specification, section 7.1) |
| Slew at the macro clock pins | 62.9 ps at worst, every pin in run 44's record | 227 ps |

At FF the slew at the macro pins is 30.7 ps at worst. Across the block the
flat check counts 44,016 flops and 96 macro clock pins. Sign-off's slack
and clock checks passed in every mode at both levels.

### Spare cells

Spare clusters hold a 2-input NAND and NOR, an inverter, a buffer, an AO21,
an XOR2, an HB1xp67 hold cell and a flop, with their own tie cells, and take
free sites after detailed placement, so that no placed cell moves for them.
The 13 clusters of the top's south strip hold no flop, because the strip
has no clock leaf and strip flops made the tree put the band later (runs 40
and 41). Spare flops hang on the clock tree and are on no scan chain.

| Level | Clusters | Spare cells | Largest distance to a cluster | Spare logic share |
|---|---|---|---|---|
| `pcs_partition` | 38 | 380 | 23.0 um | 0.95% |
| `pcs_top`, band / west region / south strip | 13 / 1 / 13 | 257 | 22.7 / 18.6 / 22.5 um | 1.59% |

The channels between the partitions have no cluster, and their 36 cells lie
up to 89.1 um from one. No spare cell is used.

### DRC windows

On ASAP7 the sign-off command runs the DRC deck on 10 um windows of the die,
36 of them or a fifth of them, whichever is more, picked from a seed. In run
44 it checked 36 of the partition's 128 windows and 181 of the top's 901,
among them every window of the top's north row. The windows that were not
picked were not checked by the deck at any level (`make records`,
`drc_windows_*.txt`). Of the partition's 38 spare clusters, 7 lie wholly in
checked windows and 14 partly, and 25 of the top's 27 lie wholly in checked
windows.

## Earlier releases

Each release below was signed off by one `make signoff` on a clean checkout
of its commit, and its figures are in that run's record. A release is
rebuilt from its commit, for example release 1.4 by `git checkout d5d5d44`
and then `make signoff` with the locked limits beside the checkout, as run
34 did. At that commit make applies the patch in `eco/` to a copy of
`rtl/` and rewires the routed top by the ECO. The locked limits now carry
the 1.25 GHz mode, so such a rebuild's lock check passes only with the
limits of its own release beside it.

| Release | Commit | Change | Signed off | Run | Time |
|---|---|---|---|---|---|
| 1.5 | caed93b | every layer: the register files' clocks gated, hold margins from the measured loss, spares in free sites | `pcs_partition`, `pcs_top` | 44 | 41 minutes |
| 1.4 | d5d5d44 | ECO of release 1.3's routed top in the metal layers alone: ID 0x50435303, a write to ID refused | `pcs_partition`, `pcs_top`, `pcs_top_metal_eco` | 34 | 76 minutes |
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
  further, and OpenROAD's check was not run on release 1.5's top.

These spare items are part of the base layers, so they wait for the next
full-layer spin (specification, section 13.3):

- The 1% spare share is not derived from a measured need, and each area has
  only one cluster within 24 um of its worst-placed cell. In the partition
  the 2 by 19 grid leaves about 1 um between the largest distance and
  24 um.
- The 24 um distance rests on release 1.3's setup slack, and the ends of
  release 1.5's layout with less than the 66.7 ps that a fix at the full
  distance may take are not counted.
- The channels between the partitions get no cluster, and their cells lie up
  to 89.1 um from one (run 41).
- The south strip's clusters hold no flop, so a fix there that needs a
  register reaches a band flop about 160 um away.
- The top's floorplan check counts the strip's spare cells in the band and
  west region's utilization with spares.

These wait for the next metal-only change (specification, section 14.4).
The scripts and patches of release 1.4's ECO stay in the tree, outside the
build and CI, as they were at commit d5d5d44, where they run:
`flow/pcs_top_eco/`, the patches and spare binding in `eco/`, and the two
ECO files in `tools/`. The ECO's sign-off configuration and its check
tests, which stand in `signoff/` and `tests/` at that commit, are kept in
`eco/signoff/` and `eco/tests/`, so that neither sign-off nor CI reads
them. The items below concern those scripts:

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
proof of the placed partition and the early sign-off of both levels in all
three modes, routes both levels, writes the hand-off views and checks the
register-file clock gates' test enable in every netlist. It then runs the
project's tests, the sign-off command's lock, design and bench checks with
mutants and coverage on both levels, and the four-state, latency and scan
shift simulations. With an empty HOME and a minimal PATH it passed in 43.6
minutes on a clean checkout of commit 7aadb9b with six cores, beside run
56's build and sign-off for all of that time (run 57). Release 1.5's CI
took 16.7 minutes alone on the machine (run 45).

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the sign-off command on the partition and then the top, followed by the
project's own checks. Synthesis, the layout stages and the views rerun when
the content of their sources, of the platform files that they read or of
the version line that their tool prints changes, and not when only dates
change. The sign-off command runs at every level on every call. `make
handoff` then writes the hand-off views with stand-alone SDC, reads every
SDC back in a clean session and lists the views with their sizes. `make
records` writes the run's records (excerpts of every sign-off check, timing
exceptions, cell count, DRC windows, spare reports and the sha256 of each
level's final DEF and GDS) and `make pictures` draws the pictures of
`doc/images`. The pictures with marks need a virtual display (`xvfb-run`,
from Debian's xvfb package). `make sim-write-gates` counts the transmit
write edges that carry no write in the testbench's runs (run 42), outside
CI. `make sim-top` and `make sim-top-1g25` run the testbench in the
simulator at the two grades. `FLOW_MODE=func_1g25` lays both levels out to
the 800 ps constraints in a build folder of its own (run 46), and the
default, `func`, builds the 888.9 ps layout.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification, with latencies, floorplan, frozen outline, spare cells and engineering changes |
| `doc/interface.rst` | ports, registers and access rules |
| `doc/integration.rst` | views, pins, budgets, clocks, resets, test and power for chip integration |
| `doc/design_review.rst` | faults found in the plan and the design, and their tests |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |
