==================================================================
Run 56: the final RTL of the lane and MAC port mends, laid out once
==================================================================

A fresh clone of commit 7aadb9b, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``.
Make synthesized and laid out both levels from the RTL with the mends of
the PCH idle pair and the terminate's 1 Gb/s phase, ran the sign-off
command on the partition and the top, and then the project's own checks.
The call took 106 minutes, beside CI (run 57) for its first 44. Both final
DEFs were byte for byte equal to those of a build of the same content on
main before the run. ``make handoff``, ``make check-handoff-sdc-bad``,
``make hold-margin`` and ``make records`` then ran on the same build.

.. code-block:: text

   OPEN: partition_starting_utilization: utilization 56.8% in the frozen core is over 56%
   SIGNOFF OPEN pcs_partition (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL pcs_top (not signed off): 28 passed; failed: gatesim; open: levels; not applicable: frozen, antenna, rebuilt, record
   fail final/test=linkfaults: fails from seed1: BENCH FAIL test linkfaults cycle 34857: test 1: port 4: no remote fault word at the MAC after the loss of lock, 0 local fault words
   check_routed: 0 faults
   check_floorplan: 0 faults
   check_flat: 0 faults
   spare_report: 0 faults      (partition and top)
   hold_margin: 0 faults       (partition and top)
   BENCH PASS    (four-state reset, partition latency, scan shift of both
                  levels, reset bypass of the top)

The partition is open on its cell area goal alone, and every other check of
both levels passed but one gate-level run of the top. The 800 ps items,
which run 54 left open, pass at both levels, and their rows left the
pending list before the run (commit 7aadb9b).

1. The gate-level failure
=========================

The top's final netlist ran bench run ``linkfaults`` from random start
state seed 1. Test 1 sends 20 blocks with bad sync headers to its
looped-back lane and expects a loss of lock, after which the MACs go back
to remote fault. The lane kept lock: the bench's trace shows the receive
line's phase unchanged and no slip. Block lock falls at the 16th invalid
header of a 64-header window, and the window restarts at its 64th header
whatever came before, as in IEEE 802.3 figure 49-14, so a burst of 20 that
the restart splits into parts of 4 to 15 loses no lock. The random start
state moved the lane's lock, and with it the window, against the burst.
The RTL and the other seeds lost lock. The bench now sends 32 bad headers
in tests 1, 2 and 7, of which one window always holds 16 (commit 65fb779,
review row R-104). Test 9's case A keeps 20, placed for its decimator
point.

2. Figures
==========

.. table:: Figures of run 56 against run 54
   :widths: auto

   ====================================== ========================== ==========================
   Figure                                 Run 56                     Run 54
   ====================================== ========================== ==========================
   Setup at SS, ``func``                  +111.6 / +110.8 ps         +38.0 / +125.6 ps
   Setup at SS, ``func_1g25``             +22.7 / +21.9 ps           -50.9 / +36.7 ps
   Partition views' minimum period        783.8 ps                   865.0 ps
   Hold at FF, partition / top            +4.29 / +4.71 ps           +6.09 / +4.04 ps
   Hold margin band, largest loss         6.22 / 0.81 ps             not run
   Macro clock pins at FF, from the mean  -20.9 to -1.7 ps           up to +17.9 ps
   Skew in the partition, SS / FF         25.0 / 28.0 ps             53.9 ps (SS)
   Power at the workload, 1.125 GHz       37.51 / 234.29 mW          37.39 / 233.70 mW
   Static IR drop, worst rail             0.29% / 1.07%              0.28% / 1.07%
   Cell area, partition / top             5,162.2 / 1,642.9 um2      5,160.1 / 1,658.4 um2
   Starting utilization, partition        56.8%                      56.5%
   SLVT share, partition / top            7.7% / 1.6%                
   Synthesized cells, partition / top     30,011 / 6,618             29,783 / 6,614
   Mutants caught, all / control          partition 29 / 18, top     partition 29 / 18, top
                                          30 / 17                    30 / 17
   Faults caught                          19 of 19, 10 of 10         17 of 17, 10 of 10
   Bench runs in the sign-off simulator   79 s                       77 to 79 s
   ====================================== ========================== ==========================

The layout changes behind the figures are the register-file clock gates'
50 um reach (review row R-102) and the threshold swaps after the tree at a
60 ps margin, with no later repair changing a threshold (R-103), and the
partition's hold repair with the HB delay cells. Hold in the partition
fell from +6.09 to +4.29 ps at ``u_tx.g_lane[2].u_ram.u_macro/raddr_in[1]``,
which the hold margin rule accepts (10.51 ps estimated, 4.29 ps extracted).

3. Not run or not checked
=========================

* The pictures in ``doc/images`` were drawn from this build by ``make
  pictures`` after the run, with xvfb installed from Debian's packages.
* The hand-off views were written and read back from this build; they were
  not compared with run 54's.
* Run 58 ran the sign-off command's bench and gate-level checks of both
  levels again at commit 65fb779 on this build. A whole ``make signoff``
  at that commit was started and stopped, because it could not end within
  the session.
