.. ===========================================================================
.. r01_cts_stock.rst   First clock tree on the placed block
.. ===========================================================================

=============================
Run 1: First Clock Tree
=============================

1. Setup
========

The tree was built on the placed database of the first full-size netlist
(RTL commit 8a17e56), with the cluster size of 8 that the IHP fanout limit
needs, a cluster diameter of 60 um and 100 um between buffers. Timing repair
followed in the post-tree hook, on the implementation constraints read again
against the built tree.

2. Result
=========

The core tree came out deep and skewed. The tree builder spent skew on data
paths because nothing bounded it.

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 11561 sinks.
   [INFO CTS-0018]     Created 3956 clock buffers.
   [INFO CTS-0102]  Path depth 31 - 48
   [INFO CTS-0901]  Latency 2227.8 - 3532.6 ps, skew 1304.8 ps, largest slew at a register 85.5 ps

Repair left the implementation constraints 1.845 ns short, all of it on
paths from ``test_mode`` into the ingress domain, which the crossing bound
limits to one core period after the input delay.

.. code-block:: text

   [INFO LPN-0116] The worst path runs from test_mode to u_ingress.write_gray\[1\]$_DFFE_PP_/D, with slack -1.780.

In the sign-off modes, where ``test_mode`` is held by case analysis, the
same database met setup and hold.

3. Diagnosis and Fix
====================

Two faults were found. The implementation constraints timed the static test
controls, so repair worked on paths that no mode has. ``test_mode`` was made
a false path there, and ``scan_en`` a setup false path into the ingress
domain. The tree's skew of 1.3 ns would put the port registers far from the
mean arrival that the port budgets count from, so the next run bounds skew.

4. Figures
==========

The figures of the run are given in the following table.

============================  ===========  ===========
Figure                        Before tree  After repair
============================  ===========  ===========
func setup, slow (ns)         -0.328       0.013
func hold, fast (ns)          -0.510       0.100
Flow constraints WNS (ns)     -1.22        -1.845
Hold buffers                  0            123
Hold cells on macro inputs    0            0
Utilization (%)               55.0         55.9
============================  ===========  ===========

Routing was not started from this database.
