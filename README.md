# Jambiya-PCS

Jambiya-PCS is the multi-port USXGMII PCS of a 96-port multi-gigabit access
switch, built in ASAP7 for a 1.125 GHz core clock, with a 1.25 GHz speed grade
in progress. Six copies of one hardened partition (`pcs_partition`, four
10.3125 Gb/s lanes in 10G-QXGMII mode and 16 ports) stand in a row in the top
level (`pcs_top`), which adds the MAC-side retiming, the APB register bank and
the reset and test infrastructure. Each partition keeps its elastic FIFOs in
eight `fakeregfile_64x64` register files, 48 in the block. The withdrawn
128x64 macro is used nowhere.

<img src="doc/images/pcs_top_routed.png" alt="routed top level of release 1.6, run 72" width="640">

The picture shows the routed top of release 1.6's layout without its
supply wiring. It was drawn from run 72's build by `make pictures`.

## Status

Release 1.5 (commit caed93b, run 44) is the signed-off release, at
1.125 GHz. Release 1.6 is in progress: it is to give one netlist and one
layout signed off at both 1.125 GHz and 1.25 GHz. Main holds its first
part, which adds the grade's function, testbench runs and timing mode, and
the findings of release 1.5's review. It also holds the mends of the faults
at the lane and MAC ports that driving the top at its ports found, and one
layout of both levels from the mended RTL (run 72), which meets setup at
800 ps and at 888.9 ps. It is not signed off as a whole while the
partition's cell area goal and both levels' starting utilization stay
open. Tools and their versions are listed in `tools/README.rst`.

## Release 1.6, in progress

Release 1.6 adds the 1.25 GHz grade (specification, section 2.5) and mends
the lane and MAC ports. The figures below come from run 72, unless a row
names another run. The RTL of commit 4378217 was laid out in runs 63, 64
and 72. Run 63 missed 800 ps in the partition, because the layout's threshold
swaps after the tree had stopped at an end they could not close (review
row R-108); commit c9ca1e2 mends them. Run 64 met 800 ps, but the top
failed its cell area goal, because its layout sized the east end's
scan-enable paths for the mission period, where sign-off times them in
shift mode alone (R-110); commit b15cb96 gives those paths shift mode's
time in the top's layout and sets the top's swap margin as the
partition's. Run 72 laid the top out again from that commit, on run 64's
partition, and `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` ran on
that build at b15cb96. The partition ended SIGNOFF OPEN on its cell area
goal alone and the top on its levels check alone, which follows the
partition. Every other check of both levels and every project check
passed, and `make handoff` and `make hold-margin` passed on the same
build. CI passed on b15cb96 (run 73) and on 9585ed2 (run 74), which
differs from it in records and documents alone, and both builds' final
DEFs were byte for byte equal to run 72's. The gate scan check now follows the
kit's clock inverters (R-109, commit a0463ee). Five trial layouts for the
top's cell area (runs 66 to 70) were not taken. The runs' records give
each step.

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
  A pair kept above the high mark owes one deletion, which the port's next
  idle above the high mark pays, and a port that owes a deletion keeps no
  pair until it has paid. So of two pairs above the high mark at least one
  loses an idle, whatever the frame length and terminate lane: a port that
  sends only ordered sets, or long frames whose terminates stand in lanes
  4 to 7, still has its spare idles deleted on a slow lane.
- A receive port writes its blocks from the aligning block on, so ordered
  sets such as remote fault reach the MAC after an enable, a restart or a
  realignment. The first copy of a terminate, as of a start, sets the
  decimator's phase, and a terminate that would be the port's first written
  block after such an event is written as an idle, so at 1 Gb/s the next
  frame reaches the MAC whole.
- Each receive port runs the Clause 49 receive state machine of IEEE 802.3
  figure 49-15, with R_TYPE_NEXT, on a block class kept beside each FIFO
  entry, and a control word holding /E/ is of type E at both ends. Only the
  port's next block after a PCH idle packet's start is written as its
  terminate, a broken later copy of a start or terminate no longer restarts
  the decimator, and a port disabled or restarted inside a frame sends an
  error word. The specification and the ports document give each rule
  (sections 3.2, 4.1, 5.1, 5.4, 5.5 and 6.2 to 6.4), and review rows R-87
  to R-101 and R-105 to R-107 give the faults and their tests.
