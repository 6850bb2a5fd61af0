.. ===========================================================================
.. r11_row_halo.rst   Rows cut clear of the memories after the DRC fault
.. ===========================================================================

==================================
Run 11: Rows Clear of the Memories
==================================

1. Cause
========

The kit's deck found one fault in the GDS of run 9, 264 markers of NW.b1
along three memory edges: the top of E0 (y = 1,411.58 um) and both edges of
the gain memory.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3578 s
           fail rule/NW.b1: 264 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
                at (2321.18, 1412.45) in demod, (2117.86, 1412.45) in demod, (2330.03, 1412.45) in demod and 261 more

The memories' heights are no multiple of the 3.78 um row, so their edges
fall inside a row pitch. The platform cuts the rows exactly at each macro,
and filler cells then filled the row that begins 2.14 um above E0's top,
putting their n-well 1.75 um from the memory's own. In run 9, 3,616 cells,
2,796 of them fillers, stood within 4 um above or below a memory.

2. Fix
======

``flow/tapcell.tcl`` cuts the rows with the macro halo of 5 um in both
directions, so no cell or filler stands in the halo. The whole flow was
rebuilt from the committed settings in a folder of its own, and then in the
main build folder.

3. Figures
==========

The figures of run 11 are compared with run 9 in the following table, from
the layout tool's extraction.

==================================  =========  =========
Figure                              Run 9      Run 11
==================================  =========  =========
Cells within 4 um of a memory edge  3,616      0
func setup, slow (ns)               0.271      0.552
func hold, fast (ns)                0.068      0.020
shift hold, fast (ns)               0.068      0.034
Hold cells, all                     1,303      1,067
Hold cells on macro inputs          559        462
Overflow over adjusted capacity     32         46
Router violations                   0          0
Antenna violations                  0          0
Utilization (%)                     55.5       55.5
==================================  =========  =========

Sign-off was not run on this database, so its DRC result is not measured.
The fix rests on the geometry above. The fast-corner hold of 0.020 ns is
thin, and sign-off's own extraction read run 9 within 1 ps of the layout
tool's.
