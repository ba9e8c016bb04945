# Jambiya-PCS

Jambiya-PCS is the multi-port USXGMII PCS of a 96-port multi-gigabit access
switch, built in ASAP7 for a 1.125 GHz core clock. Six copies of one hardened
partition (`pcs_partition`, four 10.3125 Gb/s lanes in 10G-QXGMII mode and
16 ports) stand in a row in the top level (`pcs_top`), which adds the MAC-side
retiming, the APB register bank and the reset and test infrastructure. Each
partition keeps its elastic FIFOs in eight `fakeregfile_64x64` register files,
48 in the block. The withdrawn 128x64 macro is used nowhere.

![placed partition](doc/images/pcs_partition_placed.png)

## Status

The design is not signed off. The RTL, the testbench and the flow through
global placement are in place; clock trees, routing and sign-off at both
levels are open. The figures below come from the commit named in each row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS | open | |
| Sustained port rate (all 96 ports, both directions) | at least 2490 Mb/s | open | |
| Transmit latency, decision to lane block | at most 5 cycles | open | |
| Receive latency, lane block to FIFO write | at most 6 cycles | open | |
| Cells, partition / top own / all | about 26,000 / 12,000 / 168,000 | open | |
| SLVT share | at most 35% of cells | open | |
| Clock insertion / skew | 600 ps / 100 ps (80 ps in a partition) | not run | |
| Static IR drop | 0.5% partition, 2.5% top | not run | |
| Withdrawn 128x64 macro | none | open | |

## Use

The test command is `make ci`, which `.ci/run` calls. It needs the installed
`signoff` command, the ASAP7 platform of OpenROAD-flow-scripts, Verilator,
Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`. `make signoff` rebuilds every level from a
clean checkout and runs the sign-off command.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification, with floorplan and clocking |
| `doc/interface.rst` | ports, registers and access rules |
| `doc/design_review.rst` | faults found in the plan and their tests |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |
