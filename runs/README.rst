.. ===========================================================================
.. README.rst   Layout runs of demod and their figures
.. ===========================================================================

====
Runs
====

1. Table of Runs
================

Every layout run that decided something is listed in the following table,
with its record. Setup slack (WNS, TNS) is that of the ``func`` mode at the
slow corner and hold slack that at the fast corner. Overflow is that of the
final global route, in tracks. Area is the utilization of the core by cells
and macros after the stage's repairs.

=====  ========  ==============  ======  ======  ======  ========  =====  =====  ======================
Run    RTL       Stage reached   WNS     TNS     Hold    Overflow  DRC    Area   Record
=====  ========  ==============  ======  ======  ======  ========  =====  =====  ======================
1      8a17e56   clock tree      0.013   0.00    0.100   --        --     55.9   ``r01_cts_stock``
2      8a17e56   global route    0.191   0.00    0.100   1,350     --     55.5   ``r02_cts_skew_bound``
3      1d4af04   global route    0.033   0.00    0.097   544       --     55.6   ``r03_grt_pins``
4      working   global route    --      --      --      467       --     55.6   ``r03_grt_pins``
5      40ab187   detailed route  0.187   0.00    0.016   299       0      55.5   ``r05_edge_channels``
6      40ab187   GDS             --      --      --      110       0      55.5   ``r05_edge_channels``
7      40ab187   sign-off, part  0.166   0.00    0.040   51        0      55.5   ``r07_routed``
8      40ab187   GDS             --      --      --      --        0      55.5   ``r07_routed``
9      40ab187   sign-off        0.271   0.00    0.068   32        0      55.5   ``r07_routed``
10     40ab187   GDS             0.401   0.00    0.031   38        0      55.5   ``r10_rebuild``
11     40ab187   GDS             0.552   0.00    0.020   46        0      55.5   ``r11_row_halo``
12     working   GDS             0.36    0.00    --      --        0      55.6   ``r12_unit_gates``
13     ad27330   GDS             0.34    0.00    0.04    63        0      55.6   ``r13_block_gate``
14     ad27330   sign-off        0.277   0.00    0.045   63        0      55.6   ``r14_signoff``
15     a8f0552   sign-off, part  0.117   0.00    0.065   160       0      55.4   ``r15_functional_input_test``
16     d09230a   GDS             --      --      --      --        --     --     ``r15_functional_input_test``
17     d09230a   GDS             0.083   0.00    0.046   112       0      55.7   ``r15_functional_input_test``
18     d09230a   GDS             0.060   0.00    0.047   181       0      55.5   ``r15_functional_input_test``
19     d09230a   sign-off, part  0.233   0.00    0.012   134       0      55.5   ``r15_functional_input_test``
20     d09230a   sign-off, part  0.238   0.00    -0.036  185       0      55.5   ``r15_functional_input_test``
21     d09230a   sign-off, part  -0.065  -0.06   0.036   146       0      55.7   ``r15_functional_input_test``
22     d09230a   sign-off, part  0.009   0.00    0.039   103       0      55.7   ``r15_functional_input_test``
23     d09230a   sign-off, part  0.445   0.00    0.027   156       0      55.7   ``r15_functional_input_test``
24     d09230a   sign-off        0.445   0.00    0.027   156       0      55.7   ``r24_signoff``
25     7536a0f   sign-off, part  0.412   0.00    0.080   --        0      --     ``r25_scan_observation``
26     7536a0f   sign-off, part  0.089   0.00    0.041   --        0      --     ``r25_scan_observation``
27     7536a0f   sign-off, part  0.464   0.00    0.075   117       0      56.0   ``r25_scan_observation``
28     7536a0f   sign-off, part  0.273   0.00    0.049   138       0      56.0   ``r25_scan_observation``
29     7536a0f   sign-off, part  0.273   0.00    0.049   138       0      56.0   ``r25_scan_observation``
30     4fa2ca9   sign-off, part  --      --      --      --        0      --     ``r25_scan_observation``
31     4fa2ca9   sign-off, part  --      --      --      --        0      --     ``r25_scan_observation``
32     4fa2ca9   sign-off, part  0.239   0.00    0.074   170       0      56.0   ``r25_scan_observation``
33     4fa2ca9   sign-off        0.239   0.00    0.074   170       0      56.0   ``r33_release``
34     4fa2ca9   rtl check       0.239   0.00    0.074   170       0      56.0   ``r34_rtl_pairing``
35     4fa2ca9   sign-off        0.166   0.00    0.054   226       0      56.5   ``r34_rtl_pairing``
36     4fa2ca9   rtl check       0.166   0.00    0.054   226       0      56.5   ``r34_rtl_pairing``
37     4fa2ca9   sign-off        0.166   0.00    0.054   226       0      56.5   ``r34_rtl_pairing``
38     working   sign-off, part  -0.317  -2.09   0.025   --        0      --     ``r38_power_recovery``
39     working   sign-off, part  0.263   0.00    0.076   --        0      58.0   ``r38_power_recovery``
40     0f7c4af   sign-off, part  0.342   0.00    0.016   150       0      57.6   ``r38_power_recovery``
41     0f7c4af   sign-off        0.342   0.00    0.016   150       0      57.6   ``r41_release``
42     4fa2ca9   rtl check       0.166   0.00    0.054   226       0      56.5   ``r41_release``
44     0f7c4af   sign-off        0.342   0.00    0.016   150       0      57.6   ``r44_surviving_mutants``
45     0f7c4af   mutant check    --      --      --      --        --     --     ``r44_surviving_mutants``
46     87352a0   ECO, part       0.342   0.00    0.016   0         0      57.6   ``r46_eco``
47     87352a0   ECO sign-off    0.342   0.00    0.016   0         0      57.6   ``r46_eco``
48     87352a0   ECO, part       0.342   0.00    0.018   0         0      57.6   ``r46_eco``
49     0f7c4af   sign-off        0.342   0.00    0.016   150       0      57.6   ``r46_eco``
49     87352a0   ECO sign-off    0.342   0.00    0.018   0         0      57.6   ``r46_eco``
50.1   working   global route    -0.32   -6.33   0.25    7,009     --     72.3   ``r50_compact``
50.2   working   global route    -0.87   -26.14  0.26    3,030     --     72.6   ``r50_compact``
50.3   working   global route    -1.08   -2.17   0.22    1,326     --     72.6   ``r50_compact``
50.4   working   global route    0.09    0.00    0.26    667       --     72.5   ``r50_compact``
51     working   sign-off, part  0.182   0.00    0.049   667       0      72.5   ``r50_compact``
52     working   sign-off, part  0.090   0.00    0.027   83        0      72.5   ``r50_compact``
53     845fc05   sign-off        0.090   0.00    0.027   83        0      72.5   ``r50_compact``
54     working   sign-off, part  0.099   0.00    0.043   --        0      --     ``r54_release13``
55     working   sign-off, part  -0.155  -0.16   0.068   --        --     --     ``r54_release13``
56     working   sign-off, part  0.178   0.00    0.060   --        --     --     ``r54_release13``
57     63b0d78   sign-off        0.178   0.00    0.060   --        --     --     ``r54_release13``
58     working   sign-off, part  0.178   0.00    0.060   100       --     58.4   ``r54_release13``
59     3b309c8   sign-off        0.178   0.00    0.060   100       0      58.4   ``r54_release13``
60     f3610e5   sign-off        0.178   0.00    0.060   100       0      58.4   ``r54_release13``
61     6580974   mutant check    --      --      --      --        --     --     ``r54_release13``
=====  ========  ==============  ======  ======  ======  ========  =====  =====  ======================

