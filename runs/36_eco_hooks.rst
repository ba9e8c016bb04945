==============================================================
Run 36: layout tool commands moved out of the ECO and top flow
==============================================================

The ECO's layout scripts held a wiring check and two router options that
only the layout tool has (a check alone, without routing, and an untimed
route), and the top's clock tree settings held its tree builder's skew
bound. OpenROAD has no wiring check, and its ``detailed_route`` and
``clock_tree_synthesis`` refuse the three options. Every Tcl script, SDC and
make setting outside ``tools/`` was compared, command by command and option
by option, with OpenROAD's ``help`` and with the layout tool's own list, and
the checks, tests and run records were searched for the tools' message
texts. Each finding was moved or replaced, and the ECO stage was then run
again on release 1.4's build (run 34, commit d5d5d44) with 8 threads. The
rewired top came out with the same DEF, netlist and parasitics as run 34's.

1. Findings and fixes
=====================

The table gives each command, option or text that was found outside
``tools/`` and where it stands now.

.. table:: Commands, options and texts moved
   :widths: auto

   ====================================== ================================= ==========================================
   Found                                  Where                             Now
   ====================================== ================================= ==========================================
   the layout tool's wiring check         ``flow/pcs_top_eco/metal_eco``    hook ``tools/eco_wiring.tcl``, sourced
                                                                            through ``ECO_WIRING_HOOK``
   the router's check alone               ``flow/pcs_top_eco/metal_eco``    OpenROAD's ``drt::check_drc``
   the router's untimed option            ``flow/pcs_top_eco/route_held``   dropped, because the session reads no
                                                                            library and the route is untimed anyway
   the tree builder's skew bound, 20 ps   ``CTS_ARGS`` of the top           ``TOP_TREE`` in ``tools/flow.mk``, passed
                                                                            as ``TREE_SKEW_ARGS`` as for the partition
   ``-corner`` of ``report_checks`` and   ``metal_eco``, ``flow/hold_``     ``-scenes``, which OpenROAD's help lists
   ``find_timing_paths``                  ``slack.tcl``                     (it takes ``-corner`` as an older name)
   ``worst_slack``                        ``metal_eco``                     least slack of ``find_timing_paths``
   timer warning code and wording         ``flow/check_floorplan.py``       ``SDC_NOT_FOUND_LINE``, passed as
                                                                            ``--unmatched``
   timer warning, missing output delay,   ``tests/test_handoff_checks.py``  read with ``make -s print-NAME`` from
   unconstrained endpoints                                                  ``tools/top.mk``
   ``check_setup`` list lines             ``flow/check_handoff_sdc.tcl``    ``tools/timer_lines.tcl``, sourced
                                                                            through ``TIMER_LINES``
   quoted tool log lines                  runs 23 and 33                    tool log excerpts of both runs
   ====================================== ================================= ==========================================

The DRC check is now ``drt::check_drc``, which OpenROAD defines in its
router's namespace. Its ``help`` lists no namespaced command, so the check,
like the database calls (``odb::``, ``ord::``) and timer calls (``sta::``)
of other scripts, is kept on the ground that openroad runs it. OpenROAD has
no wiring check, and its DRC check does not report an open or a dead end, so
that step went to a hook.

2. Checks on good and bad layouts
=================================

The spliced layout of run 34's ECO was checked in the layout tool before the
scripts changed. The old and new checks agreed on it, and both found each of
two faults put into a copy of it.

.. table:: Checks of the rewired top, layout tool
   :widths: auto

   =========================== ===================== ========================= ==============================
   Layout                      Wiring check          Old check-only route      ``drt::check_drc``
   =========================== ===================== ========================= ==============================
   run 34's spliced top        0 faults              0 violations              0 violations
   a wire of                   1 (dead end,          2 (short, dead end)       1 (short with ``_03705_`` on
   ``eco_reply_error``         ``eco_reply_error``                             M2)
   stretched 2 um east         M2)
   a via of ``eco_reply_``     1 (overlap on M2)     2 (cut short, overlap)    1 (cut short on V2)
   ``error`` laid twice
   =========================== ===================== ========================= ==============================

