=====================================================
Run 23: reset-value ECO on the routed release 1.1 top
=====================================================

``make layout-eco`` ran with 4 threads in a build folder that held run 20's
complete build (commit 6017798). The base layout was therefore release
1.1's routed top. The patch in ``eco/`` sets ``cfg_port_enable`` to 0 at
reset and the ID to 0x50435302. The patched RTL was synthesized with the
base's script and settings. The ECO script then patched, placed, routed and
filled the base database in one session of the layout tool, and the flow's
final stage wrote the views and the GDS from it. The first patch failed the
equivalence check. The second passed every check that was run.

1. Changed registers
====================

The equivalence checker compared the base and patched netlists with
registers paired by name. It found 98 points that differ, all of them next
states of registers, and left none undecided. Its lines are kept in the
tool log excerpt "Run 23: differing points of the reset-value patch". The
ECO script's summary followed:

.. code-block:: text

   eco_patch: 98 changed registers, 98 of them seen in simulation, 104 patch cells, 4220 endpoints compared

The list holds the 96 port enables (``u_slice_K.cfg_port_enable[P]``) and
``u_bridge_core.response_data[0]`` and ``[1]``, the two ID bits that change
from 0x...01 to 0x...02. Random simulation of both netlists over 13,312
vectors found the same 98 registers and no other.

2. First patch
==============

The first patch reused a routed net wherever its random values equalled
those of a net in the new cone. It added 104 cells and removed 104, and the
frozen, placement, routing, slack and electrical checks passed. The
equivalence check against the patched netlist failed.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 31 s
     fail registers: 75 of 2086 registers' next states differ from the synthesised netlist:
          u_slice_0.cfg_port_enable[0], u_slice_0.cfg_port_enable[10], ... and 70 more

The write enable of a port configuration register decodes the ten address
bits of the access bus. It was 1 in 7 of the 13,312 vectors, and in those
vectors the reset term already decided the result. The term that holds the
enable when no write is made therefore had the same values as the inverted
reset and as its copies in other slices, and the patch took one of those
nets. A routed net is now reused only when its structure is the same as the
patch net's (cell size, threshold voltage, buffers, inverter pairs and the
order of like pins aside), or when a truth table over the leaves of both
proves the two equal. Such tables are built for up to 20 leaves. The
changed registers now come from the equivalence checker's list, and the
random values only cross-check that list and find the candidates for a
proof.

3. Results
==========

The second patch has the same size as the first, because the gates that
replace the old next-state terms are the same. The table gives the figures
of the base and the patched layout.

.. table:: Base and patched top
   :widths: auto

   ============================== ============== ==============
   Figure                         Base (run 20)  Patched
   ============================== ============== ==============
   Setup slack, SS, sign-off      +85.9 ps       +85.8 ps
   Hold slack, FF, sign-off       +5.6 ps        +5.6 ps
   Setup slack, SS, ECO session   +91.7 ps       +69.8 ps
   Hold slack, FF, ECO session    +5.9 ps        +5.9 ps
   Patch paths, setup / hold      (none)         +69.8 / +45.0 ps
   Cells added / removed          (none)         104 / 104
   Cells moved / resized          (none)         0 / 0
   Nets rerouted                  (none)         634
   Router violations              0              0
   Placed cells                   13,614         13,614
   ============================== ============== ==============

Sign-off's figures come from ``signoff run signoff/pcs_top_eco.toml --only
slack,electrical`` on the patched layout. The session's figures are the
script's own timing at the start, with the base's parasitics, and at the
end, with the patched layout extracted again. The worst patch paths end at
``u_slice_0.cfg_port_enable[3]`` for setup and ``u_bridge_core.response_data[0]``
for hold, and neither needed a repair. The 104 new cells (98 AO32, three
AND2, one INV, one OA211 and one OAI21) stand in the north band. The
detailed placer moved them 2.1 um at most from their registers. The script
finds 432 nets whose pins changed, and the router rerouted 202 neighbouring
nets as well.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 23 s
   PASS  frozen       7 of 7 items passed, 55 s
     note: placement: frozen.except allows 104 changes
   PASS  placement    4 of 4 items passed, 16 s
   PASS  routing      6 of 6 items passed, 164 s
   PASS  slack        30 of 30 items passed, 64 s
   PASS  electrical   11 of 11 items passed, 64 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  drc          3 of 3 items passed, 1535 s
     note: the deck ran on 181 of the die's 901 windows; --seed draws others
   N/A   antenna      the kit has no antenna rules

The ECO session took 10 s. ``make layout-eco`` took 59 s from the patched
netlist, with the netlist comparison, the patch, the session, the final
stage and the GDS merge.

4. Not run
==========

The bench, gate-level simulation, mutants, coverage, the power grid and IR
drop, crossings and the levels check were not run on the patched layout.
DRC ran on 181 of the die's 901 windows, which the command drew. The goals
check failed only on ``bench_port_rate_mbps``, which needs the bench. The
lock check was not run. The ECO's run on the rebuilt base of release 1.2,
with every check, is run 25 (run 24 stopped at the partition).
