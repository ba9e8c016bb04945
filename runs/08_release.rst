==========================================
Run 08: make signoff from a clean checkout
==========================================

``make signoff`` ran on a fresh clone of commit c679896 (RTL of 883c0f1)
with an empty build folder and 6 threads. It rebuilt the partition and the
top from the RTL to GDS, ran the sign-off command on the partition and then
on the top, and then the project's own checks. It took 48.7 minutes. The
clone had no locked limits beside it, so the lock check printed N/A there;
the lock check passes in the repository. Both levels passed.

.. code-block:: text

   SIGNOFF PASS pcs_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  crossings    9 of 9 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS pcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check_routed: 0 faults
   check_floorplan: die 529.20 x 169.83 um, 6 partitions, 4313 pins, utilization 46.0%
   OPEN  top_starting_utilization: 46.0% of band and west region, target 54%
   check_flat: 0 faults

The table gives the recorded figures of both levels.

.. table:: Sign-off figures of run 08
   :widths: auto

   ========================== =============== ===============
   Figure                     pcs_partition   pcs_top
   ========================== =============== ===============
   Setup slack, SS            +34.5 ps        +66.3 ps
   Hold slack, FF             +10.2 ps        +8.7 ps
   Clock skew (own registers) 13.0 ps         20.2 ps
   Clock latency (mean)       151 ps          336 ps
   Port skew                  5.1 ps          10.9 ps
   IR drop, worst rail        0.39%           2.24%
   Power                      79.1 mW         485.1 mW
   Placed cells               32,283          18,701
   Die                        76.5 x 159.6 um 529.2 x 169.8 um
   ========================== =============== ===============

The project's flat timing across the hierarchy read +26.2 ps of setup at SS
and +10.4 ps of hold at FF, with clock insertion of 322 to 378 ps at SS and
skew of 29.8 ps across the hierarchy and 21.5 ps within a partition. The
register file's views are typical only, so slack through it, power and IR
drop are estimates. Each register file counts about 8.2 mW in power and IR,
because the command adds the specified 2.0 mW to the power of its Liberty
view.
