.. ===========================================================================
.. r09_signoff.rst   Whole sign-off run on run 9
.. ===========================================================================

===========================
Run 9: Whole Sign-Off Run
===========================

1. Setup
========

The whole sign-off configuration (``signoff/demod.toml``) was run once on
the GDS and DEF of run 9, with ``--record``, eight jobs and three times the
tools' time-outs. The kit's extra DRC rules were left out, because they run
on one core and take over an hour on a core of 5.7 mm2.

2. Result
=========

Every timing scene passed. The worst slack of each mode and corner, from
sign-off's own extraction, is given in the following table.

=======  ============  =============  ============
Mode     Corner        Setup (ns)     Hold (ns)
=======  ============  =============  ============
func     slow          0.205          0.198
func     fast          3.081          0.069
shift    slow          1.319          0.198
shift    fast          5.590          0.069
bist     slow          0.205          0.198
bist     fast          3.081          0.069
=======  ============  =============  ============

The layout checks passed as well:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 942 s
   PASS  clocks       24 of 24 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1481 s
   PASS  routing      6 of 6 items passed, 1601 s
   PASS  lvs          12 of 12 items passed, 2499 s

Two checks failed. ``mutants`` belongs to the bench and already stood in
``signoff/pending``. ``drc`` found one rule broken along three memory edges,
which run 11 answers.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1838 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 3578 s
           fail rule/NW.b1: 264 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

The run was stopped after 91 minutes, with the ``rtl`` proof still working,
so ``rtl``, ``goals``, ``faults``, ``levels`` and ``record`` gave no verdict,
the run printed no final line and ``runs/signoff.csv`` was not written.

3. Notes
========

While this run was in progress, the floorplan check of the CI re-synthesized
the netlist in the main build folder after the change to the implementation
constraints of run 10. Sign-off had already copied the routed layout, and
the equivalence check passed, but ``build/synth/demod.v`` no longer is the
netlist that run 9 was built from. Run 10 rebuilt the whole flow from the
committed settings in a folder of its own and was not signed off.
