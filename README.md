# Jambiya-PCS

Jambiya-PCS is the multi-port USXGMII PCS of a 96-port multi-gigabit access
switch, built in ASAP7 for a 1.125 GHz core clock. Six copies of one hardened
partition (`pcs_partition`, four 10.3125 Gb/s lanes in 10G-QXGMII mode and
16 ports) stand in a row in the top level (`pcs_top`), which adds the MAC-side
retiming, the APB register bank and the reset and test infrastructure. Each
partition keeps its elastic FIFOs in eight `fakeregfile_64x64` register files,
48 in the block. The withdrawn 128x64 macro is used nowhere.

<img src="doc/images/pcs_top_routed.png" alt="routed top level" width="640">

## Release 1.0

Release 1.0 is commit d1b802e. One `make signoff` on a clean checkout of it,
with the locked limits beside it, rebuilt both levels from the RTL to GDS in
45 minutes and gave SIGNOFF PASS for `pcs_partition` and then for `pcs_top`,
and every check of the project's own passed (run 17 in `runs/`). Run 15, on
commit 0d1f4a8 with the same design and flow, gave the same figures. `make
handoff` then wrote and checked the hand-off views.

The design is not signed off as a whole while one target of the
specification stays open: the top's band and west region start at 46.0%
utilization against 54%, after three attempts, and the miss stands in
`signoff/pending`. The figures below come from run 17 unless the row says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps | partition +31.4 ps, top +138.4 ps, flat across the hierarchy +28.0 ps | run 17, sign-off and flat script |
| Hold at FF | 0 | partition +9.9 ps, top +7.3 ps, flat +6.3 ps | run 17, sign-off and flat script |
| Scan shift at 200 MHz, `scan_en` timed | 5 ns | setup +1948.4 ps / +2183.5 ps, hold +9.9 ps / +7.3 ps | run 17, sign-off |
| Sustained rate, every port both ways | at least 2490 Mb/s | 2496.0 Mb/s | run 17, testbench |
| Transmit latency, decision to lane block | at most 5 cycles | 4 cycles (917,381 blocks) | run 17, testbench, seven runs |
| Receive latency, lane block to FIFO write | at most 6 cycles | 5 cycles (428,531 blocks) | run 17, testbench, seven runs |
| Clock insertion, `clk` pin to any flop or macro pin | at most 600 ps | 376.9 ps (SS), 261.5 ps (FF) | run 17, flat script |
| Skew across the hierarchy / in a partition | 100 ps / 80 ps | 29.4 ps / 20.7 ps (SS) | run 17, flat script |
| SLVT share | at most 35% | partition 2.9%, top 1.3% | run 17, routed checks |
| Static IR drop | 0.5% partition, 2.5% top | 0.39%; 2.25% (estimates, typical SRAM power) | run 17, sign-off |
| Starting utilization | 54% | partition 53.9%; top band and west region 46.0% (open) | run 17, floorplan scripts |
| Outline, about 3:1, frozen | 12,210 / 89,874 um2 | 76.518 x 159.57 um; 529.146 x 169.83 um (3.12:1) | run 17, sign-off goals |
| Channels between partitions | at most 12 um | 11.61 um | run 17, top floorplan |
| Cells, partition / top own / all | 28,200 / 6,500 / 175,700 (corrected plan) | 28,149 / 6,530 / 175,424 at synthesis | run 17, sign-off size |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 19, partition 28 / 17 | run 17, sign-off |
| Coverage, lines / branches | 90% / 90% | 99.1% / 98.0% | run 17, sign-off |
| Withdrawn 128x64 macro | none | none in any netlist, LEF, DEF, GDS, SPEF, SDC or hand-off view | run 17, withdrawn-macro check |

The cell counts exclude the 8 register files of each partition. The plan's
first estimate and the count of the first synthesis are given in the
specification, section 11.

## Open items

- The top's placement area (north band and west region) starts at 46.0%, not
  54%. Three attempts have been made (runs 07, 11 and 12). With the band
  sized for 54%, global routing still overflows by 3,144 tracks at best
  (run 11), limited by the MAC retiming registers over each partition's 12
  to 14 um groups of MAC pins, so the band keeps two routing rows.
- The register file's Liberty view is typical only, so every figure that
  depends on it (slack through the macro, power, IR drop) is an estimate.
- The sign-off command adds the specified 2.0 mW of each register file to the
  power that its Liberty view already gives, so each macro counts about
  8.2 mW. The IR figures above include that.
- Two mutants of the top's draw survive the bench (run 16): a receive write
  in the one cycle of a flush, and a transmit word in the first cycle of a
  port clear. The second would need a rule, which the specification lacks,
  for a word in flight when a port is disabled. Five of the partition's own
  draw survive as well (run 17), and no test was added for them in this
  release.
- Hold from `rst_n` and `presetn` in scan shift rests on the test program's
  rule that a reset changes only in a shift cycle. Without that rule the
  bypass path misses hold by about 26 ps at FF.
- The partitions' timing views carry no arc for `scan_en`, so the top's
  sign-off does not time it into the partitions. The flat timing does
  (run 17).
- The reset bypass simulation checks the 23,015 flops that the mission reset
  sets. Flops without a reset are not checked there.

## Use

The test command is `make ci`, which `.ci/run` calls. It needs the installed
`signoff` command, the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD and
KLayout, Verilator, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. `make signoff`
rebuilds every level from a clean checkout to GDS and runs the sign-off
command on the partition and then on the top, followed by the project's own
checks. `make handoff` then writes the hand-off views with stand-alone SDC,
reads every SDC back in a clean session and lists the views with their
sizes.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification, with latencies, floorplan and frozen outline |
| `doc/interface.rst` | ports, registers and access rules |
| `doc/integration.rst` | views, pins, budgets, clocks, resets, test and power for chip integration |
| `doc/design_review.rst` | faults found in the plan and the design, and their tests |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |
