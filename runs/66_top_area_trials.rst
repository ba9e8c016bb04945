=====================================================================
Runs 66 to 70: trial layouts for the top's cell area
=====================================================================

Run 64's top missed its cell area goal (1,715.8 um2 against 1,708 um2,
review row R-110). Five trial layouts were built in a clone of commit
a0463ee with its own build folder, each with one change to the flow that
was not committed, by ``make final-top`` (6 to 8 threads). Each took about
3 minutes. Cell areas were summed from the LEF sizes of the final
netlists' cells, which gives sign-off's figures to 0.1 um2 on runs 60 and
64. The sign-off command's slack and electrical checks then ran on each
top; on runs 67 and 69 also on the partition.

.. table:: Trial layouts
   :widths: auto

   ===== ============================================== ============ ============ ============================================
   Run   Change against commit a0463ee                  Partition    Top          Sign-off's slack and electrical checks
   ===== ============================================== ============ ============ ============================================
   66    the top's threshold swaps stop at the worst    run 64's     design area  not run
         end again, as before run 64                                 75,226 um2,
                                                                     run 64's
                                                                     75,231 um2
   67    setup repair on global routes changes the      5,260.5 um2  1,650.6 um2  partition passed, +35.6 ps at 800 ps, hold
         cells of failing ends alone, at both levels                              +3.5 ps; top -21.8 ps at 800 ps on a
                                                                                  register slice's return path, and one pin
                                                                                  over the slew limit in shift mode
   68    run 67 with the top's swap margin at 90 ps     5,260.5 um2  1,651.1 um2  top -35.0 ps at 800 ps on the same path
   69    the change of run 67 at the partition alone    5,260.5 um2  1,672.6 um2  top +10.4 ps at 800 ps; slews of 341.7 and
                                                                                  325.3 ps on two scan_out port nets against
                                                                                  320 ps
   70    run 69 with the top's design repair keeping    5,260.5 um2  1,663.3 um2  top -32.4 ps at 800 ps, and the same two
         slews 20% below their limit (SLEW_MARGIN)                                port nets at 342.7 and 328.1 ps
   ===== ============================================== ============ ============ ============================================

Run 66 shows that the top's area does not come from its threshold swaps:
its layout's design area, in the layout tool's own report, stayed within
5 um2 of run 64's. In runs 67 to 70 the top's cell area fell below the
goal, but the repair on global routes that sizes every cell, whether its
end fails or not, is what carries the register slices' return paths
through the partition past 800 ps, and without it they missed by 21.8 to
35.0 ps. In runs 69 and 70 the drivers of scan_out[4] and scan_out[6]
stood about 175 um from their ports, with no buffer between, and the
layout's design repair did not see the slew that sign-off's extraction
read.

None of the changes was committed. Runs 71 and 72 then mended the cause in
the top's constraints for the layout (review row R-110).
