.. ===========================================================================
.. r12_unit_gates.rst   Scheduler and input register gates
.. ===========================================================================

================================
Run 12: Gates Inside the Units
================================

1. Cause
========

The idle script failed on run 9 with 36.4% of the workload's standard-cell
power. In the idle run the core tree above the unit gates took 3.90 mW and
the flip-flops on the free clock 2.43 mW.

.. code-block:: text

   Group (mW)         Workload       Idle
   Sequential            8.078      2.429
   Clock                 6.622      3.898
   Standard cells       17.455      6.348

A count of the clock pins on the synthesized netlist gave 833 core
flip-flops on the free clock: the scheduler's 615, and the input registers
of the chip write, the FIFO word register, the output queue capture and the
memories' BIST select registers.

2. Fix
======

The scheduler got a gate opened by its busy state and its input flags, and
the input registers got small gates opened by their valid flags. That left
60 core flip-flops on the free clock.

3. Result
=========

The idle run was simulated on the routed netlist and its power taken with
the placement estimate of the parasitics. The workload run was not measured
on this database, because the next run replaced it.

=================================== ============= =============
Figure                              Run 11        Run 12
=================================== ============= =============
Core flip-flops on the free clock   833           60
Tree buffers above the unit gates   489           327
Tree wire above the unit gates      45.7 mm       28.2 mm
Idle standard-cell power            6.35 mW (1)   3.85 mW (2)
=================================== ============= =============

(1) Run 9, sign-off parasitics. (2) Placement estimate.

Idle power stayed near 22% of the workload's. The tree above the unit
gates still spanned the die to reach 31 gates and 34 memory clock pins, and
the tree builder balanced them against the deep gated branches with 205
``sg13g2_buf_8`` and 32 ``sg13g2_buf_16``. Most of the idle clock power was
the internal power of those buffers, so the gating had to move above them.
