.. ===========================================================================
.. r54_release13.rst   Release 1.3 layout and sign-off, runs 54 to 61
.. ===========================================================================

==========================================
Runs 54 to 61: Release 1.3 Layout
==========================================

1. Change
=========

Release 1.3 mends the BIST start rule in the RTL (specification section
14.1), so release 1.2's design is laid out again rather than patched in
metal. The main flow now synthesizes and lays out the patched copy that
``make eco-source`` writes, on release 1.2's floorplan and outline.

The first layout of that netlist placed the pins anew inside each
interface's region and moved some of them along the south and east edges.
It was stopped before sign-off, and ``flow/pins_fixed.tcl`` now places all
94 signal pins at the places of the committed abstract. Every later layout's
pin table equals release 1.2's.

2. Closure
==========

Each layout below was judged by sign-off's layout and timing checks before
the whole run. The figures are given in the following table.

=====  ======================================  ===========  ========  ========  ============================
Run    Flow change                             Setup (ns)   Hold (ns) Power     Result
=====  ======================================  ===========  ========  ========  ============================
54     pins fixed                              +0.099       +0.043    14.56 mW  electrical: slew 2.527 ns
                                                                                against 2.507 ns
55     slew repaired with 10% to spare         -0.155       +0.068    14.33 mW  slack: gating check into the
                                                                                block clock gate
56     setup repair aimed at +0.3 ns           +0.178       +0.060    14.11 mW  electrical, slack, power pass
57     whole sign-off of run 56's layout       +0.178       +0.060    14.11 mW  antenna: 1 net; mutants all
                                                                                25 of 30 (stopped in drc)
58     memory abstracts with Metal2 gate       +0.178       +0.060    14.11 mW  antenna and every layout and
       areas                                                                    timing check run pass
=====  ======================================  ===========  ========  ========  ============================

Setup is the worst of every mode at the slow corner and hold at the fast
corner, power the workload's at the typical corner.

Run 54's slew miss was one parity cell's 1 mm wire from the observation
logic of an energy memory's read enable, 2.527 ns at the slow corner. The
last slew repair works on global routes, which read it below the limit, so
``SLEW_MARGIN`` is 10.

Run 55's setup miss was a gating check into the block clock gate, from bank
1's ``bist_enable`` through the die-wide enable tree (a ``buf_1`` and an
``and4_2`` each driving 0.09 pF, and 0.57 ns of slew at the gate's input,
which raised its setup time to 0.38 ns). The layout tool's own timing had
that path at +0.21 ns. Sign-off reads the slow corner with 1.12 times the
extracted capacitance, and on this path the two differed by 0.37 ns, so setup
repair aims at +0.3 ns (``SETUP_SLACK_MARGIN``).

.. code-block:: text

   Startpoint: u_datapath.u_chip_buffer.bank[1].u_sram.u_check.bist_enable$_DFF_PP0_
   Endpoint: u_block_gate.u_cell (rising clock gating-check end-point clocked by core_clk)
        1    0.091    0.577    0.537    5.816 ^ rebuffer32167/X (sg13g2_buf_1)
        1    0.096    0.343    0.748    6.563 ^ u_block_gate._053_/X (sg13g2_and4_2)
                           -0.383    8.720   library setup time
                                    -0.155   slack (VIOLATED)

Run 57, the whole sign-off of run 56's layout, failed ``antenna`` on one
net: a 247 um Metal2 run into bank 0's ``A_BIST_ADDR[3]`` gave a ratio of
244 against 200. The memory's LEF gives that pin's gate area on Metal3, and
the router's own check left the Metal2 wire out (it read a cumulative ratio
of 24.9 on Metal3). A diode placed beside the pin after detailed routing, in
a trial that was not kept, did not help: the router joined it over Metal3,
and sign-off still read 244.1. The layout now reads copies of the memory
abstracts in which the 18 pins that give their gate area on Metal3 alone
give it on Metal2 too (``scripts/memory_lef.py``). The global router's
antenna repair then breaks the run with a jump to Metal3 about 5 um from the
pin, and sign-off's antenna check passes (run 58). Setup, hold and power
came out as in run 56. Run 57 also gave the mutant score of section 4. It
was stopped in ``drc`` and wrote no record.

