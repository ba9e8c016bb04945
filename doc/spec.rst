..
   ---------------------------------------------------------------------------
   spec.rst : specification of the multi-port USXGMII PCS
   ---------------------------------------------------------------------------

==========================================
Jambiya-PCS multi-port USXGMII PCS
==========================================

1. Design
=========

The block is the multi-port USXGMII PCS of a 96-port access switch, built in
ASAP7 for a core clock of 1.125 GHz (period 888.9 ps). Six copies of one
hardened partition, ``pcs_partition``, stand in a row in the top level,
``pcs_top``. A partition terminates four 10.3125 Gb/s lanes in 10G-QXGMII
mode, with four ports on each lane, so a partition serves 16 ports and the
block 96.

A lane carries one 66-bit block every 7.2 core cycles (156.25 Mblock/s). The
four ports of a lane take the lane's block slots in turn, so each port has
39.0625 Mblock/s, which is 2.5 Gb/s of 64-bit words. A port at a lower speed
repeats each word in its own slots, 250 times at 10 Mb/s, 25 times at
100 Mb/s and 2.5 times at 1 Gb/s.

Each partition sustains all 16 ports at 2.5 Gb/s in both directions, which is
four lane blocks every 7.2 cycles each way.

The elastic FIFOs are held in the kit's 64x64 1R1W register file,
``fakeregfile_64x64``. The 128x64 1R1W shape is withdrawn by the memory
vendor and appears in no netlist, macro list or layout of this block. The
technology set-up script builds the macro list from the installed kit and
leaves that shape out.

Auto-negotiation, PTP time stamps, preemption and energy-efficient Ethernet
are outside the design. The extension field of the packet control header is
sent as zero and ignored on receive.

This is the specification of release 1.6, which adds a speed grade: the same
netlist and layout are to run with the core at 1.125 GHz or at 1.25 GHz
(period 800 ps). The register ``CORE_CLOCK`` tells the receive pacing which
clock the part runs at (section 2.5). Release 1.5 added the register files'
clock gates (section 7.1), which change no function, and release 1.4 differs
from release 1.3 in the ID register alone (sections 9.3 and 9.4).

1.1 Sizing
----------

``LANES`` in ``pcs_pkg`` sets the number of lanes of a partition. Ports (four
a lane), macros (two a lane) and throughput scale with it. It is a package
constant, because a hardened block is instantiated without a parameter
override. The planned value is 4. Section 11 gives the cell count measured at
the first synthesis and the value chosen from it.

2. Clocks, resets and modes
===========================

The block has two clocks, which are asynchronous to each other. Each level
is timed in three modes: ``func`` at the 1.125 GHz grade, ``func_1g25`` at
the 1.25 GHz grade and ``shift`` for scan. The two mission modes have the
same port budgets and exceptions and differ in the period of ``clk`` alone.

.. table:: Clocks
   :widths: auto

   ======== ===================== ===================== ============ =====================================
   Clock    ``func``              ``func_1g25``         ``shift``    Reaches
   ======== ===================== ===================== ============ =====================================
   ``clk``  888.9 ps              800 ps                5 ns         partitions, retiming, register bank
   ``pclk`` 10 ns, asynchronous   10 ns, asynchronous   5 ns         APB bridge
   ======== ===================== ===================== ============ =====================================

``func`` is the main mode. Sign-off takes power and static IR drop in the
first mode that its configuration lists, which is ``func``, with the
workload's core clock at that mode's period of 888.9 ps. The figures at
1.25 GHz are derived from them in section 7.2.

The setup uncertainty is 25 ps and the hold uncertainty 8 ps in every mode.
Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets.

2.1 Core reset
--------------

``rst_n`` is active low and asynchronous at the pin. It is synchronized by
two stages to ``clk`` in the west region and then passed as a synchronous
reset down a pipeline of equal depth to the register bank and to all six
partitions. The kit's scan flops have no asynchronous reset, so assertion
also passes the synchronizer.

The table gives each event's clock edge, counted from edge 0, the first
rising edge of ``clk`` that samples the new level of ``rst_n``. A real
synchronizer can add one cycle, and the testbench drives ``rst_n`` away from
the clock edge so that the counts are exact.

.. table:: Core reset timing
   :widths: auto

   ============================================================ ========== ==========
   Edge after which                                             Assertion  Release
   ============================================================ ========== ==========
   the synchronizer output changes                              edge 1     edge 1
   stage A changes (register bank and top retiming)             edge 2     edge 2
   ``mac_tx_ready`` changes at the pins                         edge 3     edge 6
   ``mac_rx_valid`` is forced low at the pins                   edge 3     (edge 2)
   the partition ``rst_n`` pins change                          edge 3     edge 3
   the partition's last reset stage changes                     edge 5     edge 5
   partition flops hold their reset values (``lane_tx_valid``)  edge 6     edge 6
   ============================================================ ========== ==========

``rst_n`` must be held low for at least 4 cycles of ``clk``. A core reset
empties every FIFO, restarts every scheduler, block lock and slot counter,
clears every per-port state, and returns the register bank to its defaults,
in which every port is disabled (section 9.3). It also returns SCRATCH and
``CORE_CLOCK`` to 0. The bridge's handshake is not reset by it, and the bridge
completes every access with ``pslverr`` while the core is in reset (section
9.2).

No port accepts a transfer while the logic behind it is in reset:
``mac_tx_ready`` falls two cycles before the partitions enter reset and rises
one cycle after they leave it, and the top's retiming stage passes a word on
only when the ``mac_tx_ready`` it shows is high. A word sent while
``mac_tx_ready`` is low is ignored and counted in the partition's
``TX_REFUSED`` counter. The counter is held in reset with the register bank,
so words refused during the reset are not counted. After the release it
counts the words refused at the pins in the cycles that end at release edges
2 to 6, which is five words when one comes in every cycle. A word accepted in the last cycle before
``mac_tx_ready`` falls is in flight when the partition enters reset and is
emptied with the FIFOs. ``lane_tx_valid`` and ``mac_rx_valid`` are held low
while the partition is in reset.