openroad's own ``drt::check_drc`` read 99 violations on run 34's spliced
top (66 end-of-line keep-outs, 17 metal spacings, 8 end-of-line spacings, 7
corner spacings and 1 minimum width), the same set as on the base top, and
none on a changed net. They lie in wiring that the ECO does not touch, and
run 34's sign-off DRC passed on it. The ECO runs in the layout tool, whose
reading of the rules found none of them.

The scratch route without the untimed option wrote the same DEF as with it
(sha256 ``f481ad6d...``, as in run 34).

3. Rerun
========

``make -n layout-eco`` showed the netlist comparison, the patch report and
the ECO stage, and no stage of the base layout, after the hook commit. After
the top's settings changed, it showed the top's placement, routing and final
stage too, and neither synthesis nor the partition. Both were run. The ECO
session printed the same lines as in run 34:

.. code-block:: text

   eco rewired 12 pins on 10 nets
   eco slack changed nets  setup SS   300.9 ps  hold FF    49.9 ps
   eco slack design        setup SS   120.9 ps  hold FF     6.5 ps

Its timing reports were equal line for line. The table gives the digests
of run 34's files and of this run's.

.. table:: Digests against run 34
   :widths: auto

   ================================== ================ ================ ================ =====================
   File                               Run 34           ECO rerun        Top and ECO      Equal
                                                       (eb10e23)        rerun (fcacf54)
   ================================== ================ ================ ================ =====================
   top, placed DEF                    ``025707ad...``  not rerun        ``025707ad...``  yes
   top, final DEF                     ``e767ea40...``  not rerun        ``e767ea40...``  yes
   top, netlist                       ``e6fda2cd...``  not rerun        ``e6fda2cd...``  yes
   top, SPEF                          ``1e7b66dc...``  not rerun        ``1e7b66dc...``  yes
   top, GDS                           ``e2dee135...``  not rerun        ``a3be38da...``  dates only
   rewired top, DEF                   ``b133b535...``  ``b133b535...``  ``b133b535...``  yes
   rewired top, netlist               ``21b3103a...``  ``21b3103a...``  ``21b3103a...``  yes
   rewired top, SPEF                  ``fe0920fd...``  ``fe0920fd...``  ``fe0920fd...``  yes
   rewired top, GDS                   ``4ea41fdd...``  ``7001ecd9...``  ``8e2f49a4...``  dates only
   ================================== ================ ================ ================ =====================

The rewired top's DEF is
``b133b5355b7ce2d46326761bfd9c2625e53b2002d087616cbe5a49b978da8033`` in
both reruns, as in run 34. The top's routed database (``5_route.odb``) was
equal byte for byte too. Each GDS holds the same 7,557,037 records (the
base top 7,556,209) in the same sizes. The only records that differ are the
library's and every cell's creation and change dates (1 and 264 records),
which hold the time of writing. The ECO stage took 32 s, and the top with
the ECO 88 s.

4. Other runs
=============

``make hold-margin`` ran before and after the scene option went into
``hold_slack.tcl`` and wrote the same tables and reports (22,032 ends of
the partition, worst +10.15 ps, and 10,868 of the top, worst +13.01 ps, on
the router's estimate at FF). ``make handoff`` wrote every view equal to run
34's hand-off but the GDS, whose dates differ, and every read-back printed
the lines of run 34. ``make check-floorplan``, ``make check-handoff-sdc-bad``
and ``make check-binding-bad`` passed. The floorplan check, run on a copy of
the partition's logs with one unmatched-constraint warning added, failed
with that line. ``make ci-tests`` passed 91 tests, and the read-back test
failed when make gave it another text for the missing output delay.

5. Not run
==========

No sign-off ran, because the rewired top's DEF, netlist and parasitics are
those of run 34, whose sign-off passed. The project's checks on the rewired
top, ``make ci`` as a whole (its function runs, the patched bench and the
simulations) and the partition's equivalence and early sign-off were not
run. The ECO's picture was not drawn again. Run 03's record quotes two lines
of a grid drop report from a tool that the record does not name, and they
were left as they stand.
