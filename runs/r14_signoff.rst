.. ===========================================================================
.. r14_signoff.rst   Whole sign-off run from a clean clone
.. ===========================================================================

==============================================
Run 14: Whole Sign-Off Run from a Clean Clone
==============================================

1. Setup
========

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
c0d9e63 with an empty build folder. It synthesized the frozen RTL, ran the
flow to GDS, ran the whole sign-off configuration with eight jobs and three
times the tools' time-outs, and then the project's own checks. The layout
is the same as that of run 13: the DEF of the clean build equals the one
built in the working copy. The kit's extra DRC rules were left out, as in
run 9.

An earlier whole run on commit cc62808 was stopped after its ``mutants``
check had failed with 24 of 30 mutants caught (80%, 85% needed) and its DRC
had passed. The testbench then gained the checks of commit bbf3c18, which
caught the survivors 12, 21 and 26 of that draw, and this run followed.

2. Result
=========

The sign-off run ended with a pass, and every project check passed after
it. ``make signoff`` took 120 minutes from the empty build folder. Within
the sign-off run, DRC ended after 66 minutes and the ``rtl`` check, the
last, after 97. The workload's power at the typical corner was 18.89 mW,
macros included.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 5809 s
           note: not a full proof: 544 of 40210 compare points rest on 20000 random cycles
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slack of each mode and corner, from sign-off's own extraction, is
given in the following table.

=======  ============  =============  ============
Mode     Corner        Setup (ns)     Hold (ns)
=======  ============  =============  ============
func     slow          0.277          0.147
func     fast          3.021          0.045
shift    slow          1.888          0.190
shift    fast          5.800          0.045
bist     slow          0.277          0.147
bist     fast          3.021          0.045
=======  ============  =============  ============

The static drop is 2.55 mV (0.21%) on VDD and 3.51 mV (0.29%) on VSS at the
workload's current, against 1.6%. The layout checks passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2015 s
   PASS  ir           2 of 2 items passed, 2278 s
   PASS  lvs          12 of 12 items passed, 3101 s
   PASS  drc          3 of 3 items passed, 3962 s

3. Own Checks
=============

The project's own checks ran on the same layout after sign-off. Their
results are given in the following table.

=================== ============================================= ========
Check               Figure                                        Verdict
=================== ============================================= ========
Electromigration    worst 28.2% of the DC limit (VSS Metal1 rail) pass
Idle power          8.0% of load (1.129 of 14.068 mW)             pass
Reset, four-state   9 control outputs known after reset           pass
Scan shift          8 chains shifted intact in 4,781 cycles       pass
TopMetal2 spacing   no TopMetal2 shapes in the block              pass
Clock slew          no clock path slew limit set                  pass
=================== ============================================= ========

4. Notes
========

Hold repair placed 1,390 buffers, 582 of them in chains that end on a memory
input, far below the 3,000 at which the macro input registers would move to
the falling edge.

Three mutants of the all draw survive: two registers that are never reset
but are always written before they are read (``ready_peak_bits`` of the
scheduler, ``output_is_reply`` of the output queue) and ``test_mode`` stuck
at 0 at the noncoherent pass's gate, which only a scan shift through the
stitched netlist shows. In the control draw, 97 and 104 survived this run
and are caught by the checks of commit 5663636. The third, 102, rewrites
the user of the tail completion slot, which is read only while all four
slots are busy, and the bench never has more than one busy (completions
leave at most one a cycle, review R10).