- The fixed latencies, the lane slot timing, every other interface's cycle
  timing and the sustained rate are unchanged.
- Both levels are laid out at 888.9 ps, and after the clock tree every end
  below 90 ps there gets threshold swaps alone, which cost no area. An end
  that swaps cannot close no longer stops the swaps on the others. That
  closes `func_1g25` at 800 ps at both levels (specification, section 15,
  and review row R-108). The top's layout times the paths from `scan_en`
  for setup with shift mode's time, as sign-off does (R-110). The
  register-file clock gates join the tree within 50 um, so the routed
  partition check passes (review rows R-102 and R-103).
- Both levels are timed in three modes, `func` at 888.9 ps, `func_1g25` at
  800 ps and `shift`. Power and IR are signed off in `func`, and the
  specification derives the 1.25 GHz figures from them (section 7.2).
- The testbench has eight runs at 1.125 GHz and two at the 1.25 GHz ratio.
  The run `linkfaults` drives a crafted far end on chosen lanes and checks
  each mend at the MAC and lane ports in twelve tests. Sixteen fault cases
  at the partition restore each old behaviour, or drop a word at a
  restart, and the bench catches each.

The table gives each target that release 1.6 touches or that moved, against
run 60 and release 1.6's first part. The partition's layout of run 72 is
run 64's.

