=====================================
Run 16: bench scenarios for survivors
=====================================

The mutants of runs 14 and 15 left four survivors, two in each group. The
phases run of the bench, at commit 8f01a5d, now disables a port of partition
5 while its FIFO holds words and checks that no word queued before the
restart is sent after it, and drives a stray terminate outside a frame into
a port of partition 2 whose FIFO is above its high mark and checks that the
idle word after the error block is kept. ``signoff run signoff/pcs_top.toml
--only design,bench,mutants`` on that bench, with 4 threads, caught both:

.. code-block:: text

   PASS  bench        11 of 11 items passed
   PASS  mutants      2 of 2 items passed
     all:     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     control: 95 % (at least 70), 19 of 20 caught
     note: survivor 12 (all): rtl/tx_fifo.sv:61: '~port_clear[write_port]' stuck at 1, in the logic of u_partition_5.u_tx.g_lane[0].u_fifo.live
     note: survivor 92 (control): rtl/rx_fifo.sv:43: '~flush[block_port]' stuck at 1 in 'write_request & (occupancy[block_port] != FULL) & ~flush[block_port]', in the logic of u_partition_1.u_rx.g_lane[0].u_fifo.accept

Two survivors remain and are listed as open:

- Mutant 92 writes a receive block in the one cycle of a flush. That cycle
  meets a block of the port about once in 29 speed changes, and the stale
  entry shows at the ports only if that FIFO then runs empty inside a frame
  or fills. 120 speed changes on two ports did not catch it.
- Mutant 12 keeps a transmit word that reaches the FIFO in the first cycle
  of a port clear. It shows only as a false overflow pulse on a full FIFO.
  The specification does not say at which stage a disable takes effect on
  a word in flight, so a check would hold the RTL's own timing rather than
  a stated rule.

The seven runs took 20.2 s of CPU together, against 18.1 s before. The
partition's configuration, gate-level simulation and coverage were not run
on this bench here. Run 15 used the bench before it, and the release run 17
ran every check on this bench.
