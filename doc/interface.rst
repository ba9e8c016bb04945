..
   ---------------------------------------------------------------------------
   interface.rst : ports, registers and access rules
   ---------------------------------------------------------------------------

==========================================
Jambiya-PCS ports and registers
==========================================

1. Ports of the partition
=========================

``pcs_partition`` has the ports below for ``LANES`` = 4. Every port is
synchronous to ``clk`` and is sampled or driven by a register next to the
partition's edge, except the test ports.

.. table:: Ports of pcs_partition
   :widths: auto

   ======================== ===== ======= =================================================
   Port                     Dir   Width   Function
   ======================== ===== ======= =================================================
   ``clk``                  in    1       core clock
   ``rst_n``                in    1       synchronous reset, active low, from the top
   ``mac_tx_valid``         in    1       a word is on the bus
   ``mac_tx_port``          in    4       port of the word (0 to 15)
   ``mac_tx_data``          in    64      word data, lane 0 in bits 7:0
   ``mac_tx_ctrl``          in    8       control flag of each lane
   ``mac_tx_ready``         out   1       high when the partition takes words
   ``mac_rx_valid``         out   1       a word is on the bus
   ``mac_rx_port``          out   4       port of the word
   ``mac_rx_data``          out   64      word data
   ``mac_rx_ctrl``          out   8       control flag of each lane
   ``lane_tx_data``         out   264     block of lane *n* in bits 66n+65:66n
   ``lane_tx_valid``        out   4       block of lane *n* is valid
   ``lane_tx_ready``        in    4       slot pulse of lane *n*
   ``lane_rx_data``         in    264     received block of lane *n*
   ``lane_rx_valid``        in    4       received block of lane *n* is valid
   ``lane_rx_slip``         out   4       shift lane *n*'s alignment by one bit
   ``cfg_core_clock``       in    1       core clock grade: 0 for 1,125 MHz, 1 for 1,250 MHz
   ``cfg_port_enable``      in    16      port enable
   ``cfg_port_speed``       in    32      speed of port *p* in bits 2p+1:2p
   ``cfg_lane_enable``      in    4       lane enable
   ``sts_block_lock``       out   4       lane *n* is in block lock
   ``sts_link``             out   16      link of port *p*
   ``sts_crc_error``        out   4       pulse: PCH with a bad CRC-8 on lane *n*, once
                                          for each start word, at its first copy
   ``sts_slot_error``       out   4       pulse: PCH port ID differs from its slot
   ``sts_start_error``      out   4       pulse: start in lane 4 from the MAC
   ``sts_tx_overflow``      out   4       pulse: MAC word for a full transmit FIFO
   ``scan_en``              in    1       scan shift enable
   ``test_mode``            in    1       test mode
   ``scan_in``              in    8       scan chain inputs
   ``scan_out``             out   8       scan chain outputs
   ======================== ===== ======= =================================================

Speed codes are 0 for 10 Mb/s, 1 for 100 Mb/s, 2 for 1 Gb/s and 3 for
2.5 Gb/s. The status pulses last one cycle for each event, and the lane of a
transmit event is the port's lane. ``cfg_core_clock`` sets the modulus of the
receive rate counters and may change only while every port of the partition
is disabled.

2. Ports of the top level
=========================

``pcs_top`` repeats each partition bus six times, partition *k* in slice *k*
counted from the least significant end. Widths below are for the whole
block.

.. table:: Ports of pcs_top
   :widths: auto

   ================================== ===== ======= ========== ==========================================
   Port                               Dir   Width   Edge       Function
   ================================== ===== ======= ========== ==========================================
   ``clk``                            in    1       southwest  core clock, 1.125 GHz
   ``rst_n``                          in    1       west       core reset, active low, asynchronous
   ``pclk``                           in    1       west       APB clock, 100 MHz
   ``presetn``                        in    1       west       APB reset, active low, asynchronous
   ``paddr``                          in    12      west       APB address
   ``psel``, ``penable``, ``pwrite``  in    1 each  west       APB control
   ``pwdata``                         in    32      west       APB write data
   ``prdata``                         out   32      west       APB read data
   ``pready``, ``pslverr``            out   1 each  west       APB response
   ``mac_tx_valid``                   in    6       north      one for each partition
   ``mac_tx_port``                    in    24      north      4 bits a partition
   ``mac_tx_data``                    in    384     north      64 bits a partition
   ``mac_tx_ctrl``                    in    48      north      8 bits a partition
   ``mac_tx_ready``                   out   6       north      one for each partition
   ``mac_rx_valid``                   out   6       north
   ``mac_rx_port``                    out   24      north
   ``mac_rx_data``                    out   384     north
   ``mac_rx_ctrl``                    out   48      north
   ``lane_tx_data``                   out   1584    south      264 bits a partition
   ``lane_tx_valid``                  out   24      south
   ``lane_tx_ready``                  in    24      south
   ``lane_rx_data``                   in    1584    south
   ``lane_rx_valid``                  in    24      south
   ``lane_rx_slip``                   out   24      south
   ``scan_en``, ``test_mode``         in    1 each  west
   ``scan_in``                        in    16      west
   ``scan_out``                       out   16      west
   ================================== ===== ======= ========== ==========================================