The clock-gate wrapper opens its gate while the local reset is asserted, so a
reset of one cycle reaches every flop, also those whose enable is rare (a
10 Mb/s port's write pointer moves once in 7,200 cycles).

2.2 APB reset
-------------

``presetn`` is active low, asynchronous at the pin and synchronized by two
stages to ``pclk``. It resets the APB bridge alone. The datapath, the register
bank and its configuration are not affected. An access that is in progress
when ``presetn`` asserts is abandoned by the bridge. If its core side has
already started, it completes there, so a write may or may not take effect.
The bridge accepts a new access only after the core side has finished the
abandoned one.

2.3 Scan
--------

Scan is full except for the spare flops. Every flop of the design's function
is on a chain. The 242 spare flops, 38 in each partition and 14 at the top
(section 13.1), are on no chain, because a flop on a chain would have to be
cut out of it before a metal-only fix could use it (section 13.2). Each has
its D tied low and its output open.

``scan_en`` selects shift, ``test_mode`` bypasses the reset synchronizers and
holds the APB bridge's crossings static. A partition has eight chains and the
top sixteen, with ``scan_in`` and ``scan_out`` ports declared in the RTL. A
partition's RTL ties ``scan_out`` low and its flow stitches the chains after
placement. At the top, chain 15 holds the ``pclk`` flops of the APB bridge
alone. The 48 partition chains share chains 0 to 14: partition chain *g* (8
times the partition plus its chain) starts at ``scan_in[g]`` when *g* is below
15 and otherwise follows partition chain *g* - 15, and the top's own ``clk``
flops are stitched in at the tail of chains 0 to 14, between the last
partition and ``scan_out``. No chain mixes clock domains or ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.
``make check-gate-scan``, in CI and in ``make signoff``, holds the test enable
of every register-file clock gate, and each partition's ``scan_en`` pin at the
top, to ``scan_en`` through buffers alone, in the synthesized, placed and
final partition netlists and the synthesized and final top netlists.

2.4 Hold margins
----------------

Hold is repaired in the layout on the router's estimate of the wires and is
signed off on extracted parasitics at FF. Each level's repair pads every end
estimated below its hold margin *M* up to the margin and adds nothing to an
end that already meets it. The layout stops when repair leaves an end below
the margin or when its count of hold buffers cannot be read. The margin lies
above the 8 ps of hold uncertainty that the constraints carry. An end
estimated at a slack *e* that loses *L* to extraction keeps *e* − *L* at sign-
off.

The ends that repair leaves within 2 ps above the margin keep the least
slack at sign-off, so they set it. A level's margin holds on a layout when
every end of that layout estimated from *M* to *M* + 2 ps at FF loses less
than *M*. An end estimated higher keeps its estimate less its loss, which
sign-off's hold check judges. The rule does not count it, because the loss
grows with the slack of an end and an end far above the margin can lose
more than the margin and keep positive slack.

``make hold-margin`` measures the band. It runs the flow's global routing step
again in a copy, from the saved clock tree database, and reads the hold slack
of every end at FF after the step's last repair. The copy must write the same
database as the build did, so these are the slacks that the flow's last repair
saw. Each end is then set against sign-off's extracted slack at FF, and its
loss is the estimate minus the extracted slack. The report gives the band's
ends, largest loss and least extracted slack for the margin in the level's
flow settings. It fails when an end is estimated below the margin, when an end
of the band has no extracted slack, when the band holds no end, or when the
band's largest loss is not below the margin. An end that sign-off times for
setup alone, behind a hold exception of the constraints (a reset
synchronizer's first stage), is listed apart and not compared. It also lists
the largest loss of the ends estimated below 10, 20, 30, 50 and 100 ps.

The table gives the band's largest loss on the gated layouts, with the
least extracted slack in the band. Run 38's layout was measured in run 39,
and its top figure is the largest loss of the ends from 5 to 8 ps, since
the band from 5 to 7 ps was not split out.

.. table:: Largest loss from the margin to 2 ps above it, at FF
   :widths: auto

   ======== =============== ======== ========================= ==================
   Layout   Level           Margin   Largest loss (ends)       Least extracted
   ======== =============== ======== ========================= ==================
   Run 38   pcs_partition   6 ps     4.3 ps (106)              +2.7 ps
   Run 38   pcs_top         5 ps     1.4 ps or less            +5.1 ps
   Run 43   pcs_partition   6 ps     8.79 ps                   -1.60 ps
   Run 44   pcs_partition   10 ps    6.07 ps (140)             +5.02 ps
   Run 44   pcs_top         5 ps     1.23 ps (68)              +4.97 ps
   ======== =============== ======== ========================= ==================

Run 43's partition broke the rule and missed hold at sign-off by 1.60 ps at
``u_tx.g_lane[2].u_ram.u_macro/raddr_in[5]``, estimated at 7.19 ps. The
partition's margin is 10 ps, above that layout's 8.79 ps, and run 44's band
lost 6.07 ps at ``u_rx.g_lane[0].input_block[25]$_DFFE_PP_/D`` (11.55 ps
estimated). The top's margin is 5 ps, above the 1.4 ps of run 38's layout and
the 1.23 ps of run 44's, where the band's worst end is
``u_apb_bridge.access_data[27]$_DFFE_PP_/D`` (6.20 ps estimated, 4.97 ps
extracted). The top's ends estimated below 20 ps lost up to 9.71 ps on run
38's layout and 6.29 ps on run 44's, more than its margin, but those ends
kept 9.82 and 11.77 ps.

On release 1.6's layout (run 72) both margins hold by the rule. The
partition's band lost at most 5.53 ps, at
``u_tx.g_lane[2].u_ram.u_macro/wdata_in[13]`` (10.57 ps estimated, 5.04 ps
extracted), and the top's 1.60 ps, at
``u_retime_2.partition_tx_port[1]$_DFF_P_/D`` (6.84 ps estimated, 5.24 ps
extracted). The partition's hold repair pads with the HB delay cells, as
the top's does, and setup repair may not use them. The partition's 10 ps
was chosen before the rule, to exceed every loss below 20 ps, and run 44
lost more than that at
``u_tx.g_lane[2].u_ram.u_macro/wdata_in[60]``, 10.16 ps from an estimate of
19.30 ps. Releases 1.3 and 1.4 keep their margins of 10 and 13 ps, because
the margins are part of the layout.

The comparison covers register and macro pins. On output ports the layout's
timer reads about 22 ps less hold slack at FF than sign-off, because it
counts the reference register's late clock arrival, less a reconvergence
credit, where sign-off counts its early arrival. Outputs therefore keep that
much more in hand than the flow shows, and the margin is not raised for them
(run 28). The partition's layout constraints ask the north inputs for 15 ps
of hold beyond their budget, because their routed paths came out up to
14 ps faster than the estimate. Their estimate is read low by that amount,
so they gain at extraction and do not set the margin.

With repair kept to the ends below the margins, the hold buffers fell from
1,600 to 975 in the partition and from 1,233 to 921 at the top (run 34 against
run 44). Output ports, the shift mode and the corners SS and TT were not
compared (runs 39 and 44). On run 44 the flat timing across the levels read
+8.2 ps of hold at FF between registers and +4.4 ps at the ports.

2.5 Speed grades
----------------

The block is sold at two core clocks. The lane reference stays at
156.25 MHz, so the number of core cycles in a lane block differs between the
grades, and every bound in cycles stays the same.

.. table:: Speed grades
   :widths: auto

   ============================== ================== ==================
   Quantity                       1.125 GHz grade    1.25 GHz grade
   ============================== ================== ==================
   ``clk`` period                 888.9 ps           800 ps
   ``CORE_CLOCK`` bit 0           0                  1
   Lane block, on average         every 7.2 cycles   every 8 cycles
   2.5 Gb/s port word             every 28.8 cycles  every 32 cycles
   MAC bus words of 16 ports      one in 1.8 cycles  one in 2 cycles
   Receive pacing modulus         36,000             40,000
   ============================== ================== ==================

Only the receive pacing depends on the core clock. Each port's rate counter
steps by the port's rate in units of 2 Mb/s (5, 50, 500 or 1,250) against a
modulus of 32 times the core clock in MHz (section 6.4), so the port is due
at its nominal word rate at either grade. A part paced for 1.125 GHz on a
1.25 GHz clock reads every port 11% too often: a 2.5 Gb/s port is then read
every 28.8 cycles while its words arrive every 32. With short frames the
port's FIFO does not run dry and the MAC sees 11% more idle words. A frame of
512 octets or more drains it, and the frame ends at the MAC in an error word
and local fault. The transmit path, block lock, decimation and the APB
bridge run on lane pulses, blocks and handshakes, and do not depend on the
grade. Each partition sustains 16 ports at 2.5 Gb/s in both directions at
either grade, with more idle cycles on its buses at 1.25 GHz. The
testbench's workload at the 1.25 GHz ratio measures 2,494.8 Mb/s over every
port in both directions, against 2,497.6 Mb/s at 1.125 GHz, on a shorter
window of 20,000 cycles.

``CORE_CLOCK`` (address 0x00C) selects the modulus. It resets to 0 on a core
reset, like every PORT_CFG, and keeps its value across an APB reset alone.
Software must therefore write it after every core reset and before it
enables a port. A write is refused with ``pslverr`` while any port's enable
bit is set, because a modulus change under a live port would misplace its
pacing for up to one period. The bridge holds the register. Its value runs
east through one register in each register slice to the partitions' input
``cfg_core_clock``, which the partition registers at its edge, and it
reaches every rate counter before the write's ``pready``. The enable bits of
each slice are gathered on the return of the same access, so the refusal
depends only on accesses that completed before the write.

A port's speed may change while it stays enabled (PORT_CFG 0x7 to 0x5). Each
port's step and wrap registers are therefore loaded in every cycle from the
registered configuration, with no enable, and take a new speed in the same
cycle as the port's restart (section 6.4).

3. Block formats
================

3.1 Block layout
----------------

A 66-bit block is held as ``block[65:0]``. ``block[65:64]`` is the sync
header as a two-bit value, 2'b01 for a data block and 2'b10 for a control
block, with ``block[64]`` transmitted first. ``block[63:0]`` is the payload,
with ``block[0]`` transmitted first. Byte *n* of the payload is
``block[8n+7:8n]``. In a control block byte 0 is the block type.

The XGMII-style word of the MAC buses is ``data[63:0]`` and ``ctrl[7:0]``.
Lane *n* of the word is ``data[8n+7:8n]`` and is a control character when
``ctrl[n]`` is set. Lane 0 comes first in time.

3.2 Coding
----------

Words are coded to blocks by the 64B/66B rules of IEEE 802.3 Clause 49. The
block types used are listed below. A word that fits none of them is coded as
an error block (type 0x1E, all eight control codes 0x1E).

.. table:: Block types
   :widths: auto

   ========= =================================================== =========================
   Type      Word                                                Name
   ========= =================================================== =========================
   data      eight data octets                                   data block
   0x1E      eight idle characters                               control block
   0x78      start in lane 0, seven data octets                  start block
   0x87      terminate in lane 0, idles in lanes 1 to 7          terminate T0
   0x99      data, terminate in lane 1                           terminate T1
   0xAA      ... up to 0xFF: data, terminate in lanes 2 to 7     terminate T2 to T7
   0x4B      ordered set in lane 0, idles in lanes 4 to 7        ordered set
   0x55      ordered sets in lanes 0 and 4                       ordered set pair
   ========= =================================================== =========================

An all-idle block is a control block of type 0x1E whose eight control codes
are idle (0x00). Starts in lane 4 (types 0x33 and 0x66) and an ordered set in
lane 4 after idles (0x2D) are not accepted from the MAC (section 5.2) and are
coded as errors where received.

A control word or block whose control characters include an error character
is of type E, not C (IEEE 802.3, 49.2.13.2.3). Such a word is coded as an
error block, and such a 0x1E or 0x4B block gives an error word on receive. A
received terminate block may carry error codes after its terminate.

Only sequence ordered sets (0x9C) are taken from the MAC. A word with a
signal ordered set (0x5C) is coded as an error block, as is an ordered set or
a terminate followed by an error character. On receive, O code 0xF is
decoded as a signal ordered set, as in Clause 49.

3.3 Packet control header
-------------------------

The preamble of every frame is replaced by a packet control header (PCH) of
seven octets, following the packet control header of the USGMII overview in
the MII evolution review (contribution to IEEE P802.3dg, slide "USGMII
Overview"). With the start character in lane 0, the start word's lanes 1 to 7
carry the PCH.

.. table:: Packet control header in the start word
   :widths: auto

   ======== ============ ==============================================================
   Lane     Bits         Field
   ======== ============ ==============================================================
   1        1:0          packet type: 00 frame with PCH, 10 idle packet
   1        3:2          extension type, sent as 00
   1        7:4          port ID, the port's number within its lane (0 to 3)
   2 to 6   all          extension field, sent as zero, ignored on receive
   7        all          CRC-8 over lanes 1 to 6
   ======== ============ ==============================================================

The CRC-8 has the polynomial x^8 + x^2 + x + 1, an initial value of 0xFF,
no final inversion, and takes lanes 1 to 6 in order with the most significant
bit of each octet first. The initial value keeps an all-zero start word from
passing as a good header. As examples, a frame PCH for port 0 has a CRC of
0xAF, one for port 1 (lane 1 equal to 0x10) 0x31, and an idle packet's PCH
for port 1 (lane 1 equal to 0x12) 0x63.

A PCH idle packet is a start block whose PCH has packet type 10, followed for
the same port by a terminate T0 block with seven idles. It carries no data.

3.4 Scrambling
--------------

Each lane has its own self-synchronizing scrambler with the polynomial
x^58 + x^39 + 1 (Clause 49), over the 64 payload bits in transmit order. The
sync header is not scrambled. The scrambler state is 58 bits and resets to
all ones. The descrambler needs no alignment and is valid 58 bits after block
lock.

4. Interfaces
=============

The document "Jambiya-PCS ports and registers" lists every port and
register. This section gives the
rules of each interface.

4.1 MAC transmit
----------------

The MAC transmit bus of a partition carries at most one word a cycle, for the
port named on ``mac_tx_port`` (0 to 15; port *p* is on lane *p*/4 as that
lane's port *p* mod 4). The MAC sends each port's words, idles included, at
that port's own rate without replication (one word every 28.8, 72, 720 or
7,200 cycles on average for 2.5 Gb/s, 1 Gb/s, 100 Mb/s and 10 Mb/s), less
the spare idle words below. Two words of one port are at least 8 cycles
apart.

- Every start character is in lane 0 of its word. A frame whose start is in
  lane 4 is counted as a start error and dropped (section 5.2).
- The inter-frame gap averages 12 octets, counting the terminate, under a
  deficit idle count. A start word may directly follow a terminate word. With
  64-octet frames the words repeat every 10.5 words on average.
- The MAC sends, on each port, one spare all-idle word at least once in every
  2,048 words of that port, directly after a gap's idles or after another
  idle word. Each spare follows an idle word and so is deletable
  (section 5.4), which gives 488 ppm of deletable idles. A spare may be
  kept as the second idle of a pair for a due PCH idle packet, but of two
  pairs above the high mark at least one loses an idle (section 5.4), so
  at least 244 ppm are deleted on any port: whatever the frame length, the
  terminate's lane and the ordered sets sent, and also where every gap's
  first idle follows a terminate in lanes 4 to 7 and so may not be deleted.
  Either is enough for the 100 ppm offset of the lane against the core
  clock.
- ``mac_tx_ready`` is low while the partition is in reset (section 2.1).

4.2 MAC receive
---------------

The MAC receive bus carries at most one word a cycle, with the port number.
Each port's words come at that port's nominal rate, and faster when the
port's receive FIFO is above its high mark (section 6.4). The MAC accepts a
word in every cycle.

4.3 Lane transmit
-----------------

The SerDes wrapper is synchronous to ``clk``. It pulses ``lane_tx_ready[n]``
for one cycle for each block slot of lane *n*, on average every 7.2 cycles,
with at least 6 cycles between pulses. The partition returns the slot's block
on ``lane_tx_data`` with ``lane_tx_valid[n]`` exactly 6 cycles after the
pulse: a pulse in cycle *r* gives the block in cycle *r* + 6. The scheduler's
registered read decision for the slot is made in cycle *r* + 2, so the block
is at the port 4 cycles after the decision, within the bound of 5.

4.4 Lane receive
----------------

The SerDes wrapper presents a received 66-bit block on ``lane_rx_data`` with
``lane_rx_valid[n]`` for one cycle, on average every 7.2 cycles with at least
6 cycles between blocks. A one-cycle pulse on ``lane_rx_slip[n]`` shifts the
lane's block alignment by one bit, and takes effect from the next block that
starts after the pulse. The partition writes a received block into its
port's FIFO at most 6 cycles after the block is at the lane port.

5. Transmit path
================

5.1 Pipeline
------------

1. The MAC word is registered at the partition's boundary.
2. A start word's lanes 1 to 7 are replaced by the PCH of section 3.3 for
   the word's port.
3. The word is coded to a 66-bit block (section 3.2). The encoder keeps a
   Clause 49 transmit state for each of the 16 ports, indexed by port. A word
   that breaks the Clause 49 sequence (data outside a frame, a start inside
   one) is coded as an error block, as is a word of type E. The state then
   moves to TX_E (IEEE 802.3, figure 49-14), so a data word after that error
   block is coded as data.
4. The block is written to the port's FIFO: the payload to the lane's
   transmit macro and the sync header and the flags to flops (section 7).
5. On each ``lane_tx_ready``, the lane's scheduler takes the next of its four
   ports in round-robin order and decides what the slot carries.
6. The block is read, scrambled by the lane's scrambler and registered at the
   lane port.

5.2 Start errors
----------------

A port counts as inside a frame only while every word since its last start
word (start in lane 0) has been a data word. A start character in lane 4
(``ctrl[4]`` set, ``data[39:32]`` = 0xFB) in any other case is a start error.
It pulses the lane's ``sts_start_error``, and the port's words up to and
including the next word with a terminate are replaced by all-idle words, so
the frame is dropped and the FIFO keeps its rate. Inside a frame the word is
coded as an error block.

5.3 Replication
---------------

A port's head word is sent in that many of its slots: 250 at 10 Mb/s, 25 at
100 Mb/s and 1 at 2.5 Gb/s. At 1 Gb/s the counts alternate 2 and 3,
beginning with 2 at every start block, so a start block is always sent twice.
The alternation carries on across inserted idle words and PCH idle packets,
and restarts only at the start block of a frame. The start block of a PCH
idle packet does not restart it, so the receiver measures each start run.
A port restart begins the alternation again with a count of 2.

The head entry is freed after its last copy, so the occupancy that deletion
and overflow see includes it until then.

5.4 Rate adaptation
-------------------

The lane's slots run at the SerDes rate, which may differ from the core
clock's rate by up to 100 ppm either way. Rate adaptation inserts or deletes
whole words only, because a single block at 1 Gb/s would shift the
receiver's 2-and-3 phase.

- Deletion: an all-idle word is not written to the FIFO when the port's
  occupancy is above the high mark (12) and the word is deletable. A word is
  deletable when the port's previous written word was all-idle, or was a
  terminate word with the terminate in lanes 0 to 3. This keeps the four
  characters after a terminate that Clause 49 protects. While the port's
  PCH idle packet is due (section 5.5) and the port owes no deletion, the
  first all-idle word written directly after a written all-idle word is not
  deleted, so that one pair reaches the head of the FIFO. Later idles are
  deleted as usual until the packet is sent.
- An idle kept in this way above the high mark owes the port one deletion.
  The port's next all-idle word above the high mark is then deleted even
  where it follows an ordered set or an error block, but not directly after
  a terminate in lanes 4 to 7. A port that owes a deletion keeps no pair
  until it has paid, so of two pairs above the high mark at least one loses
  an idle, and the pair after a paid deletion is kept again. On a port that
  sends only ordered sets and spare pairs, the next pair loses its first
  idle. On a port whose gaps start with a terminate in lanes 4 to 7, such
  as one that sends frames longer than 32 words with such terminates, the
  next pair loses its second idle.
- Insertion: when the port's head entry must be sent and the occupancy is
  below the low mark (4), and the last word sent for the port closed or was
  outside a frame (idle, terminate, ordered set or error), the scheduler
  sends one inserted all-idle word (with its replication) in place of the
  head.
- Underrun: when the FIFO is empty and the last word sent for the port was a
  start or data block, the scheduler sends one error block (type 0x1E with
  eight error codes). The late rest of that frame is then sent as idle words,
  word for word, up to the next idle or start entry of the FIFO, so the port
  keeps its rate. While the late rest is sent, the port's entry is taken in
  each of its words whatever the occupancy, and no idle is inserted in its
  place. The same happens when the port is disabled or restarted inside a
  frame, and the fill carries on across the restart.

5.5 PCH idle packets
--------------------

A port that has sent no start block in its last 32 words sends a PCH idle
packet in place of two queued all-idle words. The scheduler substitutes the
start block for the head word and the terminate T0 block for the following
word, when both are all-idle entries of the FIFO and the last word sent for
the port closed or was outside a frame (idle, terminate, ordered set or
error). This keeps the receiver's slot counter aligned on quiet lanes. A port
whose MAC sends ordered sets, as link fault signalling does, has a pair of
idle words at least once in 2,048 words under the rules of section 4.1.
While the packet is due, the second idle of the first pair written is
never deleted (section 5.4), so that pair reaches the head of the FIFO and
becomes a PCH idle packet, however full a burst of the MAC has left the
FIFO. Above the high mark the deletion that the pair owes takes an idle of
the port's next pair, and no pair is kept while it is owed, so at least
every second pair becomes a packet. The packet takes the pair's two entries in two slots. The far end writes both blocks as idles,
so its MAC sees the two idle words that were sent.
A port restart makes a PCH idle packet due at once.

When a port change applies between the packet's start block and its
terminate, the terminate T0 is still sent, at the port's new speed, and takes
no FIFO entry.

5.6 Disabled ports and lanes
----------------------------

A disabled port's FIFO is emptied and held empty, and its slots carry
inserted all-idle words (at the port's replication). MAC words for a
disabled port are discarded. A disabled lane sends all-idle blocks in every
slot and drives ``lane_tx_valid`` as an enabled lane does. A change of a
lane's enable clears each of its ports as a change of the port's enable does,
and no PCH idle packet is sent while the lane is disabled. A LANE_CFG write
applies in the same cycle as a PORT_CFG write ("Jambiya-PCS ports and
registers", section 3).

A port is disabled from reset until software enables it (section 9.3). MAC
words that reach it before then are discarded in the same way.

6. Receive path
===============

6.1 Block lock and descrambling
-------------------------------

Each lane runs the Clause 49 block lock state machine over the sync headers
of its blocks. Before lock, a block with an invalid sync header (00 or 11)
pulses ``lane_rx_slip`` and the lane waits for the slip to take effect. Lock
is declared after 64 consecutive valid headers, and lost when 16 of 64
headers are invalid, which also slips. ``sts_block_lock`` shows the state.
The lane's descrambler runs on every block. A disabled lane holds its block
lock in reset, so its lock reads 0 and lock lost is set at the disable, and
its ports' FIFOs are emptied.

6.2 Lane decoder and slot counter
---------------------------------

The lane decoder looks only at the sync header, the block type and the PCH.
A slot counter assigns each block of the lane to one of its four ports in
turn.

- After block lock or a reset, nothing is written for the lane's ports until
  a start block with a good PCH (correct CRC-8) aligns the counter: the
  block's slot is given the PCH's port ID. Until then the ports report link
  down. From the aligning block on, every block of every port of the lane is
  written, ordered sets and data included, with no wait for a start of the
  port's own. The same holds after a port's enable or restart and after a
  realignment.
- A start block whose PCH fails its CRC-8 pulses ``sts_crc_error`` and is
  written as an all-idle block, and that port's blocks after it up to and
  including its next terminate are not written. The idle block gives a
  terminate written before it the entry after it (section 6.4).
- A start block with a good PCH whose port ID differs from its slot pulses
  ``sts_slot_error``, its frame is not written, and writes stop for all the
  lane's ports until the counter is realigned. Realignment needs two good
  PCHs in a row that agree on the new alignment.
- A PCH idle packet is not written as a frame: its start block and the
  terminate block that follows it for that port are written as all-idle
  blocks. The terminate is the port's next written block after the start,
  also across a restart of the port, because the far end sends it after a
  port change too (section 5.5). A further T0 block goes to the receive
  state machine as any block does.
- Loss of block lock stops writes for the lane's ports until the counter is
  aligned again.
- A shift of the far end's slot order is seen only at the next start block
  with a good PCH. Blocks that arrive before it are written under the ports of
  the old order, so a frame in progress can end in another port's blocks
  without an error word, and only its FCS fails.

6.3 Decimation and FIFO write
-----------------------------

Each port's decimator keeps the first copy of each word and drops the rest:
it keeps one block in 250, 25 or 1, and at 1 Gb/s one block per run of 2 or
3. It restarts at the first copy of each start block and of each terminate
block, since the far end never sends two such words in a row. A first copy
is a start or terminate block whose port's previous block with a valid
header was not of the same type. At 1 Gb/s the decimator measures the
length of that block's run (2 or 3) and alternates from there.

After an enable, a restart, a realignment or a loss of lock, the decimator
keeps one block of each run from the phase that it has until the port's
next start or terminate block, which it takes for a first copy. A run of
identical words, as link fault signalling is, reaches the MAC unchanged
whatever the phase. A terminate that would be the port's first written
block after the event is written as an all-idle block, because in RX_C
(section 6.4) a terminate leads to RX_E, where the next frame's start would
give an error word. At 1 Gb/s a frame in progress at the event can lose or
repeat data words before its terminate, or lose all of them, so its FCS
fails, but the terminate is written at most once and every later frame
reaches the MAC whole.

A copy with an invalid sync header counts as a copy but leaves the start
and terminate history alone, so the next good copy is not taken for a new
first copy. At 1 Gb/s a block with an invalid header in the third place of
a start or terminate run is taken for a copy of that run. Where it was the
first copy of the next word, that word's second copy is kept in its place.
The kept raw
66-bit block is written to the port's receive FIFO at most 6 cycles after it
was at the lane port, the payload to the lane's receive macro and the sync
header and flags to flops.

6.4 Receive scheduler
---------------------

A rate counter for each port marks the port due at its nominal rate. The
counter subtracts the port's step (5, 50, 500 or 1,250 for 10 Mb/s to 2.5
Gb/s) in every cycle, and when the result would be negative it adds the wrap,
which is the modulus less the step, and marks the port due. The modulus is
36,000 at the 1.125 GHz grade and 40,000 at the 1.25 GHz grade (section 2.5).
The step and wrap come from registers loaded in every cycle from the port's
registered speed and ``CORE_CLOCK``, so the counter's own cycle holds only the
subtraction, the addition and the sign. A port's restart clears its counter in
the cycle in which its new step and wrap appear. Bits of the step and wrap
that are the same at every speed and grade are tied to their value, and the
one wrap bit that follows the grade alone (bit 12) is taken from the grade's
register at the partition's edge, so each port has 9 step flops and 11 wrap
flops.

Each cycle the scheduler takes one port, in round-robin order among the due
ports, and also takes a port whose FIFO is above the high mark when no port is
due, so a faster remote clock is absorbed in spare bus cycles and no word is
deleted toward the MAC.

Each port has the Clause 49 receive state machine of IEEE 802.3 figure
49-15, in the scheduler's decision stage, because the same state decides idle
insertion. Its states are RX_C, which also stands for RX_INIT and RX_T, RX_D
and RX_E. Each block is classed once, as it is written, as type D, S, C, T or
E (49.2.13.2.3), and the class is kept in flops beside its FIFO entry. The
FIFO also gives the class of the entry after the head, which is R_TYPE_NEXT.

- When the taken port's FIFO holds a word, the word is read. A block that the
  state machine turns into an error gives an error word, and the others are
  decoded. A terminate is decoded only when the port's next block is a start
  or control block.
- In RX_D or RX_E a terminate at the head is read only once the entry after
  it is in the FIFO. Until then the port counts as running dry. Inside a
  frame the FIFO holds about the low mark, so this happens only at an
  underrun.
- When the port is in RX_C and its FIFO is below the low mark, an all-idle
  word is sent without a read.
- When the port is in RX_D or RX_E and its FIFO runs dry, one error word is
  sent and the port then sends local fault words (sequence ordered set 0x9C,
  0x00, 0x00, 0x01 in lanes 0 to 3 and again in lanes 4 to 7) until its next
  start word.
- While the port's link is down (lane not locked, counter not aligned, or the
  port or lane disabled), it sends local fault words at its nominal rate. A
  port whose link falls in RX_D or RX_E first sends one error word.
- A port restarted in RX_D or RX_E sends one error word at its next turn,
  without a read, and goes on from RX_C, so idle words follow after a speed
  change and local fault words after a disable. Words that the scheduler
  ordered before the restart still reach the MAC.
- A port that comes up inside a frame starts in RX_C, so the frame's next
  data block gives an error word and the rest of the frame is decoded from
  RX_E to RX_D, as the figure gives. Where the frame's terminate is the
  port's first written block, it was written as an idle (section 6.3) and
  the port stays in RX_C.

After the FIFO read, the 4:1 bank mux and a register stage, the block is
decoded to a word. In a start word the PCH is replaced by the standard
preamble (lanes 1 to 6 0x55, lane 7 0xD5).

6.5 Link status
---------------

A port's ``sts_link`` is set while its lane is enabled and locked, the lane's
slot counter is aligned and the port is enabled.

7. FIFOs and banking
====================

Each port has a 16-word FIFO in each direction. The macros are banked by
lane: the transmit macro of lane *L* holds the four ports of lane *L* at
addresses {port[1:0], pointer[3:0]}, and the receive macro likewise. A
partition holds 2 x ``LANES`` macros, 8 at ``LANES`` = 4, and the block 48.

Each transmit entry keeps three flags in flops beside its payload: the
control sync header, the all-idle flag and the start flag. A receive entry
keeps its block's class in three flops (section 6.4), one of which is the
control sync header. Pointers and
occupancy are flops too, so every scheduler decision reads flops only.

- A lane's transmit read and receive write touch only that lane's macro, so
  the fixed-latency paths have no bank mux.
- The MAC bus writes at most one word a cycle, so the transmit write ports
  never collide.
- The receive read toward the MAC goes through a 4:1 mux over the four
  receive macros, followed by a register stage before the decoder. That path
  has no latency bound.
- A MAC word for a port whose FIFO is full is discarded and pulses the lane's
  ``sts_tx_overflow``.

The macro's Liberty view is typical only (clock to output 218 ps, setup and
hold 50 ps), so it is derated by 10% at sign-off, and figures that depend on
it are estimates.

7.1 Register-file clock gates
-----------------------------

Each ``fifo_ram`` wrapper clocks its macro's ``rclk`` and ``wclk`` through a
clock gate of its own (``ram_clock_gate``, an ``ICGx4_ASAP7_75t_L``), so a
partition holds 16 of them. The macro's view charges energy on every edge of
either clock pin, whether or not the port is used, and at the workload each
pin is used in about one cycle in seven (section 7.2). A closed gate gives
the macro no edge, which has the same effect as a low enable, so the
function, the fixed latencies of section 8 and the interface timing are
unchanged. The table gives the enable of each gate.

.. table:: Enables of the register-file clock gates
   :widths: auto

   ====================== ======== ================================================= ==============================
   Gate                   Pin      Enable                                            Macro enable
   ====================== ======== ================================================= ==============================
   transmit read          ``rclk`` scheduler's registered read decision              the same signal
   transmit write         ``wclk`` a valid word for one of the lane's ports, from    the FIFO's write decision
                                   the encoder's output register                     (section 5.4)
   receive write          ``wclk`` receive FIFO's registered write                   the same signal
   receive read           ``rclk`` receive FIFO's registered read                    the same signal
   ====================== ======== ================================================= ==============================

A gate latches its enable while the clock is low, so the enable must settle
before the rising edge at the gate, which comes one gate delay ahead of the
edge at the macro pin. Three of the enables leave flops. The transmit write
enable does not. It is decided in the write cycle from the encoder's
registered word, the port's clear, the deletion rule and the full flag
(section 5.4), and that write takes place 4 cycles after the word is at the
top's ``mac_tx`` pins, with the port-clear boundary at the same cycle
("Jambiya-PCS ports and registers", sections 2 and 4). A register on the
write enable would move the write one cycle later. For a clear that applies
in cycle *T*, the word at the pins in cycle *T* − 4 would then reach the
FIFO in cycle *T* + 1, when the clear is already active, and would be
discarded where the interface notes have it written. The transmit write
therefore stays in its cycle. Its gate is enabled by the lane's valid word,
which comes from the encoder's register through a two-bit compare of the
port number and is a superset of the write, and ``wen_in`` stays the write
enable. A word that is deleted, refused by a full FIFO or discarded by a
port clear opens the gate and writes nothing.

While the read gate is closed, the macro's read data hold the last word
read. ``tx_output`` and ``rx_decoder`` register the read data in every cycle
but use them only after a read, as they did with ungated clocks, so a held
word is never taken for a new one.

Each gate drives a single macro clock pin of 25 fF through a short wire. The
tree builder does not buffer a net with one sink, so the gate's own drive
sets the edge at the pin. The macro's view is characterized for clock edges
from 9 to 227 ps, and 227 ps is its default largest input edge. The table
gives the rising delay and the output edge of the kit's LVT clock gates,
read from the SS Liberty view of the kit's sequential cells (0.63 V, 100 C)
by bilinear interpolation, for an input edge of 40 ps. The second load adds
10 um of wire at 0.173 fF/um (section 13.1), and the margin is taken at that
load. An input edge of 20 ps lowers each delay by 2 to 5 ps and changes no
output edge by as much as 1 ps.

.. table:: Clock gate driving one macro clock pin at SS
   :widths: auto

   ======== ============== ============== =============== =============== ==================
   Cell     Delay, 25 fF   Edge, 25 fF    Delay, 26.7 fF  Edge, 26.7 fF   Margin to 227 ps
   ======== ============== ============== =============== =============== ==================
   ICGx1    144 ps         291 ps         152 ps          311 ps          -84 ps
   ICGx2    84 ps          148 ps         88 ps           158 ps          +69 ps
   ICGx3    66 ps          101 ps         69 ps           108 ps          +119 ps
   ICGx4    59 ps          78 ps          61 ps           83 ps           +144 ps
   ICGx5    55 ps          65 ps          57 ps           69 ps           +158 ps
   ======== ============== ============== =============== =============== ==================

An ICGx1 exceeds the macro's limit on the pin alone. Drives 2 and 3 meet it,
but with less room for a longer wire and for sign-off's 5% OCV. An ICGx4
keeps the edge at about a third of the limit, and every gate is of that
drive. These figures come from the Liberty tables.

Sign-off's slew items hold the macro clock pins to Liberty's 320 ps, and its
clock slew counts flops alone, so none of its items judges the 227 ps. The
routed partition check of ``make signoff`` therefore reads the slew and the
arrival of every macro clock pin from the extracted layout at SS and FF. It
fails on a pin whose edge exceeds 227 ps, on a pin that arrives later than
the bound derived below at FF, and unless all 16 pins are among its sinks.
The flat clock check across the levels counts the 96 macro clock pins of the
block in the same way.

The offset of a macro clock pin is its late arrival less the mean late
arrival of the partition's flops at the same corner. A pin that arrives
late shortens its read path's setup at SS and asks more hold of its inputs
at FF, and an early pin does the reverse to its inputs' setup and to its
read data's hold. The table gives these budgets from sign-off's timing of
run 44.

.. table:: Timing at the macro pins, run 44
   :widths: auto

   ============================ ====== ========= ===================================================
   Path                         Corner Spent by  Least slack
   ============================ ====== ========= ===================================================
   Read data into flops, setup  SS     late pin  +556.4 ps (transmit), +207.6 ps or more (receive)
   Inputs, setup                SS     early pin +317.7 ps (``u_tx.g_lane[1]``, ``waddr_in[1]``)
   Read data into flops, hold   FF     early pin +159.4 ps (``u_tx.g_lane[1]``, ``read_data[46]``)
   Inputs, hold                 FF     late pin  +6.0 ps (``u_rx.g_lane[2]``, ``wdata_in[9]``)
   ============================ ====== ========= ===================================================

The receive figure is the worst slack of the bank mux's ends, whose worst
paths start at the decoder's select. The setup budgets and the read data's
hold exceed the partition's 50 ps skew, which holds every pin already, so
they need no bound of their own. The inputs' hold does. Each input needs
the macro's 50 ps hold and the 8 ps uncertainty after its launching flop's
clock, and repair pads every input estimated below the 10 ps margin, so the
hold that a late pin asks is seen on the estimate and made up there. An
input that the estimate leaves at or above the margin is not padded and
keeps its estimate less its loss (section 2.4). A pin late by *d* lowers the
estimates of all 78 inputs of its macro by *d*. It must not take an input
that loses more than the margin into the range from the margin to its loss,
where repair leaves it alone and extraction takes more than it holds.

On run 44, 21 of the partition's 624 macro inputs lost more than the margin,
all of them write data of the transmit macros, which each bit of the
encoder's payload register reaches in both stacks over one long net. With
every pin moved to the flops' mean, the lowest of them would be estimated at
23.29 ps at FF (``u_tx.g_lane[2].u_ram.u_macro/wdata_in[60]``, which lost
10.16 ps), and a late offset of more than 13.1 ps would take it into that
range, as larger offsets would take the other 20. Each macro clock pin is
therefore held to at most 13 ps after the flops' mean late arrival at FF.
An early pin only raises its inputs' estimates. At SS the offset enters the
setup budgets alone, so it is reported and not bounded. The bound rests on
run 44's losses and is derived again with the margins on release 1.6's
layout.

The table gives the first gated layout (run 38), whose spare clusters went
in after global placement, and the release layout (run 44). A late figure
is the timer's latest arrival, and an average figure is the middle of its
earliest and latest, which the skew takes. Run 38's late offsets were not
recorded.

.. table:: Macro clock pins on the routed layout
   :widths: auto

   ===================================================== ================== ================== ==============
   Figure                                                Run 38             Run 44             Limit
   ===================================================== ================== ================== ==============
   Largest edge at a macro clock pin, SS                 62.8 ps            62.9 ps            227 ps
   Macro clock pins from the flops' mean, late, FF       not recorded       -14.5 to +4.0 ps   at most +13 ps
   Macro clock pins from the flops' mean, late, SS       not recorded       -10.4 to +16.1 ps
   Macro clock pins from the flops' mean, average, SS    -2.6 to +2.7 ps    -6.9 to +17.3 ps
   Macro clock pins from the flops' mean, average, FF    -8.3 to -4.4 ps    -12.2 to +4.7 ps
   Skew in the partition, average, SS                    11.8 ps            28.3 ps            50 ps
   Latest arrival from the block's ``clk`` pin, SS       372.1 ps           385.4 ps           600 ps
   ===================================================== ================== ================== ==============

The largest edge of run 44 is at ``u_rx.g_lane[3].u_ram.u_macro/wclk``. Its
latest macro pins are the two of transmit lane 2 (``wclk`` at +16.1 and
``rclk`` at +15.5 ps late at SS, +4.0 and +3.4 ps at FF), whose gates joined
a leaf net of the tree.

The gates take no reset. The clock-gate wrapper of section 2.1 opens its
gate while the local reset is asserted, because a reset must reach the
flops behind it. The macros hold no state that a reset clears, because the
pointers, flags and occupancy of every FIFO are flops, and a core reset
empties the FIFOs by them whatever the macros hold.

The gates' test enable is ``scan_en``. In shift every macro is clocked. In
capture each gate follows its enable, which scan flops drive (the transmit
write's through the compare above).

7.2 Power at the workload
-------------------------

Sign-off takes power at TT from the routed netlist and its parasitics, with
the activity of the testbench's workload run, and adds the 2.0 mW that the
requirements assume for each register file with both ports active to what
the macro's Liberty view gives. The view charges 1.345 pJ on each rising and
each falling edge of ``rclk`` and ``wclk``, so an ungated pin takes
2 x 1.345 pJ x 1.125 GHz = 3.03 mW and the 16 pins of a partition 48.4 mW.
In release 1.4 (run 34) that was most of the partition's 79.5 mW and of the
block's 486.1 mW.

A gated pin takes an edge only in a cycle that uses it. At the workload each
port carries 39.0 Mblock/s in each direction, so a lane's macro is written
and read in 4 x 39.0 / 1125 = 13.9% of cycles in each direction, once in 7.2
cycles. The transmit write gate also opens for a deleted or refused word,
which the workload makes rare. The 16 gates of a partition add about
0.1 mW: each clock pin sees every edge, and each output switches its macro
pin and wire, about 30 fF at 0.7 V, only when open. The same 16 pins of
clock wiring no longer switch in closed cycles, which takes about 0.2 mW off
the clock tree.

The estimate below starts from run 34's sign-off figures and changes only
the terms that the gates change.

.. table:: Power at the workload, TT, in mW
   :widths: auto

   ======================================== ===================== =====================
   Part                                     Release 1.4, run 34   Release 1.5, expected
   ======================================== ===================== =====================
   Macro clock pins, 16 a partition         48.4                  6.7
   Macro, other pins of its view            1.2                   1.2
   Macro, 2.0 mW each (requirements)        16.0                  16.0
   Clock gates of the macros                --                    0.1
   Clock tree, flops and logic              13.9                  13.7
   Partition                                79.5                  37.7
   Top's own cells                          9.4                   9.4
   Block, six partitions and the top        486.1                 235.6
   ======================================== ===================== =====================

The sign-off goals of release 1.5 are 45 mW for a partition and 280 mW for
the block, which leave about 16% above the estimate for activity that it
does not count. The static IR drop is expected to fall about in proportion
to the current, to about 0.2% in the partition and 1.1% at the top, against
shares of 0.5% and 2.5%. Every figure here rests on the register file's
typical-only view and the requirements' flat figure, so all are estimates.

Sign-off measured 36.96 mW for a partition and 231.56 mW for the block on
release 1.5's layout (run 44), with static drops of 0.24% and 1.05%. Release
1.6 adds the step and wrap registers of the receive pacing, 20 flops for
each port and 320 in a partition, which load in every cycle. At run 44's
figure of 1.13 uW for each flop and 0.49 uW of clock tree for each sink,
they add about 0.5 mW to a partition.

The register files are clocked at the port rates, which do not depend on
the grade, so their power is the same at both grades. The flops and the
clock tree switch with the clock and take 1,250 / 1,125 = 1.11 times their
power at 1.25 GHz. The logic between the flops switches with the data, and
its power is kept. The table derives the figures at 1.25 GHz from run 44's
breakdown.

.. table:: Power at the workload in release 1.6, TT, in mW
   :widths: auto

   ======================================== ============ ============ ============
   Part                                     Run 44       1.125 GHz    1.25 GHz
   ======================================== ============ ============ ============
   Partition: clock tree                    3.43         3.59         3.99
   Partition: flops                         7.86         8.22         9.13
   Partition: logic                         2.43         2.43         2.43
   Partition: register files                23.25        23.25        23.25
   Partition                                36.96        37.49        38.80
   Top's own cells                          9.78         9.78         10.31
   Block, six partitions and the top        231.56       234.72       243.11
   ======================================== ============ ============ ============

The static drop follows the current, so it rises to about 0.25% in the
partition and 1.11% at the top at 1.25 GHz, within the shares of 0.5% and
2.5%. Sign-off measures power and drop at 1.125 GHz only (section 2), so
the figures at 1.25 GHz are estimates, like every figure that rests on the
register file's typical-only view.

8. Latency
==========

Both latencies are measured at the FIFO macros' ports, which the macro model
shows to the testbench and to the partition latency test. The transmit read
of a FIFO entry is the scheduler's registered decision, and the next block at
the lane port that carries the word read is its block. Blocks that do not
come from a FIFO (inserted idle, error and PCH blocks) have no read. A
receive write is timed from the latest data block at the lane port with the
same payload. Both benches fail when either latency exceeds its bound or
when no block was measured, and RTL assertions hold both pipeline depths.

The model records each port's enable and word at every rising edge of that
port's own clock pin, together with the simulation time of the edge. The
benches record the time of each rising edge of ``clk`` in the same package
and read the records at the following falling edge. An access counts for
the cycle that has just ended only when its time equals that of the bench's
last edge. A gated clock pin gives no edge in a cycle without an access, and
its record then keeps an older time, so an idle cycle is never taken for a
repeat of the last access. Both times are taken in the one package, in its
own time unit, so they are equal exactly when the edges fall in the same time
step, as gated and ungated edges do in RTL and in netlists without delays.
The configuration and deletion trials of the testbench read the FIFO writes
in the same way.

The table gives the figures measured by the sign-off command's simulator on
release 1.6's RTL with the mends of the lane and MAC ports (commits c9ca1e2
and b15cb96, runs 64 and 72, which gave the same figures), from the eight
testbench runs at 1.125 GHz and the two runs at the 1.25 GHz ratio, in which
a lane block comes every 8 cycles. The bounds are the same in cycles at both
grades. Release 1.5's figures (run 42) and release 1.3's (run 30) are given
for reference, from seven runs. The seven runs carry more blocks than in run
30 because the testbench gained release 1.4's register accesses.

.. table:: Latencies against their bounds
   :widths: auto

   ============================================== ======== ======= ======== ========= ==============================================
   Path                                           Bound    Lowest  Highest  Blocks    Measured by
   ============================================== ======== ======= ======== ========= ==============================================
   scheduler read decision to lane block at port  5 cycles 4       4        1,345,588 testbench, eight runs at 1.125 GHz, release 1.6
   scheduler read decision to lane block at port  5 cycles 4       4        107,963   testbench, two runs at 1.25 GHz, release 1.6
   scheduler read decision to lane block at port  5 cycles 4       4        1,069,650 testbench, seven runs, gated RTL, run 42
   scheduler read decision to lane block at port  5 cycles 4       4        1,526     partition latency test, gated RTL, run 42
   scheduler read decision to lane block at port  5 cycles 4       4        1,039,401 testbench, seven runs, release 1.3, run 30
   lane block at port to receive FIFO write       6 cycles 5       5        589,749   testbench, eight runs at 1.125 GHz, release 1.6
   lane block at port to receive FIFO write       6 cycles 5       5        83,318    testbench, two runs at 1.25 GHz, release 1.6
   lane block at port to receive FIFO write       6 cycles 5       5        517,891   testbench, seven runs, gated RTL, run 42
   lane block at port to receive FIFO write       6 cycles 5       5        948       partition latency test, gated RTL, run 42
   lane block at port to receive FIFO write       6 cycles 5       5        493,734   testbench, seven runs, release 1.3, run 30
   ============================================== ======== ======= ======== ========= ==============================================

9. Top level
============

9.1 Retiming
------------

Every MAC bus passes one register stage at the die's north edge in each
direction, in a band above its partition. The stage on the transmit side
passes a word only when the ``mac_tx_ready`` that it drives is high, and
counts the words that it refuses.

9.2 APB bridge and register bank
--------------------------------

The register bank is in the core clock domain and is reached from APB
through one bridge with a four-phase request and acknowledge handshake and
held address and data. An access takes 7 ``pclk`` cycles from its setup
phase to ``pready`` ("Jambiya-PCS ports and registers", section 3).

- While the core is in reset, the bridge completes every access with
  ``pslverr`` and no effect.
- An address with no register reads zero and completes with ``pslverr``.
- A write to ID completes with ``pslverr`` and no effect (section 9.3).
- A write to ``CORE_CLOCK`` while any port is enabled completes with
  ``pslverr`` and no effect (section 2.5).
- After a core reset the core side takes a new request only after it has
  seen the request low, so an access abandoned by the reset is not carried
  out late.

The bank holds per-port enable and speed, per-lane enable, live and sticky
link and lock status for all 96 ports and 24 lanes, sticky error flags, and
a refused-word counter for each partition. It is cut into six slices, one
above each partition, on a pipelined access bus from the bridge at the west
end. The bridge holds ID, SCRATCH and ``CORE_CLOCK``. SCRATCH and
``CORE_CLOCK`` are reset by the core reset and keep their values over an APB
reset. ``CORE_CLOCK`` runs
east through one register in each slice, and the return of every access
gathers whether any slice has a port enabled. The register map is in
"Jambiya-PCS ports and registers", section 3.

9.3 Reset values
----------------

Every port leaves reset disabled with its speed set to 2.5 Gb/s (PORT_CFG
reads 0x6), and sends no MAC word until software has set its speed and
enabled it. No port can then carry traffic at a speed that software has not
chosen, after power-up or after a core reset. Software must therefore write
the PORT_CFG of every port that it uses after each core reset. LANE_CFG still
resets to enabled.

``CORE_CLOCK`` resets to 0, the 1.125 GHz grade, on a core reset, so a part
run at 1.25 GHz needs it written after every core reset before a port is
enabled (section 2.5).

ID reads 0x50435304. Its low byte is the version, which tells software which
behaviour the block has. Version 4 has ``CORE_CLOCK``, and versions 3 and
below have no register at 0x00C and pace the receive side for 1.125 GHz
alone. ID is read-only, and a write to it completes with
``pslverr`` and changes no register. Release 1.3 read 0x50435302 and
completed a write to ID without an error. Release 1.1 reset PORT_CFG to 0x7
(enabled, 2.5 Gb/s) and read ID as 0x50435301, so its ports carried traffic
at 2.5 Gb/s from reset. The register map keeps release 1.3's values for
reference.

9.4 Builds and releases
-----------------------

``rtl/`` builds release 1.6 on every layer. Release 1.5 is rebuilt from its
commit caed93b, and carries release 1.4's function in its own source.
Release 1.4 was an engineering change of release
1.3's routed top in the metal layers alone (section 14.3). Its RTL was
``rtl/`` with a patch in ``eco/`` that make applied to a copy, and its
layout is release 1.3's with three spare cells rewired. Release 1.4 is
rebuilt from its commit d5d5d44, whose ``rtl/`` and ``eco/`` make it as
before. The table gives the function that each release carries and how it is
built.

.. table:: Function by build
   :widths: auto

   ============ ============ ================== ======================== ==================================
   Release      ID           PORT_CFG at reset  Write to ID              Built from
   ============ ============ ================== ======================== ==================================
   1.1          0x50435301   0x7                completes, no effect     commit 6017798, all layers
   1.2          0x50435302   0x6                completes, no effect     commit 424192c, ECO of release
                                                                         1.1's routed top
   1.3          0x50435302   0x6                completes, no effect     commit 02af4af, all layers
   1.4          0x50435303   0x6                ``pslverr``, no effect   commit d5d5d44, ECO of release
                                                                         1.3's routed top, metal only
   1.5          0x50435303   0x6                ``pslverr``, no effect   commit caed93b, ``rtl/``, all
                                                                         layers
   1.6          0x50435304   0x6                ``pslverr``, no effect   ``rtl/``, all layers, with
                                                                         ``CORE_CLOCK``
   ============ ============ ================== ======================== ==================================

10. Floorplan and clocking
==========================

The six partitions sit in one row along the die's south edge, 5 um above it,
with plain channels of at most 12 um between them. A north band holds the
retiming and register slices and a west region holds the APB bridge, the
reset synchronizers and the scan ports. MAC pins are on the north edge above
their partition, lane pins on the south edge below it, APB, scan and
``rst_n`` on the west edge, and ``clk`` enters at the southwest corner.

A partition's MAC pins run in bit order along its whole north edge on M5,
each transmit bit beside the receive bit of the same number, 0.968 um a
pair, and its configuration, status, reset and scan pins take the places
between them. The top's MAC pins stand at the same x, and each retiming
register is placed on its pin's x, so a MAC bit runs straight through the
band.

Inside a partition the eight macros stand in two stacks of four against its
west and east edges, pins facing inward. Lanes 0 and 1 use the west stack and
lanes 2 and 3 the east stack, with the transmit macros in the lower
positions next to the lane logic.

The clock trunk runs east along the south strip to the middle of the row and
branches with equal wire and buffers to the six partition clock pins, at the
middle of each partition's south edge. A partition holds its internal skew
to 50 ps, and the top holds the six partition pins and its own registers
within 30 ps, so the two add to less than the 80 ps and 100 ps limits.
Inside a partition the 16 register-file clock gates (section 7.1) stand
fixed beside their macros' clock pins, about 2.4 um from them. The tree
builder would put a buffer behind each gate, so the gates are held off
``clk`` while it builds the tree over the flops. Each gate is then joined to
the tree net within 50 um whose arrival, with the gate's own delay, lands its
macro pin nearest the mean late arrival of the flops at SS. The reach takes
in a net above the leaves for every gate, since a gate joined to a leaf
lands its pins after the flops. A late pin is
weighted twice, because it delays the read data and asks more hold of the
macro's inputs. The macro pins and the flops thus share one tree, and the
flow stops unless each gate is a clock gate of drive 4 or more that drives
its pin alone. The routed partition check then holds each macro pin to at
most 13 ps after the flops' mean late arrival at FF (section 7.1).
Insertion delay is limited to 600 ps from the ``clk`` pin to any flop or
macro clock pin.

Partitions route signals on M1 to M6, the top on M1 to M7, and M8 and M9
carry power. The static IR drop of 3% is shared as 0.5% inside a partition
and 2.5% at the top.

11. Size
========

The plan estimated about 26,000 cells a partition and 12,000 of the top's own,
about 168,000 in all. The first synthesis of the full RTL at commit 036198a gave the counts below,
buffers and ties included.

.. table:: Cell counts at the first synthesis
   :widths: auto

   ============================== ============ ============ ===============
   Level                          Planned      Measured     Flops
   ============================== ============ ============ ===============
   Partition, ``LANES`` = 4       26,000       28,219       6,942
   Top level, its own cells       12,000       6,540        2,086
   Block, six partitions and top  168,000      175,854
   ============================== ============ ============ ===============

``LANES`` = 3 would give about 21,200 cells a partition and 133,700 in all,
20% under the planned total, against 4.7% over it with ``LANES`` = 4. The
value stays 4, so the block keeps 96 ports, and the planned size is corrected
to the measured one: 28,200 cells a partition and 6,500 of the top's own. The
top is smaller than planned because its register bank holds only the
configuration and status bits of section 9.2, with no counters beyond the
refused-word counters. Placement adds taps, port buffers and repair buffers
(32,400 cells in a placed partition).

12. Frozen outline
==================

The RTL is frozen at commit 883c0f1. The outlines below are derived from the
measured cell areas at a starting utilization of 54% and are fixed from here
on.

.. table:: Frozen outlines
   :widths: auto

   ================= ================ ============ ====================================
   Level             Die, um          Area, um2    Derivation
   ================= ================ ============ ====================================
   ``pcs_partition`` 76.518 x 159.57  12,210       4,520 um2 of cells with their scan
                                                   twins and 1,873 um2 of macros at
                                                   53.9%, taps included
   ``pcs_top``       529.146 x 169.83 89,874       six partitions 88.128 um apart with
                                                   11.61 um channels, a 5.13 um south
                                                   strip, and a north band of 4.32 um
                                                   for the top's 1,021 um2 of band
                                                   cells
   ================= ================ ============ ====================================

The area column is the frozen limit. The top's die was first derived as
529.2 um wide, whose 89,874.04 um2 exceed it, so the east strip beyond the
last partition gave up one site (0.054 um). The die now covers 89,864.9 um2.

The top's band was first sized to 3.78 um (52% of band and west region) and
was raised by two rows to 4.32 um, because global routing overflowed over
the MAC buses and the new scan chains in the band. Its placement area then
starts at 46.6% (runs 64 and 72), below the 54% of the specification. Three further attempts
with the band sized for 54% (13 rows) still overflowed global routing: the
MAC retiming registers over their partition pins (3,144 tracks), the scan
links through the south strip (5,294), and the MAC pins spread along each
partition's north edge (4,547, and 3,197 with the HB delay cells allowed).
With the current cell rules, which free the HB cells for hold repair alone,
13 rows overflow by 3,499 tracks, and 14 rows (51.9%) by 634 tracks (run
22). At 13 rows the horizontal wiring of the register slices, the scan links
and the access bus, with the hold cells of the MAC inputs, needs more than
M2, M4 and M6 give, so the band keeps its rows and the miss is listed as
open. The top's aspect ratio is 3.12:1.

The die, core and partition origins above are committed as the floorplan's
inputs. The floorplan scripts report the utilization of a new netlist in
them, and the floorplan checks compare every layout with them.

13. Spare cells
===============

Both levels carry spare cells, so that a later logic fix can be made in the
metal layers alone. Spares are grouped in clusters, and every cluster holds
the cells below, all of them RVT and of ordinary drive. ASAP7 has no 2:1
multiplexer, so the XOR2 takes that place. The HB1xp67 is the delay cell with
which hold repair pads at the top, and adds about 14 ps at FF, so that a fix
can add hold delay without new cells.

.. table:: Contents of one spare cluster
   :widths: auto

   ========== ======================== ======================================
   Function   Cell                     Inputs
   ========== ======================== ======================================
   ``nand``   ``NAND2x1``              tie-high
   ``nor``    ``NOR2x1``               tie-low
   ``inv``    ``INVx1``                tie-low
   ``buf``    ``BUFx2``                tie-low
   ``ao21``   ``AO21x1``               tie-low
   ``xor``    ``XOR2x1``               tie-low
   ``hold``   ``HB1xp67``              tie-low
   ``flop``   ``DFFHQNx1``             D tie-low, CLK on ``clk``
   ``tiehi``  ``TIEHIx1``              none
   ``tielo``  ``TIELOx1``              none
   ========== ======================== ======================================

A cluster therefore has eight logic cells. The clusters of the top's south
strip leave out the flop and have seven (section 13.2). Every output is left
open. An instance is named ``spare_<area><index>_<function>``, for example
``spare_south04_hold``, so a script finds a cluster and its cells by name.
The areas are ``core`` in the partition and ``band``, ``west`` and ``south``
at the top.

.. figure:: images/pcs_partition_spares.png
   :width: 40%

   Spare clusters of the partition, marked in green on its routed layout.

.. figure:: images/pcs_top_spares.png

   Spare clusters of the top, in the north band, the west region and the
   south strip.

13.1 Count and spacing
----------------------

The rule has two parts. The spare logic cells of an area are at least 1% of
its own standard cells, counted without fill, taps and spares when the
spares go in, and every placed cell lies within a Manhattan distance D of a
cluster's centre.

D is set by the wire that a fix adds. A spare is reached from the net that
it cuts into and drives a load on the far side, so its wires come to at
most 2D. The added delay of a wire of length L driven by an x1 spare is
R c L + r c L\ :sup:`2` / 2, with R = 7.2 kOhm (the largest drive
resistance of the x1 spares at SS, AO21x1 at light load), and r =
0.0323 kOhm/um and c = 0.173 fF/um from the platform's signal wire
estimate. The fix may take 7.5% of the 888.9 ps period (66.7 ps) from the
path that it changes. L = 48 um gives 59.9 ps + 6.5 ps = 66.4 ps, so D is
24 um.

An area of W by H with N own cells and k logic cells a cluster then takes
its clusters as follows. The share asks for at least ceil(0.01 N / k)
clusters. A grid of c columns and r rows puts each cluster at the centre of
its grid cell, so no point of the area lies farther than
(W / c + H / r) / 2 from a cluster, and the distance asks for that to be at
most D. The grid takes the fewest clusters that meet both, and of equal
counts the one whose pitch is nearest to square. The share of spare logic
cells is then k c r / N, and the largest distance is that of the grid.

The band and the south strip are less than 2D high, so one row serves them,
and the distance asks for c = ceil(W / (2D - H)) columns, which is 13 for
both (528.1 / 43.7 and 528.1 / 43.4). Their share asks for fewer, so the distance
governs, and the share comes out above 1%. In the partition the distance
alone asks for 21 clusters (3 by 7, 23.9 um), and the share for 38, so the
share governs. The fewest grid of at least 38 clusters within D is 2 by 19.

The table gives each area's figures at the placement of run 40 (partition)
and run 41 (top), and the largest distance that the spare report measured
on their routed layouts. The measured distance can exceed the grid's by about
0.1 um, because the cells of a cluster take free sites round its grid point
(section 13.2) and the report measures to their centre.

.. table:: Spare clusters by placement area
   :widths: auto

   ================== ============ ========== ======== =========== ======== ============= ======= ============= =========
   Area               Size, um     Own cells  By share By distance Grid     Pitch, um     Share   By grid, um   Measured
   ================== ============ ========== ======== =========== ======== ============= ======= ============= =========
   Partition core     75.4 x 158.5 29,895     38       21          2 x 19   37.7 x 8.3    1.02%   23.0          23.1
   Top north band     528.1 x 4.32 7,521      10       13          13 x 1   40.6 x 4.32   1.38%   22.5          22.6
   Top west region    5.8 x 32.4   604        1        1           1 x 1    5.8 x 32.4    1.32%   19.1          18.5
   Top south strip    528.1 x 4.59 3,282      5        13          13 x 1   40.6 x 4.59   2.77%   22.6          22.4
   ================== ============ ========== ======== =========== ======== ============= ======= ============= =========

A partition therefore holds 38 clusters (380 cells, 304 of them logic) and
the top 27 clusters (257 cells, 203 of them logic). On the release layout
(run 44) the spare report measured 23.0 um in the partition and 22.7, 18.6
and 22.5 um in the band, the west region and the south strip, with routed
shares of 0.95% (304 of 31,961 own cells) and 1.59% (203 of 12,737). Repair and the clock tree
add cells after the spares, so the routed share is lower: 304 of 32,438 own
cells (0.94%) in the partition and 203 of 13,079 (1.55%) at the top, whose
channels count among its cells. The channels between the partitions get no
cluster. Their few cells (38 on run 41, clock repeaters and buffers) lie up
to 89.1 um from one, and the spare report gives that distance without
holding it to D.

In every area the spare report finds at least one cluster within D of every
cell, but not two. A fix of up to one cell of each function can therefore be
made anywhere within D, and a larger one, or a second fix at the same place,
draws on clusters beyond D. The only fix so far (release 1.4) used three
cells of one cluster.

The share and D rest on these grounds. The 1% is a customary starting figure
for metal-fix spares and was not set from a measured need. The 7.5% rests on
the setup slack of the released layout. On run 30 every end of the top and
all but 10 of the partition's 15,006 ends had more than 66.7 ps of setup at
SS. The ten are the four lanes' CRC match paths (+32.8 to +49.8 ps) and six
ends of the receive scheduler (+54.1 to +65.7 ps), and a fix on one of them at
the full distance would fail setup. On the worst of them a fix must stay
within about 12 um of its cluster.

13.2 Flow
---------

Spares are placed after detailed placement, into the free sites of the
rows. The placement hook builds each cluster at its grid point and then
moves every spare cell to the nearest run of free sites, so no placed cell
moves for the spares, and the placement check must pass afterwards. On run
40 the placed partition and the placed top were equal, cell for cell and
site for site, to a placement of the same netlist without spares, and the
placement estimate of setup was the same. A grid point that falls on an SRAM
moves 2 um beyond the nearest edge of the macro first. Spares never count
towards the starting utilization, which is measured on the netlist. The
placed and routed checks give utilization without them and, beside it, with
them, and leave them out of the SLVT share.

Up to release 1.4 the clusters went in after global placement and were
legalized with the rest. With the same netlist the partition's worst setup
slack then fell from +51.4 ps (run 25) to +32.8 ps (run 30), a loss that came
through the repair's choices, since the cells kept their places (run 32).

.. figure:: images/pcs_partition_worst_path.png
   :width: 360

   Routed partition of runs 64 and 72 with the cells of sign-off's worst setup path,
   in the receive scheduler's rate accumulator, and the spare clusters
   marked.

The combinational spares and the tie cells are marked don't-touch, so
repair leaves them alone. The spare flops are not, because the tree builder
passes over a sink that may not be touched. Their clock pins are on ``clk``
before the tree is built, so every spare flop hangs on the tree from the
start, and at the top the trunk script moves them onto the band feeds with
the band's other registers. The clock arrival tables and skew figures of
both levels count them as sinks.

The clusters of the south strip hold no flop. The strip has no register and
no leaf of the tree, and its flops would reach the band feeds only through
the channels. On run 40, with 13 flops there, the tree builder balanced them
with the band and put the whole band later, so the top's mean clock arrival
at SS rose to 367.6 ps from 324.7 ps without them (run 41). The flat timing
then read 59.0 ps of skew across the hierarchy and -4.6 ps of port hold at
FF, against 45.8 ps and +12.7 ps without them.

Spare flops are plain flops and on no scan chain. A flop on a chain would
have to be cut out of it and the chain closed again before a fix could use
it, which is more than a metal change should touch. Its D is tied low and
its output is open, so it holds a constant that nothing reads. The scan
shift bench counts them apart from the chains.

The placed netlist is proved equal to the synthesized one register by
register. The spare flops have no twin in the synthesized netlist and no
reader, so they stay unpaired, and the proof is accepted only when the
unpaired registers are exactly the spare flops.

13.3 Open
---------

Release 1.4 left three changes of the spares for this spin, and release 1.5
makes all three (runs 40 and 41). The clusters go into free sites after
detailed placement, every cluster holds an HB1xp67, and the top's south
strip has 13 clusters, without flops, that bring each of its cells within D.

The clusters are part of the base layers, so a metal-only release keeps them
as they are. These items are open for the next full-layer spin.

* Fix size. The 1% share is not derived from a measured need, and every area
  has only one cluster within D of its worst-placed cell. In the partition
  the 2 by 19 grid leaves 1.0 um between the grid's distance and D, and
  0.9 um on the routed layout of run 40. A 3 by 13 grid would take one
  cluster more and bring the largest distance to 18.7 um.
* Setup slack. D rests on release 1.3's sign-off slack. The ends of release
  1.5's signed-off layout (run 44) with less than 66.7 ps of setup were not
  counted.
* Channels. The channels between the partitions get no cluster, and their
  cells lie up to 89.1 um from one (run 41).
* South strip flops. A fix in the strip that needs a register reaches a band
  flop at about 160 um, beyond 2D.
* Utilization with spares. The top's floorplan check counts the strip's
  spare cells in the band and west region's utilization with spares (46.9%
  on run 41).

14. Engineering changes
=======================

A change to a released block in the metal layers alone is made on a copy.
``rtl/`` and ``tb/`` then stay as released, so that make still rebuilds the
released databases, and the change lives as patches in ``eco/`` that make
applies to a copy of both. The patched RTL is synthesized with the base's
script and settings, and the equivalence checker compares that netlist with
the base's, register by register, to list the registers whose next state
changes. The gates of the change are then bound to placed spare cells in a
binding file in ``eco/``, which names every rewired pin with its old and new
net, and the ECO script rewires the routed base top from that file alone.
Releases 1.5 and 1.6 are built on every layer and have no such change, so
``eco/`` is absent. The method is kept for the next metal-only change.
Release 1.4's scripts for it are those of commit d5d5d44, which rebuilds
release 1.4, and they are not part of later commits.

14.1 Metal-only changes
-----------------------

A metal-only change adds, removes, moves and resizes no cell and leaves the
fill as it is, so every base-layer mask is reused. Spare cells, tie cells
and placed logic are only rewired. A spare that the change uses has every
input on a net of the design, and a spare that it leaves unused keeps its
ties.

Only the nets whose pins change are routed again, on M1 to M3, so that the
masks of V0 and from V3 up stay those of the base. A net that loses a pin
loses its wires and is routed anew. A net that only gains a pin keeps its
wires, and a branch joins the new pin to the old pin nearest it. The router
works on a scratch copy of the layout in which every other wire near the
changed nets is a blockage, so it moves no neighbour, and the new wiring is
then spliced into the rewired layout. After the splice the whole top is
checked for wiring faults and by OpenROAD's design rule check. The change
has a sign-off configuration of its own, which holds the placement, the
clock tree, the base layers and those layers frozen against the base.

14.2 Rerouted nets
------------------

The bound on rerouted nets is three times the number of nets whose pins the
binding file changes, counting every old and new net once. Each of those
nets is rerouted, and the router may move the neighbours that its new wires
cross. The engineering change of release 1.2 rerouted 634 nets for 432 whose
pins changed, 0.47 neighbours for each, over a patch that was spread along the
band. A change of a few gates in one cluster has its new wires in a few
routing windows, where each window holds tens of nets, so two neighbours for
each changed net are allowed.

14.3 Release 1.4
----------------

Release 1.4 changed two registers of the bridge's core side. The error of a
reply gained ``select_id & command_write``, so a write to ID completes with
``pslverr``, and bit 0 of the reply data gained ``select_id``, so ID reads
0x50435303. The table gives the three spares of the west cluster that made
the change, with the nets on their pins in the binding file of commit
d5d5d44. The error term's next-state gate and the data bit's next-state gate
read the spares' outputs in place of release 1.3's terms.

.. table:: Spare cells of release 1.4
   :widths: auto

   ===================== ========== ================================================== ======================
   Spare                 Function   Inputs                                             Output
   ===================== ========== ================================================== ======================
   ``spare_west00_ao21`` AO21x1     ``select_id``, ``command_write``, release 1.3's    ``eco_reply_error``
                                    error term
   ``spare_west00_inv``  INVx1      release 1.3's data bit 0                           ``eco_reply_data0_n``
   ``spare_west00_nand`` NAND2x1    ``eco_reply_data0_n``, inverted ``select_id``      ``eco_reply_data0``
   ===================== ========== ================================================== ======================

The binding changed the pins of ten nets, so the bound on rerouted nets was
30. The figure shows the three spares and the wiring that the change added
to the changed nets (nine of the ten, since the tie-high net only lost its
pins). Wiring that those nets kept from release 1.3 is not drawn, and a
piece that the change joined to an old one is drawn over its new length
alone.

.. figure:: ../runs/images/34_pcs_top_metal_eco.png
   :width: 360

   West region of release 1.4's rewired top, drawn from run 34's build, with
   the three spares of the binding in green and the added wiring in yellow.

Releases 1.5 and 1.6 carry the same function in the bridge's RTL
(``bridge_core``) and are built on every layer, so they have no rewired
spares.

14.4 Open for the next metal-only change
----------------------------------------

Release 1.4's layout stays as it is. These items are open for the next
metal-only change.

* Splice. ``flow/pcs_top_eco/held_wires.py`` at commit d5d5d44 (291 lines)
  writes the scratch layout and splices the new wiring into the rewired top
  as DEF text, which the ECO's last session reads back. The masks record
  reads the drawn shapes of both tops with the DEF parser that it imports
  from that script, so it is not independent of the splice. The next change
  writes its wires through the database, and takes the changed masks from
  sign-off's frozen check or from a reader that the splice does not use.
* DRC windows. The deck runs on windows that sign-off picks from a seed.
  In run 34 every shape that the ECO added lay in a checked window, but this
  was worked out once by hand from the masks record and the DRC window
  record, and no target repeats it. The next change records which of its
  shapes lie in checked windows, and has the deck run on windows that cover
  them all.
* Bound on rerouted nets. Section 14.2 allows two neighbours for each
  changed net, while the method of section 14.1 holds every other wire as a
  blockage and moves none. In run 34 the scratch layout held 36,180 shapes
  of other wires, the router moved none of them, and 10 nets were rerouted
  against the bound of 30. The factor rests on release 1.2's change, whose
  routing moved neighbours (section 14.2). The next change gives the reason
  for the factor, or bounds the rerouted nets at the nets that the binding
  changes.
* Rule check under OpenROAD. The ECO stage stops on any marker of OpenROAD's
  ``drt::check_drc`` (``flow/pcs_top_eco/metal_eco.tcl`` at commit d5d5d44).
  In run 36 OpenROAD's own reading of that check gave 99 markers on release
  1.4's base top, which the change does not touch, and the same set on the
  rewired top, while the layout tool's reading of the same check gave none.
  Run under OpenROAD, the stage would therefore stop on wiring that the
  change never touched. The next change fails the stage only on markers that
  the base top lacks, or that touch a rerouted net.

15. Timing at 800 ps
====================

The 1.25 GHz grade times every level in ``func_1g25``, whose constraints
are those of ``func`` with the period at 800 ps. Every budget and
uncertainty is the same in both modes, so each setup slack at 888.9 ps
exceeds the one at 800 ps by exactly 88.9 ps, and hold does not depend on
the period. A layout that closes in ``func_1g25`` therefore closes in
``func`` too. The make variable ``FLOW_MODE`` names the mode to which
synthesis, placement, repair and routing work, and flat timing follows it.
Its default, ``func``, builds at 888.9 ps, and ``FLOW_MODE=func_1g25``
builds at 800 ps. The partition's timing views serve both modes, because
sign-off picks a block's views by corner.

Both levels are built at 888.9 ps. After the clock tree, every end with
less setup slack there than a margin (``SETUP_SWAP_MARGIN``) is sped up by
threshold swaps alone, which keep each cell's footprint and cost no area,
and no later repair changes a threshold. An end that swaps cannot bring to
the margin does not stop the swaps on the others. The margin is 90 ps at
both levels, so the ends are repaired toward 798.9 ps by the layout tool's
estimate after the tree. Sign-off read the lane decoder's CRC cone 8 to
13 ps faster than that estimate (runs 60 and 63), which covers the 5 ps
margin of the partition views' minimum period (DR-16). At a margin of
60 ps the top's own paths had met 800 ps by 17.7, 7.1 and 17.5 ps in runs
60, 63 and 64 only through the later repairs, and missed by 7.8 ps in run
71. A setup margin of 60 ps in the ordinary repair reached the same
partition ends by rebuilding logic, for about 30 um2 more cell area.

The layout is timed with ``scan_en`` free, so that repair sees the shift
paths into the scan inputs, and their hold, beside the mission paths.
Sign-off holds ``scan_en`` at 0 in ``func`` and ``func_1g25`` and times its
own paths for setup in ``shift`` alone, where the tester takes 2,000 ps of
the 5,000 ps period. The top's layout gives those paths the same 3,000 ps
after its own 100 ps at the port, so that its repair no longer sizes the
east end's scan-enable wiring and flops for the mission period (review
row R-110).

