.. ===========================================================================
.. r03_grt_pins.rst   Global routes after moving the port pins
.. ===========================================================================

==================================
Runs 3 and 4: Port Pins and Layers
==================================

1. Setup
========

Both runs were rebuilt from synthesis on RTL commit 1d4af04 (run 3) and on
the working copy that followed it (run 4). Run 3 placed the ``ing_*`` pins
above the back-to-back pair and set the global-route reserves to 0.55 on
Metal2 and 0.45 on Metal3. Run 4 also moved the ``dec_*`` pins above the
energy column, where the output queue had been placed, and took the Metal3
reserve to 0.35.

2. Result
=========

Overflow fell from 1,350 to 544 tracks in run 3 and to 467 in run 4.

.. code-block:: text

   run 3   Metal2          433919        116281           26.80%             0 / 10 / 307
   run 3   Total          3442961        784877           22.80%             4 / 13 / 544
   run 4   Metal2          438163        117531           26.82%             0 /  5 / 269
   run 4   Total          3630071        786788           21.67%             4 /  6 / 467

In run 3 the largest remaining group was the 44 ``dec_data`` nets, whose
registers stood at y = 1,420 to 1,720 um above the energy column, while the
pins stood below it. In run 4 global placement put the ingress logic below
the pair this time, so the ``ing_*`` nets climbed the west strip again, now
downwards, and the energy column, flush with the east edge, still blocked
nets beside it.

3. Diagnosis and Fix
====================

Which side of a macro row the placer chooses for the port logic changes from
one netlist to the next, and a macro flush with the core edge leaves no
route past it. Pin regions that guess the side cannot fix that. The next run
keeps the back-to-back pair and the energy column one channel (40.32 um) off
the west and east edges, with soft blockages that keep cells out of those
edge channels, and gives each interface's pins the whole middle band of its
edge, so the pin placer picks the side of the logic.

4. Figures
==========

The figures of both runs are given in the following table.

============================  =========  =========
Figure                        Run 3      Run 4
============================  =========  =========
func setup, slow, tree (ns)   0.033      not timed
func hold, fast, tree (ns)    0.097      not timed
Flow WNS after route repair   -0.003     0.302
Hold buffers, tree and route  457, 804   389, 776
Hold cells on macro inputs    305        not counted
Overflow (tracks)             544        467
============================  =========  =========

Detailed routing was not started from either database.
