=========================================
Run 01: buffers of the partition's tree
=========================================

The clock tree was first built on the placed partition (WNS +23 ps at SS,
ideal clock) with the builder's own choice of buffers, a skew bound of 25 ps
and the SRAM clock pins held off the tree. The builder picked RVT buffers and
needed five levels to reach 6,942 flops at a leaf slew of 37.5 ps. Every
path was five buffers deep, the latency ran from 267.4 to 279.9 ps with a
skew of 12.5 ps, and the largest slew at a register was 45.7 ps. The
builder's own lines are kept in the tool log excerpt "Run 01: tree builder
lines, stock buffers".

That insertion takes over half of the block's 600 ps before the top adds its
trunk of about 460 um. The same tree was then built from LVT and from SLVT
buffers of drive 12 to 24 (``BUFx12f``, ``BUFx16f``, ``BUFx24``). Both cut a
level. SLVT came out lowest and also needed the fewest hold buffers.

The table compares the three trees after timing and hold repair at the tree
stage (placement parasitics, slow and fast corners in one session).

.. table:: Tree buffers
   :widths: auto

   ============ ====== ============ ======== ========= ============== ===========
   Buffers      Levels Latency ps   Skew ps  WNS ps    Hold WNS ps    Hold cells
   ============ ====== ============ ======== ========= ============== ===========
   stock (RVT)  5      267 to 280   12.5     +45.4     +6.4           1,390
   LVT          4      192 to 207   15.5     +23.6     +6.0           1,224
   SLVT         4      167 to 177   9.7      +23.5     +6.1           933
   ============ ====== ============ ======== ========= ============== ===========

SLVT was kept. Its 125 or so buffers are under 1% of the cells, against the
35% limit on SLVT. The SRAM clock pins were hung on copies of the nearest
ungated leaf buffers after the tree, and arrived 7 to 12 ps after the mean
flop at SS on the routed layout.

Not checked here: the tree's behaviour at the top level, where the partition
pin is driven by the top's trunk.