15.1 Layout figures
-------------------

The table gives sign-off's setup figures at SS of release 1.6's layout
(run 72) in both modes.

.. table:: Setup at SS, run 72
   :widths: auto

   ============================================ ============ ============
   Figure                                       ``func``     ``func_1g25``
   ============================================ ============ ============
   Partition worst slack                        +128.0 ps    +39.1 ps
   Top worst slack                              +121.3 ps    +32.4 ps
   Minimum period of each partition view                     765.5 ps
   ============================================ ============ ============

The minimum period that a partition view carries is the layout tool's own
worst path through the routed partition, on its own extraction, and the
top's sign-off reads it at each partition clock pin. On the layout of run
54 that timing read the CRC cone 14 ps slower than sign-off: about 7 ps
came from the extraction and 7 ps from the delay of one AO32 stage. Run
72's view, run 64's partition, leaves 34.5 ps at 800 ps, and the
partition 39.1 ps.

15.2 Cones
----------

Run 46 built release 1.6's RTL, with release 1.5's pipeline, through the
final layout of both levels once at 800 ps and once at 888.9 ps, without
the threshold swaps. Built at 800 ps it met every cone with +23.1 ps, for
1% more cell area in the partition. The table groups the paths of both
trial layouts by cone, from the register group that starts them to the one
that ends them, with the worst slack at 800 ps
and the cells on that path, the launching register left out. Fixed-cycle
paths are those whose cycle the interface notes fix: transmit slot to lane
block, receive pins to FIFO write and ``mac_tx`` pins to transmit FIFO
write. They take no further stage. The receive read toward the MAC has no
latency bound and may take stages.

