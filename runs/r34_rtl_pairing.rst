.. ===========================================================================
.. r34_rtl_pairing.rst   Register names of the rtl check, runs 34 to 36
.. ===========================================================================

====================================================
Runs 34 to 36: Register Names of the ``rtl`` Check
====================================================

1. Failure
==========

A clean rebuild of release 1.0 (``make signoff`` from a clone of commit
a3902df, whose RTL, flow and constraints equal those of 51d6e3c) gave every
figure of run 33 but failed sign-off's ``rtl`` check, and a second run of
that check on the same build failed the same way.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 6029 s
           fail registers: 871 of 2652 registers' next states differ from the RTL
           fail macros: 1236 of 3658 macro inputs differ from the RTL
           note: 9481 registers of the RTL have no partner: u_datapath.u_coherent.u_transpose.element[351], ...
           note: 9481 registers of the final netlist have no partner: u_datapath.u_chip_buffer.capture[0][0], ...

Runs 14, 24 and 33 had passed the same check on the same kind of netlist.

2. Cause
========

The check reads the RTL through slang in Yosys, which names each bit of an
unpacked array by its place in the whole array (``element[351]``,
``capture[448]``). Synthesis named the same bits by element
(``element[7][7][18]``, ``capture[0][0]``). A comparison of the register
names of the check's reading (its own read script, run on its own) with
those of the synthesized netlist of release 1.0 found 9,487 of the 12,295
netlist registers without a register of that name in the RTL, all of them
bits of unpacked arrays (the transposes, the output queue's entries, the
bank queues, the capture words and 36 more). The check then pairs these
registers by other means, and the pairing does not repeat.

Run 34 repeated the check on this machine, from a clean clone of a3902df
with the layout of run 33 in a plain build folder and no copy of the
locked files beside the clone. It passed, but on other compare points than
run 33 did on the same netlist.

=======  =========================  ==========  ==================  ========
Run      Inputs                     Verdict     Compare points      Random
=======  =========================  ==========  ==================  ========
33       51d6e3c, clean clone       pass        41,124              545
other    a3902df, clean rebuild     fail        (9,481 unpaired)    --
34       a3902df, layout of run 33  pass        40,492              544
=======  =========================  ==========  ==================  ========

So the verdict on one netlist rested on a pairing that differs from run to
run and from machine to machine. Release 1.0's claim of sign-off is not
repeated by a clean rebuild on every machine.

3. Fix
======

Synthesis now names the bits of unpacked arrays as slang does
(``read_rtl -arrays bits``), and the equivalence reference likewise. Every
register of the netlist then carries a name of the check's reading, and the
comparison above finds 0 registers without a partner. The register that
observes a memory's pins is now named after the wrapper's output port
(``observed``), which the layout step for the parity trees, the memory
selection check and the scan capture follow. The layout was rebuilt
(setup +0.166 ns, hold +0.054 ns in a run of the slack and electrical
checks) and the committed views renewed (commits 3dffacf, 268e5ee and
ec96a5f).

4. Result
=========

Run 35 is ``make signoff`` from a clean clone of commit ec96a5f, with a
plain, empty build folder and no copy of the locked files beside the clone.
Run 36 is a second ``signoff run --only rtl`` on the build of run 35, with
an output folder of its own.

.. code-block:: text

   run 35:  PASS  rtl          7 of 7 items passed, 1473 s
                  note: not a full proof: 540 of 40178 compare points rest on 20000 random cycles
   run 36:  PASS  rtl          7 of 7 items passed, 775 s
                  note: not a full proof: 540 of 40178 compare points rest on 20000 random cycles

Both runs compare the same 40,178 points and leave the same 540 to random
cycles, and the check took a fifth of its former time.

Runs 34 to 37 and 42 ran with sign-off 1.6d and Yosys 0.69+post, and the
synthesis, layout, simulation and equivalence tools of the versions listed
in ``tools/README.rst``, as the failing rebuild did. Run 37, ``make
signoff`` from a clean clone of commit 7bb6b97 (run 35's layout with the
renewed record), ended ``SIGNOFF PASS demod: 30 passed; not applicable:
lock, frozen, levels, faults`` with the ``rtl`` check on the same 40,178
points and 540 random ones, and run 42, the check alone on run 37's build
with four jobs, passed on the same 40,178 points with 449 on random cycles,
the proof having settled more points within its budget.
