======================================================================
Run 50: the mends of the lane and MAC ports, first make signoff
======================================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit 5183913, which holds the mends of six faults at the lane and MAC
ports (review rows R-87 to R-92), with an empty build folder and the locked
limits beside it. It rebuilt the partition from the RTL to GDS at 888.9 ps
and ran the sign-off command on ``pcs_partition``, which failed after 54
minutes (3,249 s), so make stopped before the top. CI (run 51) shared the
machine with it for 22 minutes.

.. code-block:: text

   OPEN: partition_starting_utilization: utilization 56.4% in the frozen core is over 56%
   PASS  slack        54 of 54 items passed
   FAIL  bench        12 of 13 items passed
   FAIL  gatesim      15 of 20 items passed
   OPEN  goals        2 of 3 items passed
         fail cell_area_um2: 5167.1 (at most 5124) [open: ...]
   SIGNOFF FAIL pcs_partition (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, faults; open: goals

1. Cause
========

The new testbench run ``linkfaults`` passed in the project's simulator and
failed in the sign-off command's, which compiles the bench in Verilator
with ``--x-assign unique``. Every lane of the crafted far end stayed
without links:

.. code-block:: text

   note: cycle 29935: test 1: lane 1 links 00000000000000000000000000001111 after 27792 cycles
   BENCH FAIL test linkfaults cycle 65577: test 2: lane 5: links 00000000000000000000000000000000 before case A
   BENCH FAIL test linkfaults cycle 103922: test 3: lane 9: links 00000000000000000000000000000000

For ``push_back`` and ``pop_front`` on an element of a sized array of
queues reached through a variable index, that compiler ran the method on an
unloaded copy of the element and wrote the copy back. The far end's block
queue was therefore empty at every pop, it sent all-zero blocks with sync
header 00, and the lane slipped for ever. The raw MAC captures of the run
went through the same path. Once that was mended, expected word lists
written as ``{c, d}`` inside a queue concatenation were read as two
elements each. The mutant, coverage, gate-level and fault checks run the
same bench, and failed on the same run.

2. Fix
======

The far end's queues and the captures are keyed by ``int``, with every key
made at the bench's start, and the expected lists use named 72-bit words.
``linkfaults`` then passed in Verilator from seeds 1, 2 and 3 and in the
project's simulator, and it still failed on the restart and PCH fault
cases. Run 52 reran the sign-off on the same build.

3. Figures
==========

Every other check of the partition passed. Setup at 800 ps, which run 48
missed by 51.5 ps, passed at SS in ``func_1g25``, so the pending rows of
the partition's setup and of the top's minimum period at 800 ps had been
taken out before the run. The partition's cell area of 5,167.1 um2 misses
the goal of 5,124 um2, and its netlist takes 56.4% of the frozen core at
the floorplan. Both stand in ``signoff/pending``: the receive state
machine's class adds one flop to each of the 256 receive FIFO entries
(review row R-93). Synthesis counted 29,688 cells and 7,527 flops, against
28,428 and 7,283 for release 1.6's first part.
