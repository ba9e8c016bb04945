==============================================
Run 09: hand-off views with stand-alone SDC
==============================================

``make handoff`` collects the views that chip integration takes from the
block: the top's GDS with the six partitions merged, LEF and Liberty of both
levels, the routed netlists, SPEF and one SDC for each level and mode. Until
this run the SDC were the project's own constraints, copied unchanged. Each
of them sources the sign-off helper from its install folder to find the mean
clock arrival, so a team without that install got no port budgets.

The run used commit d3bf7ba with the hand-off changes uncommitted, 2 threads,
and the routed partition and top of run 08, whose GDS checksums equal the
inputs of the sign-off report behind that run's figures. The layouts were
not rebuilt:

.. code-block:: text

   make NUM_CORES=2 -o build/pcs_partition/final/pcs_partition.def \
        -o build/pcs_top/final/pcs_top.def handoff

It wrote the partition's LEF and Liberty again (the same checksums as before),
the top's LEF and Liberty, the four SDC, the hand-off folder and its
manifest, and ran the checks below in 42 seconds.

1. Constraints
==============

Each hand-off SDC is now written in a session on the routed layout with its
SPEF and the SS libraries. The project's SDC is read there with the clock
tree marked as built, so the helper resolves every port budget into a
``-reference_pin`` on the register nearest the mean arrival, and the session
writes the result as plain commands. A header names the level, the mode and
the corner. Because the delays count from a clock pin and not from a fixed
latency, the same file serves the fast corner, and each file is read back at
SS and at FF.

.. code-block:: text

   # pcs_top.func.sdc : hand-off constraints, mode func, corner SS
   set_input_delay 400.00 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_retime_0.mac_rx_data[45]$_DFF_P_/CLK}] [get_ports {mac_tx_valid[0]}]

The read-back links the hand-off netlist with the corner's libraries and
the hand-off Liberty of the partition, reads the SDC and the SPEF in a fresh
session and fails on a message from ``read_sdc``, on any port or endpoint
that ``check_setup`` lists, and on a file that sources another or calls the
helper. Without the install, the copied top SDC had stopped at its
``source`` line:

.. code-block:: text

   read-back pcs_top.func.sdc at SS: FAIL read_sdc stopped: Error: pcs_top.func.sdc, 69 couldn't read file "/opt/not_installed/sdc.tcl": no such file or directory
   read-back pcs_top.func.sdc at SS: FAIL 2159 input ports missing set_input_delay: lane_rx_data[0], ...
   read-back pcs_top.func.sdc at SS: FAIL 4256 unconstrained endpoints: lane_rx_slip[0], ...

The table compares the copied SDC (read with the install present) with the
written ones. Slack is the read-back's, in ps.

.. table:: Read-back of the hand-off SDC
   :widths: auto

   =================== ============== ======== ======== ======== ========
   File                Copied, faults Setup SS Hold SS  Setup FF Hold FF
   =================== ============== ======== ======== ======== ========
   pcs_partition func  4              +26.2    +26.4    +309.3   +10.4
   pcs_partition shift 4              +2110.4  +26.4    +2280.4  +10.4
   pcs_top func        5              +48.0    +33.1    +287.9   +8.5
   pcs_top shift       5              +1976.1  +33.1    +2395.3  +8.5
   =================== ============== ======== ======== ======== ========

Hold at FF is within 0.2 ps of the sign-off figures of run 08 (+10.2 and
+8.7 ps), so the register picked at SS stands for the mean at FF as well.
Setup at SS reads 8 to 18 ps below sign-off (+34.5 and +66.3 ps), which
extracts its own parasitics. That difference was not examined.

The top's files pass with notes, which the layout tool's timer also gives
for the project's own SDC in the session that writes them:

.. code-block:: text

   read-back pcs_top.func.sdc at SS: note presetn has no input delay, its paths are bounded by set_max_delay
   read-back pcs_top.func.sdc at SS: note rst_n has no input delay, its paths are bounded by set_max_delay
   read-back pcs_top.func.sdc at SS: note paddr[0] drives nothing
   read-back pcs_top.func.sdc at SS: note paddr[1] drives nothing
   read-back pcs_top.func.sdc at SS: note u_apb_bridge.u_reset_sync.stage1$_DFF_P_/D is timed for setup only
   read-back pcs_top.func.sdc at SS: note u_core_reset_sync.stage1$_DFF_P_/D is timed for setup only

The resets carry ``set_max_delay -from`` with ``set_false_path -hold`` and no
input delay, which the timer lists as unconstrained although it times the
bound. ``paddr[1:0]`` are unused because APB accesses are by word. The
read-back accepts exactly these three kinds and prints each one.