| Target | Limit | Release 1.6, run 72 | Run 60 | First part, run 48 |
|---|---|---|---|---|
| Setup at SS, `func` (888.9 ps) | 0 | partition +128.0 ps, top +121.3 ps | +115.1 ps, +106.6 ps | +37.4 ps, +117.5 ps |
| Setup at SS, `func_1g25` (800 ps) | 0 | partition +39.1 ps, top +32.4 ps | +26.2 ps, +17.7 ps | -51.5 ps, +28.6 ps |
| Partition views' minimum period | 800 ps | 765.5 ps | 780.1 ps | 854.8 ps |
| Hold at FF | 0 | partition +5.04 ps, top +4.76 ps | +5.46 ps, +4.46 ps | +5.67 ps, +5.38 ps |
| Hold margin rule (specification, section 2.4) | largest loss in the band below the margin | partition 5.53 ps of 10 ps, top 1.60 ps of 5 ps | 5.21 ps of 10 ps, 2.07 ps of 5 ps | 5.22 ps, 0.01 ps |
| Routed partition check, macro clock pins at FF | at most 13 ps late | -25.9 to -6.4 ps, skew 30.0 / 30.9 ps (passes) | -13.6 to -3.6 ps, skew 12.9 / 17.2 ps | -13.0 to -0.8 ps |
| Sustained rate, every port both ways | at least 2490 Mb/s | 2497.6 Mb/s at 1.125 GHz, 2494.8 Mb/s at 1.25 GHz | same | same |
| Transmit latency | at most 5 cycles | 4 cycles at both grades (1,345,588 and 107,963 blocks, sign-off's bench runs of runs 64 and 72) | 4 cycles | 4 cycles |
| Receive latency | at most 6 cycles | 5 cycles at both grades (589,749 and 83,318 blocks) | 5 cycles | 5 cycles |
| Static IR drop | 0.5% partition, 2.5% top | 0.34%, 1.07% (estimates) | 0.27%, 1.07% | 0.32%, 1.07% |
| Power at the workload, 1.125 GHz | 45 mW, 280 mW (goals) | 37.6 mW, 235.4 mW (estimates) | 37.7 mW, 235.2 mW | 37.5 mW, 234.0 mW |
| Cell area, partition / top | 5,124 / 1,708 um2 (goals of release 1.6) | 5,271.7 (open) / 1,651.4 um2 | 5,215.1 / 1,661.3 um2 | 4,987.5 / 1,633.9 um2 |
| Starting utilization, partition | 54% (56% accepted) | 57.2% of the frozen core at the floorplan (open) | 57.2% | 54.9% |
| SLVT share, partition / top | at most 35% | 2.8% / 4.7% | 8.5% / 1.8% | 4.3% / 1.5% (run 44) |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 28 / 18, top 29 / 17 | partition 28 / 18, top 29 / 17 | partition 29 / 19, top 30 / 20 |
| Faults caught | every one | partition 22 of 22, top 10 of 10 | 21 of 21, 10 of 10 | 6 of 6, 10 of 10 |

The receive state machine keeps one more class flop beside each of the 256
receive FIFO entries, the mends of the 1 Gb/s phase and the PCH idle pair
add a terminate history and two flags for each port (37.3 um2 at
synthesis), and those of the terminate first written after a link event
and the deletion owed by a kept pair add 49 flops (38.8 um2 at synthesis,
0.4 points of utilization). The pair rule of a port that owes a deletion
adds 5.8 um2 at synthesis and no flop. That puts the partition's cell area over
release 1.6's goal and its netlist over the frozen outline's starting
utilization, and both stand in `signoff/pending`. The die is locked, so
the outline is not redrawn.

Open for release 1.6:

- The partition's cell area goal (5,271.7 um2 against 5,124) and its
  starting utilization (57.2% against 54%), run 64. Of the 56.6 um2 that
  the partition's cell area grew from run 60, the mend of R-107 takes
  5.8 um2; the rest came with the new layout (hold padding, rebuffering
  and clock gate sizes, run 64's record).
- The partition's clock root buffer stands 82 um from its clock pin in the
  layout of runs 64 and 72, where run 60's stood beside the pin, so the view's clock
  pin takes 11.6 fF and the partition's skew is 30 ps (12.9 ps in run 60),
  within the routed check's bounds.
- Test 9's case A of `linkfaults` keeps 20 bad sync headers, placed for its
  decimator point, so one of its trials may keep lock instead of
  realigning (R-104). Test 10 aims each enable on the far end's timing with
  about 5 cycles of margin and sweeps the phase before a lock loss over
  five points only, and test 11's occupancy bound passes at exactly the
  high mark (R-105, R-106). Test 12 runs 112,000 cycles, 7 to 15 pairs a
  port, far short of the overflow itself: it bounds the pair and deletion
  rule and the lane's words, and does not bound the FIFO's fall to the
  high mark (R-107).
- Partition mutants that survive: the lane-4 O code 0xF of a 0x55 block and
  the step condition of the bad-CRC drop, both drawn in lane 1 of the
  partition that sign-off mutates, while test 7 checks them on lane 14
  alone (R-98), and the descrambler's load enable (R-24). The inverted
  reset value of the transmit FIFO's late-terminate flag survives too. It
  changes no word, because a deletion is owed only after a written word
  has set the flag (R-106). At the top, the clear of a receive port's
  nothing-written flag by the neighbouring port's block, drawn in lane 3 of
  partition 0, survives runs 62, 64 and 72. Test 10 puts a terminate first on port 0
  of that lane alone, and the better test puts one first on each port
  (R-105). At the top, the bad-CRC drop's condition in lanes that test 7 does not
  drive and the replacement of a block with an invalid header in lane 3 of
  partition 0 survive as before.
- A terminate written just before a slot error or a loss of lock ends its
  frame with an error word (R-99). The RTL bench stops at time 0 from some
  random start states on the transmit FIFO's pop assertion (R-100).
- The testbench's ten runs took 65 s (partition) and 70 s (top) in the
  sign-off command's simulator (run 72), against the 40 s over which it
  notes that gate-level runs and mutants slow down. CI took 27.7 minutes
  alone (run 74), against the aim of 20 minutes.
- The hand-off SDCs cover `func` and `shift`, not yet `func_1g25`.

## Open items

- The top's placement area (north band and west region) starts at 46.6%, not
  54% (runs 64 and 72). Three attempts have been made at 54% (runs 11, 12 and 18), each with a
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
shift simulations. With an empty HOME and a minimal PATH it passed in 27.7
minutes alone on the machine on a clean checkout of commit 9585ed2 with
six cores (run 74), and in 32.8 minutes beside run 72's sign-off (run 73).
Release 1.5's CI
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
