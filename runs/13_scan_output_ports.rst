===============================================
Run 13: scan outputs of the top without buffers
===============================================

``make signoff`` ran on a fresh clone of commit 4ac4ddf with an empty build
folder, 6 threads and the locked limits beside it. The partition passed with
setup +31.4 ps at SS and hold +9.9 ps at FF. The top failed five checks, all
on the scan outputs. The run was stopped during the top's DRC once the cause
was known, so its reports are incomplete and its figures were not kept.

.. code-block:: text

   SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  structure    6 of 7 items passed
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[4]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   FAIL  equiv        5 of 6 items passed
           fail registers: 89 of 2086 registers' next states differ from the synthesised netlist: u_bridge_core.abandoned, ...
   FAIL  gatesim      7 of 14 items passed
           fail final/test=workload: ... BENCH FAIL test workload cycle 39850: APB access to 480 gets no pready
   FAIL  rtl          5 of 6 items passed

Cause
=====

The top's stitch script hangs each partition chain's last output on the
first top flop of its slice and moves ``scan_out[c]`` to the slice's last
flop. Where the port had a buffer in front of it, the buffer's input was
moved. Where it had none, the port itself was moved, and its old net stayed
inside the chain under the port's name. The written netlist then joined
that link to the port, so ``scan_out[0]`` had two drivers and the link
shorted the APB bridge's request synchronizer to the chain, which broke the
bridge in the netlist.

In the placed top of run 08 every one of these ports had a buffer in front
of it when the chains were stitched, so no port was moved itself. With the
repairs' crosstalk cures off (run 10), nine of the fifteen had none.

Fix
===

A port with no buffer at stitching now gets one, and the chain's link takes
a name of its own (``scan_link_c``). On a top placed and routed with the fix,
``signoff run --only structure,electrical,equiv`` passed all three checks.
The full sign-off of the fixed commit is run 14.