3. Whole Sign-Off
=================

Run 59 is the whole sign-off of run 58's layout in the working build (``make
signoff SIGNOFF_FLAGS=--record``), before the mutant score was listed as a
tool item. It ended as follows, and wrote the figures into
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 509 s
   PASS  power        4 of 4 items passed, 707 s
   PASS  lvs          12 of 12 items passed, 1288 s
   FAIL  mutants      1 of 2 items passed, 1412 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1865 s
   SIGNOFF FAIL demod (not signed off): 29 passed; failed: mutants; not applicable: frozen, levels, faults, record

The worst paths are given in the following table.

=======  ===================================================================  ==========
Mode     Path                                                                 Slack (ns)
=======  ===================================================================  ==========
func     setup, slow: bank 1's ``u_check.bist_enable`` to the block clock      +0.178
         gate's enable (gating check)
bist     setup, slow: as func                                                 +0.178
func     recovery, slow: ``u_core_reset_sync.sync_stage[1]`` to               +0.924
         ``u_first_q.second_level_q``
shift    recovery, slow: ``core_rst_n`` to ``u_first_q.second_level_q[36]``    +0.786
all      hold, fast                                                           +0.060
=======  ===================================================================  ==========

The project's checks passed on the same layout (7 pass, clock slew not
applicable), among them the scan capture with one clock per pulse (256
patterns, 137 observation registers), the electromigration check (worst
21.3% of the DC limit) and the idle check (0.104). The supply currents
(``make power-corners``) took sign-off's workload activity to 14.112 mW at
the typical corner, 0.03% from sign-off's 14.107 mW, 11.84 mW (10.96 mA) at
the slow corner and 17.08 mW (12.94 mA) at the fast corner. The abstract and
timing model checks passed (94 signal pins, 1,068 port checks within 5.7
ps).

Run 60 is ``make signoff`` from a clean clone of commit f3610e5 with an
empty build folder, after the mutant score was listed as a tool item. Its
DEF equals run 59's byte for byte, and it ended as follows.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 694 s
   PASS  drc          3 of 3 items passed, 2705 s
   OPEN  mutants      1 of 2 items passed, 2134 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN demod (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults

The project's checks (7 pass, clock slew not applicable; the scan capture with one clock per pulse), the supply currents (typical workload within 0.03% of sign-off's) and the checks of the views passed on the same layout, and ``make signoff`` ended with 0 after 60 minutes, the first 12 beside CI in another clone. A run with ``--release`` was not made, since the release bars
admit no open item.

4. Mutants
==========

The all draw of release 1.3's RTL holds the same five port-invisible
survivors as release 1.1's (3, 5, 14, 23 and 26, ``r44_surviving_mutants``),
so the design's own bench catches 25 of 30 (83.3%) against 85% (runs 57 and
59, and CI on commit 3b309c8). Mutant 15,
the hold path of bank queue 3's entry 0, is caught by the patched bench's
``violation`` run, as in release 1.2. Sign-off's proofs of 3, 5, 14 and 26
ended without a verdict within 20 s of CPU time (empty proof logs), so the
item stands in ``tb/pending`` as a tool item, with the project's own checks
standing in (``make bench-checks``, ``make bench-probes``).

Run 57's control draw held a survivor on the new start rule, 105, the chip
write unit's ``idle`` held at 1. The bench had no start refused for a written
data word or a running pass ahead of it while every user was disabled, and
the ``bist`` run now has both. Run 59 caught 105, and the control draw
stands at 19 of 20. Survivor 3 was seen failing the transpose's array clock
assertion in ``make bench-checks`` (workload run) on release 1.3's RTL.

Run 61 tried the tool item again: sign-off's ``design`` and ``mutants``
checks alone (sign-off 1.6d, eight threads, 7 minutes) on commit 6580974's
build, whose RTL and bench are run 60's. It gave the same draw and verdict:
all 25 of 30 (83.3%, one more proved equivalent), control 19 of 20, the same
five survivors, and proof logs of 3, 5, 14 and 26 that end without a verdict
within the 20 s of CPU time. The proof of 23 found the mutant different
(satisfiable miter), in line with the cycle gap that only a broken ingress
contract gives (``r44_surviving_mutants``). The item stays a tool item.
