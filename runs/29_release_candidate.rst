==============================================================
Run 29: release 1.3 candidate, top placement stopped on a port
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
c018d68, the first commit with the spare cells, the held port buffers and
the reset values in the RTL together, with an empty build folder and 8
threads. The partition was built to GDS and passed sign-off (28 checks) with
+32.8 ps of setup at SS and +8.6 ps of hold at FF, the figures of run 26.

The top stopped in placement, in the port drivers hook that holds every
port buffer before the first repair:

.. code-block:: text

   Error: resize.tcl, 5 port scan_in[11] reaches 1 cells, first rebuffer4313 (INVx1_ASAP7_75t_R), not one port buffer

Timing-driven global placement had rebuilt the port buffer of
``scan_in[11]`` as a pair of inverters. Runs 27 and 28 had not met this,
because they placed the top against release 1.2's partition, whose views
gave other slacks on the scan inputs. The hook now puts a new buffer of the
port's named cell at the pin, ahead of whatever placement left, when a port
reaches anything other than one buffer (commit a4f35d9). On this build it
inserted 4 such buffers and set 900 others back to their named cell.

With that fix the top was placed and routed again on the same build folder,
and ``make signoff-top signoff-checks`` gave SIGNOFF PASS for ``pcs_top``
(30 checks) with every project check passing. ``make handoff``, ``make
records`` and ``make pictures`` then ran on it. The records step stopped
once, because the port-driver report now ends with its count of ports off
their named buffer, which the excerpt script did not expect. The script was
corrected (commit 02af4af), and the rest ran clean.

The release run (run 30) was started on a clean clone of 02af4af, which
also carries the testbench's paired deletion trials. Its layout and sign-off
figures equal this run's at both levels.
