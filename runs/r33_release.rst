.. ===========================================================================
.. r33_release.rst   Release run of demod 1.0
.. ===========================================================================

================================
Run 33: Release 1.0 of demod
================================

1. Setup
========

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
51d6e3c with an empty build folder. It synthesized the RTL with the scan
observation of the memory inputs and the delayed ``BIST_EN`` clear, ran the
flow to GDS, wrote the hand-off views, ran the whole sign-off configuration
under the release bars with eight jobs, and then the project's checks and
the checks of the views. The DEF of the clean build equals that of run 32,
which was built in steps in a working folder, and ``runs/signoff.csv``
holds run 32's figures, recorded by a run of the recording checks of its
own, since sign-off refuses ``--record`` beside ``--release``. A release of
over 10,000 cells leaves the kit's extra DRC rules out.

2. Result
=========

The sign-off run ended with a pass under the release bars. Within it DRC
ended after 50 minutes and the ``rtl`` check, the last, after 127.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 2210 s
   PASS  lvs          12 of 12 items passed, 2267 s
   PASS  drc          3 of 3 items passed, 3025 s
   PASS  rtl          7 of 7 items passed, 7621 s
           note: not a full proof: 545 of 41124 compare points rest on 20000 random cycles
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, faults

The worst slack of each mode and corner, from sign-off's own extraction, is
given in the following table.

=======  ============  =============  ============
Mode     Corner        Setup (ns)     Hold (ns)
=======  ============  =============  ============
func     slow          0.239          0.179
func     fast          2.942          0.074
shift    slow          0.959          0.179
shift    fast          5.398          0.074
bist     slow          0.239          0.179
bist     fast          2.942          0.074
=======  ============  =============  ============

The static drop is 3.54 mV (0.30%) on VDD and 3.09 mV (0.26%) on VSS at the
workload's current, against 1.6%. The workload's power at the typical corner
is 20.86 mW, macros included. The sign-off figures that change against run
24 are compared in the following table.

============================== ============ ============
Figure                         Run 24       Run 33
============================== ============ ============
Logic cells, buffers aside     74,251       75,928
Synthesized cells              78,868       80,661
Registers                      12,132       12,295
Placed cells                   95,981       99,576
Cell area (um2)                1,530,840    1,575,690
Wire length (um)               5,896,440    6,545,097
Setup slack, worst (ns)        0.445        0.239
Hold slack, worst (ns)         0.027        0.074
Workload power (mW)            20.82        20.86
IR drop VDD / VSS (%)          0.49 / 0.31  0.30 / 0.26
============================== ============ ============

3. Project Checks
=================

``make checks`` and ``make check-views`` ran after sign-off on the same
build; their summary lines follow.

.. code-block:: text

   check em: pass, worst 25.1% of the DC limit (VSS Metal1 wire at 1638.17, 1205.82)
   check idle: pass (6_final), idle/workload 0.081 (1.281 mW of 15.786 mW), limit 0.15
   check reset-x: pass, 9 control outputs known from reset to 2000 cycles after release
   check scan: pass, 8 chains shifted intact in 4868 cycles at 40.0 ns
   check scan-capture: pass, 64 patterns, 137 observation registers known and toggling,
       120 of them equal to their pins' parity
   check scan-responses: pass, 12295 flops x 64 patterns recorded as the reference
   check tm2: pass, 0 TopMetal2 shapes, no wide parallel pair within 50 um
   check clock-slew: not applicable, no clock path slew limit is set in modes func, shift, bist
   check memory_select: pass, 0 hold cells ahead of the selection, 0 memory pin nets
       without their parity inputs
   checks: 6 pass, not applicable: check-clock-slew
   check abstract: pass, size, 94 signal pins and 12 supply landings match the DEF and the 12 taps
   check timing-model: pass, 1068 port checks in 6 scenes within 10 ps, largest difference
       7.6 ps (scan_out[1] setup, shift_slow_1p08V_125C)

The scan chains are seven of 1,537 flops and one of 1,536. The scan
responses of this clean build are its own record, so the capture's
comparison of responses says something only against a changed netlist, as
the bad input ``capture_stuck`` shows.

4. Mutants
==========

26 of 30 mutants of the all draw and 18 of 20 of the control draw are
caught (bars 26 and 14). Sign-off's bench may not look inside the design,
and sign-off's mutant runs do not instantiate checks bound into it, so the
better tests of the survivors run beside it, in CI:

- 5 and 14, ``ready_peak_bits`` of the scheduler and ``output_is_reply`` of
  the output queue never reset. Both are written before they are read: an
  entry's peak bits reach the noncoherent pass only through a launch at the
  head, which needs the push that writes them, and the reply flag is read
  only with ``output_valid``, which is set on the same edge that writes it.
  ``make bench-checks`` fails on a read before the first write and on any
  value but the reset value before it, and failed on copies of the RTL
  without the resets.
- 24, ``test_mode`` stuck at 0 at the noncoherent unit gate's test pin.
  ``make bench-probes`` checks that every clock gate passes each edge in
  test mode with the block idle, and failed on that fault.
- 26, a stage of the delayed reset copy of the gain memory stuck at 1, and
  control 97, that copy's term in the compare gate's enable stuck. The copy
  backs up the clear of ``BIST_EN``, which the select's synchronous clear
  already gives while the core clock runs through a reset, as the
  specification asks, and the gate term only saves clock power, so neither
  shows at a port.
- Control 102, the tail completion slot's user written in every cycle. A
  k-induction proof (``make formal``) shows that the four completion slots
  are never all busy, so no run can reach it (review finding E12).

5. Not Run
==========

The kit's extra DRC rules are left out of a release of this size; they ran
once on the GDS of run 24 (five of six parts ended with no marker, the longest after 4.8 hours, and the sixth was still running after 6.3 hours when the session ended, so they are not counted as clean).
