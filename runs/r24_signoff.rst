.. ===========================================================================
.. r24_signoff.rst   Whole sign-off run with the functional-input test
.. ===========================================================================

====================================================
Run 24: Whole Sign-Off Run with the Functional Test
====================================================

1. Setup
========

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
d567bff with an empty build folder. It synthesized the RTL with the
functional-input test of BIST (commits a8f0552 and d09230a), ran the flow
to GDS with hold repair kept behind the memories' test selection, ran the
whole sign-off configuration with eight jobs, and then the project's own
checks. The DEF of the clean build equals that of run 23, which was built
in steps in a working folder (``r15_functional_input_test.rst``). The kit's
extra DRC rules were left out, as in runs 9 and 14.

2. Result
=========

The sign-off run ended with a pass, and every project check passed after
it. ``make signoff`` took 125 minutes from the empty build folder. Within
the sign-off run, DRC ended after 54 minutes and the ``rtl`` check, the
last, after 100. The workload's power at the typical corner was 20.82 mW,
macros included, against 18.89 mW in run 14.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 675 s
   PASS  mutants      2 of 2 items passed, 1782 s
   PASS  drc          3 of 3 items passed, 3266 s
   PASS  rtl          7 of 7 items passed, 6018 s
           note: not a full proof: 543 of 40977 compare points rest on 20000 random cycles
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slack of each mode and corner, from sign-off's own extraction, is
given in the following table.

=======  ============  =============  ============
Mode     Corner        Setup (ns)     Hold (ns)
=======  ============  =============  ============
func     slow          0.445          0.188
func     fast          2.929          0.027
shift    slow          1.166          0.188
shift    fast          5.479          0.027
bist     slow          0.445          0.188
bist     fast          2.929          0.027
=======  ============  =============  ============

The static drop is 5.87 mV (0.49%) on VDD and 3.77 mV (0.31%) on VSS at the
workload's current, against 1.6%. The sign-off figures that change against
run 14 are compared in the following table.

============================== ============ ============
Figure                         Run 14       Run 24
============================== ============ ============
Synthesized cells              78,699       78,868
Logic cells, buffers aside     74,202       74,251
Placed cells                   93,581       95,981
Cell area (um2)                1,500,930    1,530,840
Utilization of the core        55.6 %       55.7 %
BIST cycles                    16,452       23,627
Setup, worst (ns)              0.277        0.445
Hold, worst (ns)               0.045        0.027
Workload power (mW)            18.89        20.82
============================== ============ ============

3. Own Checks
=============

The project's own checks ran on the same layout after sign-off. Their
results are given in the following table.

=================== ============================================= ========
Check               Figure                                        Verdict
=================== ============================================= ========
Electromigration    worst 35.0% of the DC limit (VSS Metal1 rail) pass
Idle power          7.5% of load (1.197 of 15.992 mW)             pass
Reset, four-state   9 control outputs known after reset           pass
Scan shift          8 chains shifted intact in 4,808 cycles       pass
TopMetal2 spacing   no TopMetal2 shapes in the block              pass
Clock slew          no clock path slew limit set                  pass
Memory selection    no hold cell ahead of the test selection      pass
=================== ============================================= ========

``make checks-bad-inputs`` on the same layout then ended with every check
failing on its input made to break it. The memory selection check failed
with one hold cell ahead of the selection, a buffer put on the Q of an
energy accumulation register:

.. code-block:: text

   check memory_select: fail, 1 hold cells ahead of the selection
   checks-bad-inputs: every check failed on its bad input

4. Notes
========

Hold repair placed 1,592 buffers. The memory selection check counts 343,
338 and 88 hold cells behind the selection in the cones of the banks, the
energy memories and the gain memory (a cell shared by several memories'
cones counted with each), far below the 3,000 at which the memory input
registers would move to the falling edge. The flow added 1,428 buffers
between registers ahead of the selection and their register loads, and 134
buffers at far-reaching read data pins remain after repair.

Ahead of the selection stand 578 logic cells and 736 buffers from design
and setup repair (counted with each memory whose pins they feed), which neither scan nor BIST
reaches. The fast-corner hold slack, 0.027 ns, is on the scan path from
``scan_in[0]`` into the first register of its chain, 18 ps less than in run
14.

The mutants of both draws are those of run 14 with commit 5663636: 27 of 30
of the all draw and 19 of 20 of the control draw are caught. The survivors
are two registers that are never reset but are always written before they
are read (``ready_peak_bits`` of the scheduler, ``output_is_reply`` of the
output queue), ``test_mode`` stuck at 0 at the noncoherent pass's gate,
which only a scan shift through the stitched netlist shows, and control
mutant 102, which rewrites the user of the tail completion slot that is
read only while all four slots are busy.