Global port *g* is port *g* mod 16 of partition *g*/16, and global lane *m*
is lane *m* mod 4 of partition *m*/4.

The MAC buses pass one register stage at the top in each direction, so a word
at the ``mac_tx`` pins reaches the partition one cycle later and a word from
the partition reaches the ``mac_rx`` pins one cycle later. Lane ports connect
straight to the partitions.

A MAC word is written to its transmit FIFO 4 cycles after it is at the
``mac_tx`` pins. The receive FIFO takes a block 4 cycles after it is at the
``lane_rx`` pins and writes its macro one cycle later.

3. Registers
============

The registers are 32 bits wide and word aligned on ``paddr[11:2]``. Bits not
listed read zero and ignore writes. RW registers read back what was written,
RO registers ignore writes, and W1C bits clear where a one is written. ID is
the exception: a write to it completes with ``pslverr`` and has no effect.
The table gives each register with its reset value in release 1.6. The
column of release 1.3 gives its reset value as a reference only.

.. table:: Register map
   :widths: auto

   ============================= ========== =========== ======================= ===============================================
   Address                       Name       Reset       Release 1.3, reference  Fields
   ============================= ========== =========== ======================= ===============================================
   0x000                         ID         0x50435304  0x50435302              RO: block identifier and version; a write
                                                                                completes with ``pslverr``
   0x004                         SCRATCH    0           0                       RW: 32 bits with no effect
   0x00C                         CORE_CLOCK 0           none                    RW: bit 0 core clock grade, 0 for 1,125 MHz
                                                                                and 1 for 1,250 MHz; a write while any port
                                                                                is enabled completes with ``pslverr``
   0x100 + 4 *g* (*g* 0 to 95)   PORT_CFG   0x6         0x6                     RW: bit 0 enable, bits 2:1 speed
   0x280 + 4 *m* (*m* 0 to 23)   LANE_CFG   0x1         0x1                     RW: bit 0 enable
   0x300 + 4 *g*                 PORT_STS   0           0                       bit 0 link (RO), bit 1 link lost (W1C)
   0x480 + 4 *m*                 LANE_STS   0           0                       bit 0 lock (RO); W1C: bit 1 lock lost, bit 2
                                                                                PCH CRC error, bit 3 slot error, bit 4 start
                                                                                error, bit 5 transmit overflow
   0x500 + 4 *k* (*k* 0 to 5)    TX_REFUSED 0           0                       bits 15:0: words refused at partition *k*'s
                                                                                ``mac_tx`` pins, saturating; a write clears
   ============================= ========== =========== ======================= ===============================================

Every port leaves reset disabled, so no port carries traffic until software
has written its PORT_CFG, after power-up and after every core reset. The
version byte of ID (bits 7:0) is 4 in release 1.6, which adds CORE_CLOCK.
Releases 1.4 and 1.5 read 3 there, release 1.3 read 2 and completed a write
to ID without an error, and release 1.1 read 1 and left its ports enabled at
reset (PORT_CFG 0x7). Address 0x008 has no register.

CORE_CLOCK tells the receive rate counters the core clock's frequency, so
that each port is paced toward the MAC at its nominal rate (specification,
section 6). It must match the clock that the part runs at. A core reset
returns CORE_CLOCK and SCRATCH to 0, like every PORT_CFG, and an APB reset
alone keeps their values.
A write to CORE_CLOCK is refused, with ``pslverr`` and no effect, when any of
the 96 PORT_CFG enable bits is set. The enable bits are sampled while the
write is on the access bus, after every earlier access has completed, so the
outcome follows from the last PORT_CFG writes before it. An accepted write
applies in every partition before its ``pready``. Every access to
CORE_CLOCK, a refused write included, takes 7 ``pclk`` cycles.

A write to ID completes with ``pslverr`` after the same 7 ``pclk`` cycles as
any other access, and changes no register. A read of ID right after it, and
every access after an error, completes normally. An address with no register
reads zero and completes with ``pslverr``, as before.

