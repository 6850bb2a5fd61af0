.. ===========================================================================
.. r25_scan_observation.rst   Layouts of the memories' scan observation
.. ===========================================================================

=======================================
Runs 25 to 32: Scan Observation
=======================================

1. Change
=========

Review case S3 left the logic ahead of the memories' test selection and the
select lines reached by neither scan nor BIST. Each memory wrapper now
captures, in test mode, the parity of groups of its memory's functional
pins in scan registers (specification section 9.1, commit 7536a0f): 137
registers, 1,251 XOR cells, 13 clock gates, and 26 registers of the delayed
``BIST_EN`` clear of review case D4. The synthesized netlist holds 75,732
logic cells, and the outline stays.

The parity must be taken behind the selection and behind the hold cells
there, so after each timing repair the layout moves every parity input onto
the net of its pin (``flow/memory_observe.tcl``), and the memory selection
check fails on any observed pin whose net lacks its parity input.

2. Runs
=======

Each run went from the stage that its change touched to GDS, in one build
folder. Sign-off's slack and electrical checks ran on each.

===== ======== ======================================================== =========================================
Run   Commit   Flow                                                     Sign-off (slack, electrical)
===== ======== ======================================================== =========================================
25    083068c  parity inputs moved onto the pins after each repair      setup 0.412, hold 0.080; slew over on 537
                                                                        pins (worst 1.788 ns at a bank mask pin),
                                                                        fanout over on 77
26    3385b56  a buffer for each four pins with their inputs where a    setup 0.089, hold 0.041; slew over on 221
               net passes a fanout of 8                                 pins (worst 1.932 ns)
27    working  parity cells, registers and their delay cells placed     setup 0.464, hold 0.075; slew over on 1
               by their pins after the tree                             pin (0.619 ns at a bank data pin, limit
                                                                        0.595)
28    working  neighbouring pins take neighbouring parity inputs        setup 0.273, hold 0.049; both pass
29    fe522de  the observation buffers' nets named apart from the       the other checks but rtl, drc, lvs, routing
               buffers                                                  and mutants: 86 scan inputs unconstrained
                                                                        behind the observation registers
30    4fa2ca9  observation registers on the wrapper's clock with a      constrained passes; minimum pulse width
               hold multiplexer (RTL)                                   short by 0.076 ns and clock slew over on 8
                                                                        observation register clock pins
31    working  the registers and their multiplexers stay where the      constrained, slack and the rest pass; slew
               clock tree reached them                                  over on 6 pins (1.205 ns at an energy
                                                                        memory's write enable)
32    working  the multiplexers move with the XOR cells                 see the run table
===== ======== ======================================================== =========================================

Slack is in ns, setup in ``func`` at the slow corner and hold at the fast
corner. Runs 27, 28, 31 and 32 were made from the working copy of the flow
before the commit that brings their change in. Global-route
overflow was 117 tracks in run 27 and 138 in run 28, with free tracks on
every edge, and the router ended both with no violations. The memory
selection check passed on runs 25 to 28.

3. Cause and Fix
================

Run 25: the parity inputs doubled the loads of the pins' nets behind the
repair's buffers, so 77 buffers drove up to 14 loads. The flow now gives
each four pins with their parity inputs a buffer of their own where a net
passes eight loads, so that each input still shares its pin's net.

Run 26: the placer had put each parity tree beside its register, up to
700 um from the memory, and the pins' nets ran out to it: a bank's mask
lane drove 1.9 ns edges. After the tree the parity cells, their registers
and the delay cells of their hold repair are placed at the mean position of
the pins below them, and the detailed placement and global route's design
repair that follow make room and buffer the trees' own nets.

Run 27: one bank data pin was 24 ps over the slew limit. Copies of one
signal had taken their parity inputs in any order, so a leaf XOR could read
pins 350 um apart. The pins of a chain now take its taps in the order of
their groups and of the pins within each group, so that neighbouring pins
feed one leaf and each copy's pins its own group.

Run 29: in sign-off's timing the observation registers, behind a clock gate
whose enable was tied low, had no clock in any mode, so the 86 scan inputs
that follow them in the chains were unconstrained. The registers now run
on the wrapper's clock and load only in test mode through a hold
multiplexer (commit 4fa2ca9), and the constrained check passed on run 30.

Run 30: the placement of the parity cells after the tree also moved the
registers, whose clock wires then ran up to the memories: eight clock pins
broke the slew limit, three the minimum pulse width and four clock leaf
buffers the capacitance limit. The registers now keep the place that the clock tree was built for.

Run 31: with the multiplexers left beside their registers, the pin of each
group of one pin (the write and read enables) ran to its multiplexer, and
six pins broke the slew limit. The multiplexers now move with the XOR cells,
and only the register's data and feedback nets run long.
