.. ===========================================================================
.. r13_block_gate.rst   Block clock gate high in the core tree
.. ===========================================================================

================================
Run 13: Block Clock Gate
================================

1. Change
=========

Run 12 showed that the idle power lay in the core tree that reaches the
unit gates and the memories. A block gate now stops the core clock of every
unit and memory. It opens on the OR of the units' clock requests, each of
which covers the unit's gate enables, its flags outside the gates and its
memory enables (specification section 8). Only the FIFO read side, its word
register and the core reset synchronizer stay on the free clock.

2. Result
=========

The flow ran from synthesis to GDS with the frozen outline. The placer put
the block gate at 1,272 x 1,074 um, near the middle of the die. The figures
are compared with runs 11 and 12 in the following table.

=================================== ========= ========= =========
Figure                              Run 11    Run 12    Run 13
=================================== ========= ========= =========
Tree buffers above the gates        489       327       49
Tree wire above the gates           45.7 mm   28.2 mm   4.1 mm
Sinks of the free core tree         894       125       37
Setup, func slow (ns), layout tool  0.552     0.36      0.34
Hold, fast (ns), layout tool        0.020     --        0.04
Overflow over adjusted capacity     46        --        63
Router violations                   0         0         0
=================================== ========= ========= =========

The idle script on the routed netlist, with the placement estimate of the
parasitics, gave:

.. code-block:: text

   Group (mW)         Workload       Idle
   Sequential            6.471      0.366
   Combinational         2.967      0.023
   Clock                 3.502      0.579
   Standard cells       12.940      0.968

   check idle: pass (6_final), idle/workload 0.075 (0.968 mW of 12.940 mW), estimate, limit 0.15

A sign-off run of the timing checks alone on this layout passed slack in
every mode and corner. The worst setup slack was 0.277 ns (func, slow) and
the worst hold slack 0.045 ns (shift, fast). The block gate's enable is not
among the worst paths.

3. Notes
========

The ingress tree grew from 12 to 26 buffers in this run, 13 of them
``sg13g2_buf_16``, for 43 sinks. It runs in idle too, and is included in
the idle figure above. The whole sign-off run on this RTL is run 14.