Sticky bits are set by the event in the partition's status outputs and by a
fall of the live bit (link lost, lock lost). ``paddr[1:0]`` is ignored, so a
misaligned address reaches the word that contains it. ``prdata`` is not
defined on a write. An access takes 7 ``pclk`` cycles from the setup phase
to ``pready``, and one refused while the core is in reset takes 3.

A write to PORT_CFG applies in partition *k* from the ``clk`` cycle that
begins at the (6 + *k*)-th rising edge of ``clk`` after the first rising edge
of ``pclk`` at which ``psel`` and ``penable`` are both high. A write to
LANE_CFG applies in the same cycle. A real synchronizer can add one cycle, and
the testbench keeps that ``pclk`` edge off the ``clk`` edges so that the count
is exact.

A change of a lane's enable clears each of its transmit ports as a change of
the port's enable does: the FIFO is emptied, MAC words are discarded, and no
PCH idle packet is sent while the lane is disabled. On receive, a disabled
lane holds its block lock in reset, so LANE_STS lock reads 0 and lock lost is
set at the disable, and its ports' FIFOs are emptied.

4. Outcomes where requests meet
===============================

The table gives the outcome wherever two requests can meet on one register or
resource.

.. table:: Colliding requests
   :widths: auto

   ================================================= ======================================================
   Case                                              Outcome
   ================================================= ======================================================
   W1C write and a new event on one sticky bit in    the bit stays set
   the same cycle
   write to TX_REFUSED and a refused word in the     the counter reads 1 afterwards
   same cycle
   APB access while the core is in reset             completes with ``pslverr``, no effect, reads zero
   APB access in the first cycle after the core      completes normally, or with ``pslverr`` and no effect
   reset ends                                        for up to 3 ``pclk`` cycles after the release, while
                                                     the bridge's copy of the core reset is still high
   APB reset during an access                        the bridge abandons it; a write may or may not take
                                                     effect; the next access waits for the core side
   MAC word for a port whose transmit FIFO is full   discarded, pulses ``sts_tx_overflow``
   MAC word for a disabled port, also one that has   discarded, not counted in TX_REFUSED
   not been enabled since reset
   MAC word while ``mac_tx_ready`` is low            discarded and counted in TX_REFUSED
   change of one port's enable or speed while        that port's FIFOs in both directions are emptied and
   other ports carry traffic                         its encoder, scheduler, decimator and decoder state
                                                     restart; other ports are not affected
   MAC word in the first cycle of its port's clear   discarded as for a disabled port. A change of the
                                                     port's enable or speed that applies in cycle *T*
                                                     (section 3) clears the port for three cycles from
                                                     *T* + 1, at the boundary register, the encoder and
                                                     the FIFO write. The words at the ``mac_tx`` pins in
                                                     cycles *T* − 3 to *T* + 1 are discarded, the word of
                                                     cycle *T* − 4 is written and then emptied with the
                                                     FIFO, and the word of *T* + 2 is the first written
   received block in the cycle of its port's flush   discarded. A change of the port's enable or speed
                                                     that applies in cycle *T* flushes the receive FIFO
                                                     in cycle *T* + 1, so the blocks at the ``lane_rx``
                                                     pins in cycles *T* − 3 and *T* − 2 are discarded, and
                                                     the block of cycle *T* − 4 is written and then
                                                     emptied with the FIFO
   ``lane_rx_slip`` during a frame                   the lane loses lock after 16 bad headers; open frames
                                                     of its ports end with an error word at the MAC
   two lanes' slots or received blocks in the same   served independently: each lane has its own
   cycle                                             scheduler, macros and pipeline
   receive FIFOs of several ports above the high     one of them is read in that cycle, and which one is
   mark in a cycle in which no port is due           free. The others are read in later spare cycles, and
                                                     each port's words keep their order
   receive FIFO empty inside a frame                 one error word, then local fault until the next start
   receive port disabled, or its speed changed,      one error word at the port's next turn, then local
   inside a frame                                    fault words (disabled) or idle words (speed change).
                                                     Words ordered before the change still reach the MAC
   transmit FIFO empty inside a frame, or the port   one error block, then idle words in place of the
   disabled inside a frame                           rest of that frame, up to its next idle or start
                                                     word from the MAC; a word after that, such as an
                                                     ordered set, is sent as written
   write to CORE_CLOCK while any port is enabled     completes with ``pslverr``, no effect
   write to CORE_CLOCK after the write that          completes normally and takes effect: the refusal
   disables the last enabled port                    follows the enable bits left by completed accesses
   speed change of an enabled port (PORT_CFG 0x7 to  the port restarts as for any speed change, and its
   0x5)                                              receive pacing takes the new rate from the cycle of
                                                     the restart
   ================================================= ======================================================