.. table:: Cones with the least setup slack at 800 ps
   :widths: auto

   ================================================== ========= ================ ============== ==============
   Cone                                               Level     Path             Built at       Built at
                                                                                 800 ps         888.9 ps
   ================================================== ========= ================ ============== ==============
   lane descrambler to lane decoder CRC match         partition fixed cycle,     +23.1 ps, 18   -68.2 ps, 16
                                                                receive pins to
                                                                FIFO write
   receive choice to receive FIFO occupancy           partition receive read     +100.8 ps, 16  -64.4 ps, 16
                                                                toward the MAC
   transmit encoder port to transmit FIFO occupancy   partition fixed cycle,     +92.9 ps, 14   -40.9 ps, 16
                                                                ``mac_tx`` pins
                                                                to FIFO write
   receive rate wrap to rate accumulator              partition receive read     +28.9 ps, 21   -38.7 ps, 21
                                                                toward the MAC
   receive rate accumulator to itself                 partition receive read     +32.6 ps, 22   -17.3 ps, 23
                                                                toward the MAC
   lane decoder slot to receive FIFO write            partition fixed cycle,     +142.5 ps, 11  -17.1 ps, 14
                                                                receive pins to
                                                                FIFO write
   receive choice to receive FIFO read pointer        partition receive read     above +150 ps  -9.5 ps, 18
                                                                toward the MAC
   lane decoder PCH port to idle and drop flags       partition fixed cycle,     +115.8 ps, 12  -7.1 ps, 12
                                                                receive pins to
                                                                FIFO write
   receive rate accumulator to due bit                partition receive read     +46.8 ps, 22   -1.0 ps, 23
                                                                toward the MAC
   ``lane_rx_valid`` pins to partition pins           top       fixed cycle,     +51.1 ps, 2    +34.3 ps, 1
                                                                receive pins to
                                                                FIFO write
   ``lane_rx_valid`` pins to lane input register      flat      fixed cycle,     +54.2 ps, 8    +28.5 ps, 5
                                                                receive pins to
                                                                FIFO write
   ``mac_tx_data`` pins to retiming register          top       fixed cycle,     +64.9 ps, 4    +69.8 ps, 4
                                                                ``mac_tx`` pins
                                                                to FIFO write
   ================================================== ========= ================ ============== ==============

