.. ===========================================================================
.. r50_compact.rst   Release 2.0 derivative, runs 50 to 53
.. ===========================================================================

===================================================
Runs 50 to 53: Release 2.0 Derivative demod_compact
===================================================

1. Outline
==========

The derivative is release 1.2's netlist (the patched RTL synthesized by the
base's script) on a core of 5,264 sites by 475 rows, 2,526.72 by 1,795.50
um, with the base's die margins of 20 sites and 3 rows. The die is 2,545.92
by 1,818.18 um, 4,628,941 um2, which is 79.99% of release 1.2's 5,786,599
um2, at an aspect of 1.400. Starting utilization is 66.4% with the frozen
cell area (1,376,937 um2) and 68.2% with the netlist's own cell area after
scan (1,456,746 um2), against 53% for release 1.2. The bank channels are
86.64 um.

2. Floorplan Attempts (Run 50)
==============================

Each attempt was judged at global route before any detailed routing. The
following table gives the global router's final overflow in tracks by
layer, the worst setup and hold slack of the flow's own report after the
repair at global route (flow constraints, with their margins), the global
router's wire length and the minimum feasible density that the placer
reported. The maps are in ``runs/images``, written by
``scripts/congestion_map.py`` from the router's congestion report (grey
macros, overflow from yellow to red, in bins of 14.4 um).

=======  ======  ======  ======  ======  ======  ======  =====  =========  =========
Attempt  Metal2  Metal3  Metal4  Metal5  Total   Setup   Hold   Wire (um)  Density
=======  ======  ======  ======  ======  ======  ======  =====  =========  =========
1        4,479   704     1,410   416     7,009   -0.32   0.25   9,424,715  0.612
2        1,830   103     1,051   46      3,030   -0.87   0.26   9,420,626  0.612
3        685     120     426     95      1,326   -1.08   0.22   9,571,982  0.600
4        160     135     260     112     667     +0.09   0.26   9,651,768  0.600
=======  ======  ======  ======  ======  ======  ======  =====  =========  =========

Attempt 1 is release 1.2's arrangement on the new outline: the banks along
the north and south edges, the back-to-back pair one 40 um channel from the
west edge, the energy column one channel from the east edge, the narrow
bank channels under soft blockages and the base's routing reserve (0.55 on
Metal2, 0.35 on Metal3). The placer needed 61.2% of the free area, above
the target density of 0.60, and the overflow sat in three places: the
noncoherent pass between the gain memory and the energy column (133% of
what detailed routing can fill at its worst), the 40 um edge channel beside
the pair (coherent-pass nets going round the pair), and the edge channel
beside energy memories 0 and 3 (energy and decoder nets). Metal2 held 64%
of the overflow at 41% average use.

.. image:: images/r50_attempt1_congestion.png
   :width: 480

Attempt 2 opens the bank channels to cells (66,000 um2 more room), pads the
cells of the noncoherent transpose and second-level transforms by one site
on each side, and cuts the routing reserve to 0.35 on Metal2 and 0.30 on
Metal3. The middle band cleared, and the edge channels were left.

.. image:: images/r50_attempt2_congestion.png
   :width: 480

Attempt 3 puts the pair and the energy column flush with the west and east
core edges, so the nets that went round them on the edge side pass on the
side of the middle band, which is 80 um wider for it. Global routing then
used the die margin beside the flush macros as a channel of 9.6 um.

.. image:: images/r50_attempt3_congestion.png
   :width: 480

Attempt 4 closes that margin to signal wiring on Metal2 to Metal5. Overflow
fell to 667 tracks, at most 3 on a gcell edge, mostly where the noncoherent
pass meets the north-west corner of energy memory 0, and the flow met
timing at global route. Detailed routing ended with 0 violations and 0
antenna violations. Release 1.1 routed from 150 tracks of overflow.

.. image:: images/r50_attempt4_congestion.png
   :width: 480

3. Repair and Power (Runs 51 and 52)
====================================

Run 51 is attempt 4 routed to GDS and judged by sign-off's layout, timing
and goals checks. Timing, routing, antennas, the grid and IR passed, with
setup +0.182 ns and hold +0.049 ns. It failed two items. Four outputs were
up to 10% over the 300 fF capacitance limit (``rebuffer40958/X`` 331.7 fF,
``u_second_q.second_level_q[9]`` Q 330.9 fF). The workload power was 14.51
mW against the goal of 13.86 mW (release 1.2).

The power was broken down by instance against release 1.2's run 48. Wire
capacitance at the typical corner rose from 1,024 to 1,254 pF (22%) while
the routed wire grew from 6.94 to 7.67 mm (10.5%), since the wires of the
denser middle band lie closer together. The clock tree took 4.51 mW against
4.25, the repair buffers 1.36 mW against 1.03, and flops and macros were
unchanged.

Run 52 built each candidate fix as a layout of its own and judged it with
sign-off's power, slack and electrical checks. Each row of the following
table names its change against the row it starts from.

=========  ==========================================  ========  =======  =======  =====  =========
Candidate  Change                                      Power     Setup    Hold     Clock  Overflow
=========  ==========================================  ========  =======  =======  =====  =========
a4         run 51                                      14.512    +0.182   +0.049   4.507  667
b          a4, capacitance margin of 20%               14.604    +0.067   +0.062   4.600  449
c          b, setup margin 0.05 ns instead of 0.15     14.107    +0.090   +0.027   4.379  83
d          b, no padding of the noncoherent pass       14.205    +0.056   +0.076   4.337  80
e          c, double-spaced rule on every clock net    14.127    +0.022   +0.011   4.337  830
f          e, setup margin 0                           14.179    -0.145   +0.032   4.282  2,153
g          c, no padding of the noncoherent pass       14.447    +0.021   +0.005   4.759  129
h          c, ingress and decoder pins on their logic  14.332    -0.353   +0.006   4.614  98
=========  ==========================================  ========  =======  =======  =====  =========

Power is the workload power in mW at the typical corner, setup and hold
the worst slack in ns over every mode (slow and fast corner), clock the
clock tree's power in mW and overflow the final global route's. The
capacitance margin cleared the electrical check in every candidate. The
setup margin of 0.05 ns took 0.1 to 0.17 mW off the repair buffers and left
0.09 ns of setup slack.

The other changes gave no gain that stood out from the spread between
layouts. The clock tree alone moved between 4.28 and 4.76 mW, with the same
settings, as the placement changed. Candidate h placed the ingress and
decoder pins beside the logic that they feed (the first layouts had put the
ingress logic below the west pair and the output queue below the energy
column, 1,000 um from their pins), but the ingress clock tree still took
0.39 mW against 0.23 in release 1.2, and a path from the reset
synchronizer to the block gate missed setup by 0.35 ns. The double-spaced
clock rule did not lower the clock tree's power.

Candidate c is the derivative's flow: attempt 4 with the capacitance margin
and the setup margin of 0.05 ns (``flow/compact.mk``).
