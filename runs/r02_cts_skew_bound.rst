.. ===========================================================================
.. r02_cts_skew_bound.rst   Clock tree with bounded skew and slew
.. ===========================================================================

===================================
Run 2: Bounded Skew, First Routes
===================================

1. Setup
========

Two trees were built side by side on the placed database of run 1. The first
raised the clock slew aim from the libraries' 84 ps to 150 ps at the slow
corner. The second also bounded skew at 0.3 ns. The second was taken into
``flow/config.mk`` (``CTS_ARGS``), with the false paths of run 1 in the
implementation constraints, and global routing followed.

2. Result
=========

A slew aim of 150 ps cut the tree by 580 buffers but left the skew at
1.33 ns. The skew bound balanced it.

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: no tree with skew on purpose kept to its limit of 300 ps
   [INFO CTS-0018]     Created 3518 clock buffers.
   [INFO CTS-0901]  Latency 2963.1 - 3248.0 ps, skew 284.9 ps, largest slew at a register 150.7 ps

Global routing ended with overflow, mostly vertical and on Metal2.

.. code-block:: text

   Metal2          364254        112758           30.96%             0 / 12 / 890
   Total          3325123        779111           23.43%             6 / 14 / 1350

3. Diagnosis
============

The congestion report placed 500 of the 1,350 tracks in the strip between
the west die edge and the back-to-back pair, on the ``ing_*`` nets. The pins
stood below the pair, but global placement had put the ingress logic above
it, and the pair was flush with the core edge, so the nets climbed the 10 um
strip beside it. The next run moved the pins above the pair and lowered the
Metal2 and Metal3 reserves to 0.55 and 0.45.

4. Figures
==========

The three trees are compared in the following table (func mode).

============================  =========  ============  ===========
Figure                        Stock      Slew 150 ps   Skew 0.3 ns
============================  =========  ============  ===========
Clock buffers, core_clk       3,956      3,374         3,518
Skew (ps)                     1,305      1,327         285
Setup, slow (ns)              0.013      0.480         0.191
Hold, fast (ns)               0.100      0.100         0.100
Hold buffers                  123        131           390
Hold cells on macro inputs    0          not counted   232
============================  =========  ============  ===========

Of the core tree's 3,518 buffers, 592 serve the 867 sinks that no unit gate
covers (the scheduler, the ingress read side and the macros' clock pins).
The unit gates hang directly on the root net, and the placer puts each one
at the centre of its own loads. Moving them to the clock pin would lengthen
every gated trunk and add skew without shortening the ungated part, which
reaches across the die anyway, so they were left where the placer put them.