15.3 Fixes
----------

Run 72's layout meets every cone at 800 ps. A cone that a later layout or
sign-off reads below its margin is fixed at its cause, in the order below,
and a stage is added only on the receive read toward the MAC. No multicycle
path is set on a ``clk`` path, and the SLVT share stays under the
specification's 35% at each level.

* CRC match. The CRC-8 of the packet control header is written as a loop
  over the header bits, and synthesis keeps it as a chain of 12 XOR gates
  between the descrambler's output register and the match register. Each
  CRC bit is the parity of a fixed set of the 48 header bits, inverted or
  not, so it is written as the XOR reduction of the header under a constant
  mask, a balanced tree of at most six levels. The descrambler and the
  decoder of a lane are then placed side by side, and SLVT cells take what
  remains. The path keeps its cycle.
* Lane decoder and receive FIFO write. The receive FIFO's accept selects
  the port's occupancy by the decoder's binary slot number, and the PCH
  checks reach each port's idle and drop flags through a decode of that
  number. A one-hot slot register beside the binary one, and a registered
  full flag for each port as the transmit FIFO already keeps, leave an AND
  gate in front of each port's update. These paths keep their cycle.
* Transmit FIFO occupancy. The encoder's port number is decoded in the
  write cycle before each port's occupancy counts up or down. The encoder
  registers the port one-hot beside its number, and the path keeps its
  cycle.
* Rate accumulator. The accumulator's next value waits for the borrow of
  its subtraction, which selects between the two 16-bit results. Held as
  its value less the port's step, the counter's wrap decision is its own
  sign bit, a flop, and the next value is one addition of the wrap or the
  negated step that this flop selects. The rate tick is then that flop, in
  the same cycle as before. A port's restart loads the negated step of its
  new speed. Should the cone still be short, the due bit may be registered
  once more, which delays each port's pacing by one cycle and changes no
  rate.
* Receive choice, occupancy and read pointer. The decision stage muxes the
  chosen port's flags by its binary number, and its read then decodes that
  number again for each port's occupancy and read pointer. Both take the
  one-hot pick that the choice stage already registers beside the number,
  which leaves an AND-OR selection and an AND gate in front of each port's
  update. A stage may then be added between the decision and the FIFO
  read, provided that a choice never sees the occupancy of a port from
  before its own last read. The port read in the cycle before is then left
  out of the choice beside the port under decision, which is left out now.
* Port paths. The lane and MAC pins pass the top's port buffers and the
  retiming band on their way to the first register, and keep their cycle.
  They are fixed by placement (port buffer, repeater and register on the
  pin's column) and then by threshold voltage.
