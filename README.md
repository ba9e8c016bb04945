# Jambiya-PCS

Jambiya-PCS is the multi-port USXGMII PCS of a 96-port multi-gigabit access
switch, built in ASAP7 for a 1.125 GHz core clock. Six copies of one hardened
partition (`pcs_partition`, four 10.3125 Gb/s lanes in 10G-QXGMII mode and
16 ports) stand in a row in the top level (`pcs_top`), which adds the MAC-side
retiming, the APB register bank and the reset and test infrastructure. Each
partition keeps its elastic FIFOs in eight `fakeregfile_64x64` register files,
48 in the block. The withdrawn 128x64 macro is used nowhere.

![routed top level](doc/images/pcs_top_routed.png)

## Status

The design is not signed off while the top's starting utilization stays
open. One `make signoff` on a clean checkout of commit c679896 rebuilt both
levels from the RTL to GDS and gave SIGNOFF PASS for `pcs_partition` and then
`pcs_top` (run 08 in `runs/`), and the project's own checks passed, but the
top's band and west region start at 46.0% against 54%, and the miss stands
in `signoff/pending`. The RTL is frozen at commit 883c0f1. The figures below come from run 08 unless the row says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.9 ps | partition +34.5 ps, top +66.3 ps, flat across the hierarchy +26.2 ps | run 08, flat script |
| Hold at FF | 0 | partition +10.2 ps, top +8.7 ps, flat +10.4 ps | run 08, flat script |
| Sustained rate, every port both ways | at least 2490 Mb/s | 2496.0 Mb/s | bench run workload |
| Transmit latency, decision to lane block | at most 5 cycles | 4 cycles | bench run workload, partition latency test |
| Receive latency, lane block to FIFO write | at most 6 cycles | 5 cycles | bench run workload, partition latency test |
| Clock insertion, `clk` pin to any flop or macro pin | at most 600 ps | 378 ps (SS), 263 ps (FF) | flat script |
| Skew across the hierarchy / in a partition | 100 ps / 80 ps | 29.8 ps / 21.5 ps (SS) | flat script |
| SLVT share | at most 35% | partition 3.6%, top 4.3% | check scripts on run 08 |
| Static IR drop | 0.5% partition, 2.5% top | 0.39%; 2.24% | run 08 (estimates, typical SRAM power) |
| Starting utilization | 54% | partition 53.9%; top band and west region 46.0% (open) | floorplan scripts |
| Outline, about 3:1 | | 529.2 x 169.83 um (3.12:1) | run 08 |
| Channels between partitions | at most 12 um | 11.61 um | top floorplan |
| Cells, partition / top own / all | 26,000 / 12,000 / 168,000 planned | 28,149 / 6,540 / 175,434 at synthesis | specification, section 11 |
| Withdrawn 128x64 macro | none | none in any netlist, LEF, DEF or GDS | withdrawn-macro check |

## Open items

- The top's placement area (north band and west region) starts at 46.0%, not
  54%, because two rows were added to the band to clear routing overflow over
  the MAC buses and the scan chains. Three attempts have been made (runs 07,
  11 and 12). With the band sized for 54%, global routing still overflows by
  3,144 tracks at best (run 11), limited by the MAC registers over each
  partition's 12 to 14 um groups of MAC pins, so the rows stay.
- The register file's Liberty view is typical only, so every figure that
  depends on it (slack through the macro, power, IR drop) is an estimate.
- The sign-off command adds the specified 2.0 mW of each register file to the
  power that its Liberty view already gives, so each macro counts about
  8.2 mW. The IR figures above include that.

## Use

The test command is `make ci`, which `.ci/run` calls. It needs the installed
`signoff` command, the ASAP7 platform of OpenROAD-flow-scripts, Verilator,
Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`. `make signoff` rebuilds every level from a
clean checkout to GDS and runs the sign-off command on the partition and then
on the top, followed by the project's own checks. `make handoff` collects the
hand-off views.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification, with floorplan and clocking |
| `doc/interface.rst` | ports, registers and access rules |
| `doc/integration.rst` | views, pins, clocks and power for chip integration |
| `doc/design_review.rst` | faults found in the plan and their tests |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |
