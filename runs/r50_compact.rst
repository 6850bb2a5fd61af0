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

4. Sign-Off of the Derivative (Run 53)
======================================

Run 53 is sign-off's whole run of ``signoff/demod_compact.toml`` in the
working build, on the layout that ``make compact-gds`` wrote from commit
845fc05. That layout equals candidate c's byte for byte. It is not a
release run, and release 1.2's base and ECO were not judged again.

It ended ``SIGNOFF FAIL demod_compact: 27 passed; failed: design, bench,
goals; not applicable: frozen, levels, faults, record``. The design and
bench checks could not build the bench, because an edit of ``tb/pending``
during the run made ``make eco-source`` write the patched copy again while
they read it. Run 53b ran design, bench and goals again on the same build
(``--only``, its own output folder): design 14 of 14, bench 16 of 16,
latency 257 and clear 3,247 cycles. The goals failed only on the workload
power, 14.107 mW against 13.86 mW, which is listed as open. The following
lines are taken from run 53's report.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           fail power_mw: 14.107 (at most 13.86) [open: ...]

The worst paths of each mode are given in the following table (slow corner
for setup and recovery, fast corner for hold, in ns).

=====  ===================================================  ========  ========
Mode   Worst path                                           Check     Slack
=====  ===================================================  ========  ========
func   ``u_noncoherent.u_transpose.out_index[0]`` to        setup     +0.090
       ``u_second_i.second_level_q[63]``
func   ``u_core_reset_sync.sync_stage[1]`` to               recovery  +0.877
       ``u_scheduler.noncoherent_peak_bits[2]``
shift  ``core_rst_n`` to ``energy[1].port_b_capture[9]``    recovery  +1.028
shift  ``core_rst_n`` to ``energy[1].u_port_b_gate`` GATE   setup     +1.816
bist   as func                                              setup     +0.090
every  ``scan_in[0]`` to ``u_coherent.even_half[0]`` SCD    hold      +0.027
=====  ===================================================  ========  ========

Release 1.2's worst hold was +0.018 ns at ``scan_in[7]`` into the
noncoherent pass. The flow repairs hold against a margin of 0.1 ns
(``HOLD_SLACK_MARGIN``), which left 0.027 ns at sign-off's fast corner.

The derivative's figures against release 1.2 (run 49) are given in the
following table.

==================================  ==============  ==============
Figure                              1.2 (run 49)    2.0 (run 53)
==================================  ==============  ==============
Die (um)                            2,840.16 x      2,545.92 x
                                    2,037.42        1,818.18
Die area (um2)                      5,786,599       4,628,941
Core utilization, cells and macros  57.6 %          72.5 %
Placed cells                        104,922         105,676
Routed wire (um)                    6,939,546       7,252,416
Wire capacitance, typical (pF)      1,024           1,159
Workload power (mW)                 13.86           14.11
Clock power (mW)                    4.48            4.61
Static drop VDD, VSS                0.15 %, 0.19 %  0.19 %, 0.20 %
Clock latency core_clk, ing_clk     4.14, 1.52 ns   4.52, 1.99 ns
Clock skew                          0.53 ns         0.61 ns
Mutants, all and control            26/30, 18/20    26/30, 18/20
==================================  ==============  ==============

The project's checks on the same layout (``make compact-checks``) passed 7
and found the clock slew check not applicable, as for the base: worst
electromigration 20.0% of the DC limit (a VSS Metal1 rail at 1.25 times the
workload), idle over workload 0.121 (1.360 of 11.265 mW), eight chains
shifted intact, scan capture recorded as the derivative's own reference (256
patterns), memory selection and the 760 spare cells of 76 clusters clean.
``make compact-power-corners`` gave a workload current of 9.42 mA at the
slow corner and 11.09 mA at the fast one. ``make compact-check-views``,
``make compact-check-layout`` (floorplan and pin order) and the bad inputs
of both passed (section 10 of the check description).
