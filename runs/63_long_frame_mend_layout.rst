=====================================================================
Run 63: the long-frame mend laid out, short of 800 ps
=====================================================================

A fresh clone of commit 4378217, which adds the transmit FIFO's mend of
review row R-107 to the RTL of run 60, built both levels with ``make
final-top NUM_CORES=8`` in an empty build folder in 3 minutes 6 seconds.
The sign-off command's slack and electrical checks of both levels then ran
on that build (``signoff run ... --only slack,electrical -j 4``, each with
an output folder of its own), after the bench commit 5f34e59 had been
pulled, which changes no layout input.

.. code-block:: text

   pcs_partition
   FAIL  slack        53 of 54 items passed, 202 s
         fail setup/func_1g25/SS: -0.039944 ns (at least 0), u_rx.g_lane[2].u_descrambler.descrambled[9]$_DFFE_PP_/QN
              to u_rx.g_lane[2].u_lane_decoder.class_crc_match$_DFF_P_/D; 25 of 15976 endpoints miss, by 0.3254 ns in all
   PASS  electrical
   pcs_top
   FAIL  slack        47 of 48 items passed, 79 s
         fail min_period/func_1g25/SS: -0.045812 ns (at least 0), u_partition_0/clk; 6 of 6 endpoints miss
   PASS  electrical

.. table:: Figures of run 63 against run 60
   :widths: auto

   ====================================== ========================== ==========================
   Figure                                 Run 63                     Run 60
   ====================================== ========================== ==========================
   Setup at SS, ``func``                  +49.0 / +96.0 ps           +115.1 / +106.6 ps
   Setup at SS, ``func_1g25``             -39.9 / +7.1 ps            +26.2 / +17.7 ps
   Top's minimum period at the partition  845.8 ps                   780.1 ps
   Hold at FF, partition / top            +5.07 / +4.19 ps           +5.46 / +4.46 ps
   Partition cells at the floorplan       4,353.5 um2, 57.2%         57.2%
   ====================================== ========================== ==========================

Besides the four lane decoders' CRC match, the receive scheduler's
accumulator missed 800 ps by 17.9 ps.

1. Cause
========

The layout's threshold swaps after the tree aim every end at 60 ps above
888.9 ps. They go by the worst end. Here that end was the receive
scheduler's accumulator, 20.3 ps above 888.9 ps by the layout's estimate,
which swaps alone could not bring to the margin, so the swaps stopped after
3,520 cells. The CRC cones were left where the placement put them, and the
later repair, which aims at 10 ps, had them 36.3 ps above 888.9 ps at the
end of the tree stage. In run 60's layout the worst end at the swaps was a
CRC cone, 10.9 ps above 888.9 ps, and the swaps took 6,281 cells, which
carried it to 102.6 ps and back to 74.8 ps: past the margin.

So run 60 met 800 ps by that overshoot and not by its margin: 60 ps at
888.9 ps aims at 828.9 ps, and sign-off read the CRC cone only 8 to 13 ps
faster than the estimate (runs 60 and 63).

A clone of commit 3a672b5 with an empty build folder built both levels on
the same machine with final DEFs byte for byte equal to run 60's digests,
so the machine is not the cause: the one-term change of the RTL moved the
placement.

2. Change
=========

Commit c9ca1e2 has the swaps of both levels close every end within reach
(``tools/swap_options.tcl``), and raises the partition's swap margin to
90 ps, so that its ends aim at 798.9 ps by the estimate. Run 64 lays out
that commit.

3. Not run
==========

Only the slack and electrical checks ran on this layout. The routed
partition check, hold margin and the rest of sign-off did not.