Slack is in ns and area in percent. Runs 1 to 3 are timed after the tree on
estimated wires, runs 5, 9 to 13 and 16 to 18 on the layout tool's
extraction, and runs 7, 14, 15 and 19 to 24 by sign-off. Runs 15 to 24 carry
the functional-input test of BIST, and from run 16 its compare after a
write. Runs 16 to 23 were made in one build folder, each from the stage
that its flow change touched, and their record gives the flow commit of
each. Runs 4 and 12 were built from a working copy of
the RTL between two commits and are kept only for their routing and idle
power figures. Runs 5 and 6 were routed in side variants of the flow, so that the
main database could go on to the next floorplan. The overflow of runs 6 to
13 lies under the adjusted capacity alone, with free tracks on every edge
that it names. DRC is the router's count at the end of detailed routing.
Sign-off's whole run on run 9 failed DRC (rule NW.b1), which run 11 removes
by geometry, and DRC passed in runs 14 and 24. Open items stood in
``signoff/pending``, which was empty from run 14 to run 37. Since release
1.1 they stand in ``tb/pending``, the place of the locked list, which holds
one row: the mutant score of the all draw (run 40).

The figures that sign-off's ``record`` check compares stand in
``runs/signoff.csv``. The file is written by the sign-off command itself,
with ``--record``, and is not edited by hand. It holds the figures of run
35, recorded by a run of the checks that give them (bench, size, placement,
slack, power, exceptions, constrained, routing and goals) on the layout of
run 35, whose wire length had moved 3.9% from run 32's record with the
renamed registers. Before that it held run 32's figures, recorded the same
way, since a release run compares with the record and cannot write it.
Runs 25 to 32 were judged by sign-off's checks run on their own (slack and
electrical, and from run 29 most of the others), and runs 30 and 31 by the
checks that they failed.

