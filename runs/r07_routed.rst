.. ===========================================================================
.. r07_routed.rst   Scheduler padding, first GDS and the port buffers
.. ===========================================================================

=========================================
Runs 7 to 9: Routed Block and Port Buffers
=========================================

1. Setup
========

Run 7 added one site of placement padding on each side of every scheduler
cell and was taken through detailed routing, filler cells, the GDS merge and
the DEF view. Sign-off was then run on it for placement, antennas, routing
and timing. Run 8 marked the port buffers as fixed before the post-tree
repair, and run 9 inserted a buffer at every port that had none before that
mark (``flow/port_buffers.tcl``). All three share the netlist of RTL commit
40ab187.

2. Result
=========

The padding cleared the scheduler. The global route of run 7 ended 51 tracks
over the adjusted capacity, with free tracks on every such edge, and the
router finished in 13 s with no violation. Sign-off found one fault:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 648 s
           fail port_buffers: 22 ports meet logic with no buffer or pad between: ing_data[0], ing_data[10], ...
   PASS  slack        60 of 60 items passed, 659 s
   PASS  clocks       24 of 24 items passed, 1009 s
   PASS  routing      6 of 6 items passed, 1175 s

3. Diagnosis and Fix
====================

In run 7 the ingress data ports drove their input registers through
``sg13g2_dlygate4sd1_1`` cells, which hold repair had made of the port
buffers. Run 8 showed that the placed database already had no buffer on
those ports, because placement's repairs had removed them, so fixing the
buffers at the tree was too late. Run 9 inserts the missing buffers before
the post-tree repair and fixes all port buffers, after which every one of
the 92 signal ports has its own buffer (two also carry an antenna diode).

4. Figures
==========

The figures of runs 7 and 9 are given in the following table. Timing is the
layout tool's own on extracted wires; the sign-off figures of run 7 are in
the last rows.

==================================  =========  =========
Figure                              Run 7      Run 9
==================================  =========  =========
Clock skew, core_clk (ps)           293        293
func setup, slow (ns)               0.244      0.271
func hold, fast (ns)                0.036      0.068
shift hold, fast (ns)               0.046      0.068
Hold cells, all                     1,296      1,303
Hold cells on macro inputs          561        559
Overflow over adjusted capacity     51         32
Router violations                   0          0
Utilization (%)                     55.5       55.5
Sign-off setup, worst mode (ns)     0.166      0.205
Sign-off hold, worst mode (ns)      0.040      0.069
==================================  =========  =========

The hold repair put 559 cells on 291 of the 3,624 macro input pins, far
below the 3,000 at which the plan moves the macro input registers to the
falling edge.
