======================================================================
Run 54: the mends of the lane and MAC ports, rebuilt and signed off
======================================================================

A fresh clone of commit 5170c8d, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``.
Make synthesized and laid out the partition from the RTL with the fixes of
run 52. The partition's slack check then showed the 800 ps items of release
1.6's first part back, so that sign-off was stopped, the top's layout was
built in the same folder by ``make final-top bumps-top`` and its slack read
by ``signoff run --only slack`` (min period at 800 ps -65.0 ps), and the
pending list was given both items again at commit d5b0609, which changes
nothing else. The clone was moved to d5b0609 and ``make signoff`` ran
again: it found every layout stage up to date by content and ran the
sign-off command on both levels, followed by the project's checks. That
second call took 104 minutes (6,225 s), beside CI (run 55) for its first
39.

.. code-block:: text

   OPEN: partition_starting_utilization: utilization 56.5% in the frozen core is over 56%
   SIGNOFF OPEN pcs_partition (not signed off): 27 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN pcs_top (not signed off): 28 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, record
   FAIL: slow: skew 53.9 ps is over 50 ps (u_tx.g_lane[3].u_ram.u_macro/rclk at 143.8, u_tx.g_lane[1].u_ram.u_macro/rclk at 197.7, average)
   FAIL: fast: u_tx.g_lane[1].u_ram.u_macro/wclk arrives +15.1 ps after the flops' mean late arrival, over +13 ps
   FAIL: fast: u_tx.g_lane[1].u_ram.u_macro/rclk arrives +17.9 ps after the flops' mean late arrival, over +13 ps
   check_routed: 3 faults
   check_floorplan: 0 faults
   check_flat: 0 faults
   gate scan: 16 of 16 SE pins on scan_en in each partition netlist, 6 of 6 at the top
   spare_report: 0 faults      (partition and top)
   BENCH PASS    (four-state reset, partition latency, scan shift of both
                  levels, reset bypass of the top)

Both levels end open, on items listed in ``signoff/pending``: setup at
800 ps in the partition and the partition views' minimum period at the
top, and the partition's cell area goal. The top's levels check is open
because the partition is. Every other sign-off check passed at both levels,
the gate-level runs from random start states among them, with all 17 fault
cases of the partition and 10 of the top caught.

The project's routed partition check failed, so make stopped before the
other project checks, and they were run by hand on the same build with
``make -k``: every one passed. ``make records`` then wrote the records
``54_lane_port_mends_release_candidate_*.txt`` and ``runs/signoff.csv``.
``make handoff`` and ``make hold-margin`` were not run on this build. CI
(run 55) wrote and read back the hand-off views of its own build of the same
commit.

1. The routed partition check
=============================

The register-file clock gates of transmit lane 1 joined the tree late, so
both macro clock pins of that lane arrive up to +17.9 ps after the flops'
mean late arrival at FF, against the bound of 13 ps of specification
section 7.1, and the partition's skew by average arrivals is 53.9 ps
against its plan of 50 ps. Sign-off's own clock and skew checks passed, with
80 ps as the limit. The join looks only 25 um round each gate (run 46). It
was not mended in this run, and the miss is listed in the README as open.

2. Figures
==========

.. table:: Figures of run 54 against release 1.6's first part (run 48)
   :widths: auto

   ====================================== ========================== ==========================
   Figure                                 Run 54                     Run 48
   ====================================== ========================== ==========================
   Setup at SS, ``func``                  +38.0 / +125.6 ps          +37.4 / +117.5 ps
   Setup at SS, ``func_1g25``             -50.9 / +36.7 ps           -51.5 / +28.6 ps
   Partition views' minimum period        865.0 ps                   854.8 ps
   Hold at FF, partition / top            +6.09 / +4.04 ps           +5.67 / +5.38 ps
   Power at the workload, 1.125 GHz       37.39 / 233.70 mW          37.49 / 233.99 mW
   Static IR drop, worst rail             0.28% / 1.07%              0.32% / 1.07%
   Cell area, partition / top             5,160.1 / 1,658.4 um2      4,987.5 / 1,633.9 um2
   Hold buffers, partition / top          772 / 970                  948 / 955
   Synthesized cells, partition / top     29,783 / 6,614
   Mutants caught, all / control          partition 29 / 18, top     partition 29 / 19, top
                                          30 / 17                    30 / 20
   Faults caught                          17 of 17 / 10 of 10        6 of 6 / 10 of 10
   Coverage, lines / branches, partition  99.8% / 99.3%
   ====================================== ========================== ==========================

The hold buffer counts are those that the checked repair reported in each
step of the layout. The surviving mutants are listed in the README and in
review row R-98.
