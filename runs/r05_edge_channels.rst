.. ===========================================================================
.. r05_edge_channels.rst   Edge channels, energy channels and first routes
.. ===========================================================================

==========================================
Runs 5 and 6: Edge and Energy Channels
==========================================

1. Setup
========

Both runs were rebuilt from synthesis on RTL commit 40ab187. Run 5 kept the
back-to-back pair and the energy column one channel (40.32 um) off the west
and east core edges, with soft blockages in those edge channels, and let the
``ing_*`` and ``dec_*`` pins take any place along the middle band of their
edge. Run 6 also widened the two facing channels of the energy column from
60 to 100 um.

2. Result
=========

Run 5 cleared the west edge. Its overflow of 299 tracks sat in the east edge
channel beside E0, on the read data of E1.

.. code-block:: text

   NET net19613 max_cap19621/X@2804,1194 u_datapath.u_noncoherent.energy_capture\[1\]\[27\]$_DFF_PN0_/D@2688,1391

The capture registers of E1 stood above the column (y = 1,391 to 1,402 um)
instead of in the 60 um channel that E1 faces, so its 32 read bits ran up
the edge channel. With 100 um facing channels, run 6 kept them at their pins
and the overflow fell to 95 tracks after the first global route and about
110 after repair, all of it under the adjusted capacity:

.. code-block:: text

   [INFO GRT-9010] 82 gcell edges exceed the adjusted capacity by 110 tracks; all have free tracks.

Of these, 71 tracks lay over the scheduler at x = 1,600 to 1,700 um,
y = 800 to 1,000 um, on its per-user ready queues.

Run 5 was routed in a side variant to learn the router's run time on this
block. It finished in 19 s with no violation and no antenna fault, and
extraction gave these figures:

.. code-block:: text

   func   slow  setup_wns    0.187   hold_wns    0.148
   func   fast  setup_wns    2.928   hold_wns    0.016
   shift  fast  setup_wns    5.719   hold_wns    0.029
   bist   fast  setup_wns    2.913   hold_wns    0.029

3. Fix
======

The next run pads every scheduler cell by one site on each side in global
placement (``flow/place_padding.tcl``).

4. Figures
==========

The figures of both runs are given in the following table.

============================  =========  =========
Figure                        Run 5      Run 6
============================  =========  =========
Clock skew, core_clk (ps)     272        301
Flow WNS after route repair   0.298      0.277
Hold buffers, tree and route  488, 978   574, 1167
Overflow (tracks)             299        110
Router violations             0          0
============================  =========  =========