2. Failing case
===============

``make check-handoff-sdc-bad`` reads back a short SDC that names a port the
partition lacks and gives the lane outputs no output delay. It ran on the
routed partition and passed because the read-back failed. It found three
faults: the timer's warning that port ``mac_tx_sop`` does not exist (its
nearest names were ``mac_tx_ready``, ``mac_tx_valid`` and ``mac_tx_ctrl[0]``),
272 output ports without an output delay and 272 unconstrained endpoints,
each list starting at ``lane_rx_slip[0]``. The read-back's lines are kept in
the tool log excerpt "Run 09: read-back of the faulty SDC".

The tests run the same case and the project's own partition SDC through the
read-back, and skip both with the reason printed where the routed partition
is missing. Here they ran, with the other tests: 22 passed.

3. Views
========

The hand-off folder holds the views below and ``MANIFEST.txt``, which the
manifest script generates with each view's size and SHA-256.

.. table:: Hand-off views of run 09
   :widths: auto

   ======================= ======== ============
   View                    Kind     Bytes
   ======================= ======== ============
   pcs_top.gds             GDS      71,891,862
   pcs_top.lef             LEF      704,570
   pcs_partition.lef       LEF      132,120
   pcs_top_SS.lib          Liberty  11,770,227
   pcs_top_TT.lib          Liberty  11,429,413
   pcs_top_FF.lib          Liberty  11,107,136
   pcs_partition_SS.lib    Liberty  2,150,482
   pcs_partition_TT.lib    Liberty  2,139,914
   pcs_partition_FF.lib    Liberty  2,147,152
   pcs_top.v               netlist  1,933,608
   pcs_partition.v         netlist  3,959,326
   pcs_top.spef            SPEF     18,764,324
   pcs_partition.spef      SPEF     34,501,853
   pcs_partition.func.sdc  SDC      370,158
   pcs_partition.shift.sdc SDC      370,967
   pcs_top.func.sdc        SDC      1,836,593
   pcs_top.shift.sdc       SDC      1,841,444
   ======================= ======== ============

The checks printed:

.. code-block:: text

   manifest: 17 views, 177051149 bytes, written to build/handoff/MANIFEST.txt
   read-back pcs_partition.func.sdc at SS: pass, mode func written at SS, worst setup 26.2 ps, hold 26.4 ps, 0 notes
   read-back pcs_partition.func.sdc at FF: pass, mode func written at SS, worst setup 309.3 ps, hold 10.4 ps, 0 notes
   read-back pcs_partition.shift.sdc at SS: pass, mode shift written at SS, worst setup 2110.4 ps, hold 26.4 ps, 0 notes
   read-back pcs_partition.shift.sdc at FF: pass, mode shift written at SS, worst setup 2280.4 ps, hold 10.4 ps, 0 notes
   read-back pcs_top.func.sdc at SS: pass, mode func written at SS, worst setup 48.0 ps, hold 33.1 ps, 6 notes
   read-back pcs_top.func.sdc at FF: pass, mode func written at SS, worst setup 287.9 ps, hold 8.5 ps, 6 notes
   read-back pcs_top.shift.sdc at SS: pass, mode shift written at SS, worst setup 1976.1 ps, hold 33.1 ps, 2 notes
   read-back pcs_top.shift.sdc at FF: pass, mode shift written at SS, worst setup 2395.3 ps, hold 8.5 ps, 2 notes
   check_withdrawn: 18 views read, 0 name fakeregfile_128x64

The withdrawn-macro check now reads SDC and SPEF as text and GDS as bytes,
so it covers every view. The GDS was opened once by hand: its top cell
``pcs_top`` places six ``pcs_partition`` cells, and no cell is named
``fakeregfile_128x64``.

4. Not checked
==============

The layouts were not rebuilt, so ``make handoff`` from a clean checkout was
not run end to end. The read-back is at SS and FF only, not at TT. The
Liberty, LEF, netlists and SPEF were checked for presence, size and the
withdrawn macro, not read back into a timer or compared with sign-off.

The four SDC were also read once by hand in OpenROAD's timer, outside the
make flow. No query failed, and every file but the partition's shift file
gave the same list as above less ``paddr[1:0]``. In the partition's shift
mode that timer lists 1,888 unconstrained endpoints (3 scan outputs and
1,885 scan inputs), the same with the project's own SDC. Of those scan
inputs, 1,471 belong to flops clocked through a clock gate, which shift mode
holds open, and the sign-off command's notes on tool traps say that this
timer passes no clock edge through such a gate. The rest were not traced.
