==============================================================
Run 33: metal-only ECO trials on release 1.3's routed top
==============================================================

The ECO of release 1.4 was tried on a copy of run 30's build folder (commit
02af4af), which holds release 1.3's routed top. The goals of the ECO's
sign-off configuration and the rule behind its bound on rerouted nets were
committed first (cb13671), before any trial ran. Each trial ran ``make
layout-eco`` with 4 threads on the commits named below and read the
``[frozen]`` check with ``signoff run signoff/pcs_top_metal_eco.toml --only
frozen,goals``. The first three trials ran on scripts that were not
committed, the fourth on commit 665853d and again on fe9d780. The binding was
the same in every trial: the west cluster's AO21, inverter and NAND2, ten
nets whose pins change.

1. Patch
========

The patched netlist differs from the base in two registers, and the
equivalence checker listed them as the only points that differ: the next
states of ``u_bridge_core.response_data[0]`` and
``u_bridge_core.response_error``. Its lines are kept in the tool log excerpt
"Run 33: differing points of the patch, and the wiring fault of the first
branch".

The patched error term adds ``select_id & command_write`` to release 1.3's
term, which one AO21 makes from the routed nets of both registers. Bit 0 of
the reply data adds ``select_id``, which the inverter and NAND2 make from
the inverted ``select_id``. The binding names each rewired pin with its old
and new net.

2. Routing on the whole top
===========================

The first trials routed the changed nets in the rewired top itself, with
their global routes held to M2 and M3. The router kept no neighbour's wire
from moving and kept none of the changed nets to those layers.

.. table:: Layers changed, by trial
   :widths: auto

   ======================================== ============ ================ =========================
   Trial                                    Nets         Layers changed   Frozen layers that failed
                                            rerouted
   ======================================== ============ ================ =========================
   whole top, router's own choice           11           M1 to M7         V3 to M7
   whole top, changed nets first, untimed   11           M1 to M7         V3 to M7
   scratch layout, every net routed anew    10           M1 to M5         V3 to M5 (old vias gone)
   scratch layout, branches (released)      10           M1 to M3         none
   ======================================== ============ ================ =========================

In the second trial the long net ``_06566_`` (``command_write``, 63 um) took
M6 and M7 from the cluster at x = 4 um to the band. A top layer of M3 for the
router was no way out, because the router routes anew every net with wire
above its top layer, and on the top it stopped at 1,630 lane pins without an
access point below M4.

The scratch layout holds every other wire and port shape within 8 um of the
changed nets' cells as a blockage (36,180 shapes), so the router there
moves nothing else and keeps to M1 to M3. In the third trial the changed
nets lost all their wires, and the three nets that only gained a pin lost
their vias on V3 and V4 with them:

.. code-block:: text

   fail layer/V3: 3 changes: _01920_ (VIA34 gone from 5.553 162.876), _03670_ (VIA34 gone from 5.085 154.524),
        _06566_ (VIA34 gone from 21.033 165.612)
   fail layer/V4: 2 changes: _01920_ (VIA45 gone from 5.82 155.868), _06566_ (VIA45 gone from 26.892 168.396)

A net that only gains a pin now keeps its wires and gets a branch from its
old pin nearest the new one. The branch's first version laid a second via on
that pin, and the wiring check reported the two vias as overlapping metal of
``_03670_`` on M1, in the same excerpt. The splice now writes a repeated via
once and joins straight pieces on one track of M1 to M3. After the fourth
trial the whole top had no wiring fault and no violation of the router's
rules, and the frozen check passed:

.. code-block:: text

   PASS  frozen       22 of 22 items passed, 48 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

3. Sign-off of the trial
========================

A whole sign-off of the ECO ran once, on the fourth trial's layout of commit
665853d, in 30 minutes with 6 threads. Its testbench was release
1.3's, because the patched testbench had not yet been merged, so the bench
and every check that runs it failed on the new ID value. Every check of the
layout passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 66 s
   PASS  frozen       19 of 19 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  ir           2 of 2 items passed, 748 s
   PASS  routing      6 of 6 items passed, 766 s
   PASS  drc          3 of 3 items passed, 1685 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  bench        9 of 11 items passed, 333 s
     fail run/test=regs: BENCH FAIL test regs cycle 161: register 000 reads 50435303, 50435302 expected

That run's frozen check held twelve layers (V3 to M9). V0, V9 and Pad were
added after it, and the fourth trial on commit fe9d780 passed all fifteen,
with the splice's joins held to M1 to M3. The project's own
checks on the trial's top passed: flat timing +28.9 ps setup at SS and
+4.9 ps hold at FF, insertion 320.4 to 375.2 ps and skew 28.5 ps at SS,
scan shift through all 16 chains, reset bypass and the four-state
simulation of the patched RTL.

4. Not run
==========

The patched testbench's gate-level runs, mutants, coverage and faults on the
trial layout were not run in this record. Its bench alone passed through
``make bench-eco``, and both faults were caught in a separate run of the
faults group. The release run of the ECO is run 34.
