.. ===========================================================================
.. r15_functional_input_test.rst   Layouts of the functional-input test
.. ===========================================================================

==========================================
Runs 15 to 23: Functional-Input Test
==========================================

1. Change
=========

Review case S3 showed that a stuck hold buffer on a memory's functional
input was seen by neither scan nor BIST. BIST now runs a functional-input
test after March LR, through a selection in each memory wrapper (interface
specification section 8, commits a8f0552 and d09230a). The synthesized
netlist grew by 169 cells and 72 registers, and the outline stays.

The test only covers the cells between the selection and the macro pins,
so a hold cell must not stand ahead of the selection. The memory selection
check (``make check-memory-select``) walks the fan-in of every functional
memory pin in the layout's netlist and fails on a hold or delay cell that
no BIST sequencer output reaches. It found the first layout's one such
buffer, and runs 16 to 23 brought the flow to keep hold repair behind the
selection (``flow/memory_select.tcl``).

2. Runs
=======

Each run went from the frozen outline to GDS. The layout tool's figures and
the memory selection check are given in the following table, and sign-off's
slack and electrical checks where they ran.

===== ======== ========= ========= ========= ============= =====================================
Run   Commit   Setup     Hold      Overflow  Hold cells    Sign-off (slack, electrical)
                                             ahead
===== ======== ========= ========= ========= ============= =====================================
15    a8f0552  0.388     0.059     160       1             26 checks passed (rtl, drc not run),
                                                           setup 0.117, hold 0.065
16    57bf312  --        --        --        9             not run
17    5c4188e  0.083     0.046     112       2             not run
18    10c71bf  0.060     0.047     181       0             not run
19    d6cdebb  0.290     0.053     134       0             setup 0.233, hold 0.012,
                                                           capacitance over on 5 pins
20    5fca441  0.353     0.001     185       0             setup 0.238, hold -0.036 (21 ends),
                                                           capacitance over on 1 pin
21    bc13813  0.175     0.061     146       0             setup -0.065 (1 end), hold 0.036
22    abc0255  0.250     0.054     103       0             setup 0.009, hold 0.039
23    d567bff  0.472     0.049     156       0             setup 0.445, hold 0.027, both pass
===== ======== ========= ========= ========= ============= =====================================

Slack is in ns, setup in ``func`` at the slow corner and hold at the fast
corner. Overflow is in tracks over the adjusted capacity, with free tracks
on every edge. The router ended every run with no violations.

3. Cause and Fix
================

Run 16 held the nets ahead of the selection during hold repair alone. The
layout tool's setup pass inserts hold buffers too, and its hold pass sized
an existing buffer ahead of the selection into a delay cell, so nine hold
cells stood there. From run 17 the hold lasts through the whole timing
repair, after the tree and at global route, and covers the buffers ahead
of the selection as well as the nets. Run 17 still had two, on the Q of the
energy memories' guard registers, because the walk from the sequencer had
counted those registers as behind. Run 18 counts only combinational cells
as behind, as the check does, and passed it.

Holding these nets cost setup slack on paths that share them (0.060 ns in
run 18 on the decoder input path), so from run 19 setup repair aims 0.15 ns
past zero. Run 19's capacitance check failed on five read data pins of
bank 5, which drove up to 87 fF of routed wire to buffers beside far
capture registers. A quarter of each limit kept in design repair (run 20)
left one pin over, since global routing underestimates these wires. From
run 21 a read data pin whose loads lie over 150 um away gets a buffer at
the pin after the tree, and the capacitance margin was taken out again.

Run 20 missed hold at the fast corner on 21 scan paths: the next scan
stage's SCD hangs on the held Q net of a register ahead of the selection,
where no hold buffer could go. From run 21 such a register feeds its
register loads through a buffer of its own. Run 21 then missed setup by
0.065 ns at the block clock gate's enable, on a path through bank
arbitration logic that it shared with the memory pins, where held cells
could not be sized. Run 22 holds only the buffers ahead of the selection
(8.6 ps left on that path, through two single-strength inverters driving
72 and 102 fF), and run 23 lets the inverters be sized too.

4. Notes
========

Run 23's layout went into the whole sign-off run 24 (``r24_signoff.rst``),
built again from a clean clone, which gave the same DEF. The layout tool
read setup up to 0.27 ns better than sign-off in these runs (run 15), so
each flow change was judged by sign-off's slack and electrical checks,
about ten minutes a layout. The figures of run 16 were overwritten by run
17 in the same build folder, and only its memory selection count was kept.

The hold on the nets ahead of the selection comes at a price: 1,428 buffers
between held register outputs and their register loads, 134 buffers at read
data pins, and less room for setup repair on paths that share the memories'
input logic. The 578 logic cells and 736 repair buffers ahead of the
selection (counted with each memory whose pins they feed) are reached by neither scan nor BIST.