Run 33 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit 51d6e3c, whose layout equals that of run 32. It ended
``SIGNOFF PASS`` with every figure within the record.

Runs 34 to 36 concern the register names of sign-off's ``rtl`` check
(``r34_rtl_pairing``). Run 34 is that check alone on the layout of run 33,
run 35 ``make signoff`` from a clean clone of commit ec96a5f, which names
the bits of unpacked arrays in synthesis as the check reads them, and run
36 the check alone again on the build of run 35.

Runs 38 to 40 are release 1.1's power recovery (``r38_power_recovery``),
judged by sign-off's checks run on their own. Runs 38 and 39 were built
from working copies: their RTL is that of commit 0f7c4af but for the
FIFO entries, which run 40 packs, and run 38 has no spare cells.

Run 37 is ``make signoff`` from a clean clone of commit 7bb6b97, release
1.0's RTL with the renamed registers and the renewed record, and passed.
Run 41 is release 1.1's release run from a clean clone of commit f4cc139,
which failed only the mutant score of the all draw (``r41_release``), and
run 42 the ``rtl`` check alone again on the build of run 37.

Runs 46 to 48 are release 1.2's metal-only ECO on release 1.1's base
(``r46_eco``). Their RTL is the patched copy of commit 87352a0, their
layout release 1.1's with the patch of ``flow/eco_patch.tcl``, and their
overflow that of the global route of the patch nets alone. Run 46 is the
ECO's layout with the checks of its frozen base, timing, routing and
antennas, run 47 the ECO's whole sign-off on the same layout, which failed
``equiv`` and ``rtl`` on the first identifier patch, and run 48 the revised
patch, on a base that make rebuilt from synthesis in a second build
folder, with ``equiv``, ``rtl``, ``frozen`` and the recording checks.
Run 49 is release 1.2's release run, ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of commit 9f4b73e. It judges release 1.1's base (first
row) and the ECO (second row), whose patched bench is that of commit
0399cad.

Runs 50 to 53 are release 2.0's derivative ``demod_compact`` on its own
outline (``r50_compact``). Runs 50.1 to 50.4 are its four floorplan
attempts, judged at global route with the flow's own timing report after
its repair there, so their slack is the flow's and not sign-off's. Run 51 is
attempt 4 routed and judged by sign-off's layout, timing and goals checks.
Run 52 is eight repair candidates, each a layout of its own judged by
sign-off's power, slack and electrical checks, and its row gives candidate
c, which became the flow. Run 53 is the whole sign-off of that layout in the
working build, with run 53b, the design, bench and goals checks again,
after an edit during the run restarted the patched copy that the bench
read. Area is the core's utilization by cells and macros.

Runs 54 to 60 are release 1.3, release 1.2's design with the BIST start
rule mended, laid out again on release 1.2's outline
(``r54_release13``). Runs 54 to 58 are its layouts, each judged by
sign-off's layout and timing checks, and run 57 the whole sign-off of run
56's layout, stopped in its DRC. Run 59 is the whole sign-off of run 58's
layout in the working build, which recorded its figures, and run 60 is
``make signoff`` from a clean clone of the release commit. Run 61 is the
mutant check alone again on the same RTL and bench. Slack in these rows is
sign-off's worst of every mode.

Runs 44 and 45 judge release 1.1's surviving mutants
(``r44_surviving_mutants``). Run 44 is ``make signoff`` without
``--release`` of commit 1d891a8 on run 41's layout, and ended open only on
the mutant score, now a tool item. Run 45 is the mutant check alone from a
clean clone of commit 8318f6b, with the bank queue testbench's cases on
every entry. A run 43 of the mutant check was stopped unfinished, to give
its cores to run 44.

