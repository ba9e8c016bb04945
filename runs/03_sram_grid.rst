=====================================
Run 03: grid over the SRAM stacks
=====================================

Run 02 missed the partition's 0.5% share of the static drop by 0.18 points,
with the worst node in the middle of a transmit SRAM. Two changes to the grid
were routed side by side from the same netlist, and each layout's drop was
computed as sign-off computes it (the same instance powers, layer and via
resistances, and the M6 supply pins as sources).

- A: the M5 straps over each SRAM at a pitch of 0.96 um instead of 1.92 um,
  nine a rail over the macro, so that every M4 bar has twice the vias and
  half the run to a strap.
- B: A, and the core's M6 straps at a pitch of 2.7 um instead of 5.4 um.

Both routed clean. The hold margin of the repair was raised from 6 to 10 ps
in the same runs, to cover the 4 to 6 ps that flat timing takes.

.. code-block:: text

   A: Worstcase IR drop: 2.76e-03 V   Percentage drop  : 0.39 %
   B: Worstcase IR drop: 2.48e-03 V   Percentage drop  : 0.35 %

The table gives the two layouts against run 02.

.. table:: Grid over the SRAMs
   :widths: auto

   ========== ========== ============== ============= ========= ====== ============
   Layout     IR drop    Worst node     M6 left for   WNS ps    DRC    Hold after
                                        signals                          repair ps
   ========== ========== ============== ============= ========= ====== ============
   run 02     0.68%      SRAM middle    187,796       +26.8     0      +6.1
   A          0.39%      SRAM middle    187,796       +41.8     0      +10.0
   B          0.35%      tree buffer    154,546       +31.5     0      +10.0
   ========== ========== ============== ============= ========= ====== ============

WNS here is the flow's own final report. A was kept. B gains 0.04 points for
18% of the M6 tracks, which the top also needs for its crossings, and its
worst node moved off the SRAMs, so the straps over the macros were what
bound the drop.

The figures rest on the SRAM's typical-only Liberty power and are estimates.
