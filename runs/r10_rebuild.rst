.. ===========================================================================
.. r10_rebuild.rst   Rebuild from a clean build folder
.. ===========================================================================

==============================
Run 10: Rebuild of the Flow
==============================

1. Setup
========

After run 9 the CI check of the implementation constraints failed, because
the false path from ``test_mode`` left the test enables of all 30 clock
gates without a check:

.. code-block:: text

   FAULT: check_setup in mode flow:
   Warning: There are 30 unconstrained endpoints.
     u_bist.u_bist_gate.u_cell/SCE

The exception was narrowed to setup, so hold on ``test_mode`` stays timed.
The floorplan check also stopped on chain 5 at its 941st register, whose
output feeds a buffer tree of over 256 nets, the limit of the check's
search. The limit was raised to 4,096 nets, and all eight chains then traced
at 1,507 to 1,508 registers. The whole flow was then rebuilt from synthesis
in a separate build folder with four threads, while sign-off ran on run 9.

2. Result
=========

The rebuild reached the GDS with no router violation. Its figures, from
the layout tool's extraction, are compared with run 9 in the following
table.

================================  =========  =========
Figure                            Run 9      Run 10
================================  =========  =========
func setup, slow (ns)             0.271      0.401
func hold, fast (ns)              0.068      0.031
shift hold, fast (ns)             0.068      0.031
Overflow over adjusted capacity   32         38
Router violations                 0          0
================================  =========  =========

Hold on the fast corner is thinner than in run 9. Sign-off was not run on
this database.
