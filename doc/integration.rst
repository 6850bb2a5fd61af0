.. ===========================================================================
.. integration.rst   Chip integration notes of the demod block
.. ===========================================================================

===============================
Tranent-DEMOD Integration Notes
===============================

1. Design
=========

The block ``demod`` is delivered as one flat hard block in IHP SG13G2 with 13
SRAM macros inside. It routes signals on Metal1 to Metal5 and its supply grid
on Metal1, Metal5 and TopMetal1, and every layer from Metal1 to TopMetal1 is
blocked over the whole outline apart from the pin openings. TopMetal2 is left
to the chip, which lands its supply on the ends of the block's TopMetal1
trunks. The ports, word formats, registers and reset behaviour are given in
the Tranent-DEMOD Interface Specification, and the architecture, clocking and
test structure in the Tranent-DEMOD Block Specification.

The views are written from the final layout by ``make views`` into
``build/handoff``, and ``make views-update`` copies the abstract and the
timing models into ``views/``. They are listed in the following table.

=====================  ===================================  ==========================================
View                   File                                 Contents
=====================  ===================================  ==========================================
Layout                 ``build/handoff/demod.gds``          final layout with the SRAM layouts merged
Abstract               ``views/demod.lef``                  outline, pins, supply landings, antenna
                                                            figures, blocked layers
Timing models          ``views/demod_MODE_CORNER.lib``      ``func`` and ``shift`` at
                                                            ``slow_1p08V_125C`` and
                                                            ``fast_1p32V_m40C``
Netlist                ``build/handoff/demod.v``            timing netlist, filler cells left out
Netlist with supplies  ``build/handoff/demod_pg.v``         every cell with its supply pins, for LVS
Parasitics             ``build/handoff/demod_CORNER.spef``  each corner, scaled from the nominal
                                                            extraction
Constraints            ``build/handoff/demod_MODE.sdc``     each mode's constraints, with the port
                                                            budgets tied to a register of the tree
=====================  ===================================  ==========================================

Most tables of sections 2 to 8 are generated from these views and from the
reports of the layout and sign-off runs (section 10), and each of them names
the run that produced its figures.

2. Outline and Pins
===================

2.1 Pins by edge
----------------

The ingress pins face the finger front-end on the west edge, the decoder pins
face the channel decoder on the east edge, and the test, core clock and core
reset pins are on the south edge. Each pin is a rectangle on the outline on
its own layer, and the chip's wire must reach it on that layer from outside
the outline.

.. begin generated table edges

The outline of run 59 is 2,840.16 x 2,037.42 um (``views/demod.lef``). Its
signal pins are grouped by edge in the following table. A position is the pin's
centre along its edge, from the lower left corner of the outline.

=====  ====  ======  ====================  =============================================================================================
Edge   Pins  Layer   Positions (um)        Ports
=====  ====  ======  ====================  =============================================================================================
west     28  Metal3  1,303.26 to 1,510.74  ``ing_clk``, ``ing_data[24:0]``, ``ing_rst_n``, ``ing_valid``
east     46  Metal3  1,527.54 to 1,794.66  ``dec_data[43:0]``, ``dec_ready``, ``dec_valid``
south    20  Metal2  794.40 to 1,813.92    ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
=====  ====  ======  ====================  =============================================================================================

.. end generated table edges

2.2 Pin list
------------

.. begin generated table pins

Every signal pin of run 59 is listed in the following table, from
``views/demod.lef``. The input capacitance is that of
``views/demod_func_slow_1p08V_125C.lib``, port net included.

================  =========  =====  ======  =============  ==========
Pin               Direction  Edge   Layer   Position (um)  Input (pF)
================  =========  =====  ======  =============  ==========
``ing_valid``     input      west   Metal3       1,303.26      0.0040
``ing_clk``       input      west   Metal3       1,393.14      0.0065
``ing_data[16]``  input      west   Metal3       1,427.58      0.0047
``ing_data[17]``  input      west   Metal3       1,428.42      0.0043
``ing_data[1]``   input      west   Metal3       1,432.62      0.1193
``ing_data[0]``   input      west   Metal3       1,433.46      0.0044
``ing_data[14]``  input      west   Metal3       1,434.30      0.0053
``ing_data[12]``  input      west   Metal3       1,435.14      0.0046
``ing_data[13]``  input      west   Metal3       1,435.98      0.0051
``ing_data[10]``  input      west   Metal3       1,436.82      0.0051
``ing_data[11]``  input      west   Metal3       1,437.66      0.0043
``ing_data[18]``  input      west   Metal3       1,438.50      0.0051
``ing_data[19]``  input      west   Metal3       1,439.34      0.0053
``ing_data[15]``  input      west   Metal3       1,440.18      0.0046
``ing_data[21]``  input      west   Metal3       1,441.02      0.1257
``ing_data[3]``   input      west   Metal3       1,441.86      0.0060
``ing_data[8]``   input      west   Metal3       1,442.70      0.0059
``ing_data[23]``  input      west   Metal3       1,443.54      0.1099
``ing_data[7]``   input      west   Metal3       1,444.38      0.0046
``ing_data[24]``  input      west   Metal3       1,445.22      0.0051
``ing_data[9]``   input      west   Metal3       1,446.06      0.0055
``ing_data[22]``  input      west   Metal3       1,446.90      0.1149
``ing_data[2]``   input      west   Metal3       1,449.42      0.0040
``ing_data[20]``  input      west   Metal3       1,450.26      0.1185
``ing_data[5]``   input      west   Metal3       1,451.10      0.0045
``ing_data[4]``   input      west   Metal3       1,457.82      0.0041
``ing_data[6]``   input      west   Metal3       1,458.66      0.0041
``ing_rst_n``     input      west   Metal3       1,510.74      0.0119
``dec_valid``     output     east   Metal3       1,527.54
``dec_ready``     input      east   Metal3       1,535.10      0.0037
``dec_data[43]``  output     east   Metal3       1,549.38
``dec_data[36]``  output     east   Metal3       1,759.38
``dec_data[10]``  output     east   Metal3       1,760.22
``dec_data[14]``  output     east   Metal3       1,761.06
``dec_data[21]``  output     east   Metal3       1,761.90
``dec_data[4]``   output     east   Metal3       1,762.74
``dec_data[24]``  output     east   Metal3       1,763.58
``dec_data[18]``  output     east   Metal3       1,764.42
``dec_data[5]``   output     east   Metal3       1,765.26
``dec_data[11]``  output     east   Metal3       1,766.10
``dec_data[32]``  output     east   Metal3       1,766.94
``dec_data[1]``   output     east   Metal3       1,767.78
``dec_data[28]``  output     east   Metal3       1,768.62
``dec_data[6]``   output     east   Metal3       1,769.46
``dec_data[12]``  output     east   Metal3       1,770.30
``dec_data[39]``  output     east   Metal3       1,771.14
``dec_data[38]``  output     east   Metal3       1,771.98
``dec_data[13]``  output     east   Metal3       1,772.82
``dec_data[15]``  output     east   Metal3       1,773.66
``dec_data[27]``  output     east   Metal3       1,774.50
``dec_data[0]``   output     east   Metal3       1,775.34
``dec_data[33]``  output     east   Metal3       1,776.18
``dec_data[29]``  output     east   Metal3       1,777.02
``dec_data[22]``  output     east   Metal3       1,777.86
``dec_data[34]``  output     east   Metal3       1,778.70
``dec_data[30]``  output     east   Metal3       1,779.54
``dec_data[8]``   output     east   Metal3       1,780.38
``dec_data[41]``  output     east   Metal3       1,781.22
``dec_data[7]``   output     east   Metal3       1,782.06
``dec_data[9]``   output     east   Metal3       1,782.90
``dec_data[17]``  output     east   Metal3       1,783.74
``dec_data[42]``  output     east   Metal3       1,784.58
``dec_data[31]``  output     east   Metal3       1,785.42
``dec_data[23]``  output     east   Metal3       1,786.26
``dec_data[37]``  output     east   Metal3       1,787.10
``dec_data[19]``  output     east   Metal3       1,787.94
``dec_data[3]``   output     east   Metal3       1,788.78
``dec_data[20]``  output     east   Metal3       1,789.62
``dec_data[26]``  output     east   Metal3       1,790.46
``dec_data[2]``   output     east   Metal3       1,791.30
``dec_data[25]``  output     east   Metal3       1,792.14
``dec_data[16]``  output     east   Metal3       1,792.98
``dec_data[40]``  output     east   Metal3       1,793.82
``dec_data[35]``  output     east   Metal3       1,794.66
``scan_in[0]``    input      south  Metal2         794.40      0.0988
``scan_in[1]``    input      south  Metal2         795.36      0.0898
``scan_out[0]``   output     south  Metal2         796.32
``scan_en``       input      south  Metal2         846.24      0.0180
``scan_out[1]``   output     south  Metal2         855.84
``scan_in[2]``    input      south  Metal2         873.12      0.0118
``test_mode``     input      south  Metal2       1,016.16      0.0109
``scan_out[7]``   output     south  Metal2       1,017.12
``scan_out[6]``   output     south  Metal2       1,018.08
``scan_out[5]``   output     south  Metal2       1,019.04
``scan_out[4]``   output     south  Metal2       1,020.00
``scan_out[3]``   output     south  Metal2       1,020.96
``scan_out[2]``   output     south  Metal2       1,021.92
``scan_in[7]``    input      south  Metal2       1,022.88      0.0977
``scan_in[6]``    input      south  Metal2       1,023.84      0.1805
``scan_in[5]``    input      south  Metal2       1,024.80      0.1404
``scan_in[4]``    input      south  Metal2       1,025.76      0.2603
``scan_in[3]``    input      south  Metal2       1,026.72      0.0322
``core_rst_n``    input      south  Metal2       1,812.96      0.0081
``core_clk``      input      south  Metal2       1,813.92      0.0240
================  =========  =====  ======  =============  ==========

.. end generated table pins

3. Power
========

3.1 Supply taps
---------------

Three VDD and three VSS TopMetal1 trunks run over the full height of the
block. The chip's TopMetal2 lands on both ends of each trunk, which gives six
taps per rail, three on the north edge and three on the south. The landings
are the supply pins of the abstract, and the chip places its TopVia2 arrays
inside them. The block contains no TopMetal2.

.. begin generated table taps

The supply taps of run 59 are given in the following table, from the power
sources of ``signoff/demod.toml`` and the supply pins of ``views/demod.lef``.
Each landing is the end of one TopMetal1 trunk.

=======  =====  =========  ====================  ====================
Net      Edge   Layer      x (um)                y (um)
=======  =====  =========  ====================  ====================
``VDD``  south  TopMetal1  229.68 to 259.68      0.00 to 11.34
``VDD``  south  TopMetal1  1,170.00 to 1,200.00  0.00 to 11.34
``VDD``  south  TopMetal1  2,110.32 to 2,140.32  0.00 to 11.34
``VDD``  north  TopMetal1  229.68 to 259.68      2,018.52 to 2,037.42
``VDD``  north  TopMetal1  1,170.00 to 1,200.00  2,018.52 to 2,037.42
``VDD``  north  TopMetal1  2,110.32 to 2,140.32  2,018.52 to 2,037.42
``VSS``  south  TopMetal1  699.84 to 729.84      0.00 to 11.34
``VSS``  south  TopMetal1  1,640.16 to 1,670.16  0.00 to 11.34
``VSS``  south  TopMetal1  2,580.48 to 2,610.48  0.00 to 11.34
``VSS``  north  TopMetal1  699.84 to 729.84      2,018.52 to 2,037.42
``VSS``  north  TopMetal1  1,640.16 to 1,670.16  2,018.52 to 2,037.42
``VSS``  north  TopMetal1  2,580.48 to 2,610.48  2,018.52 to 2,037.42
=======  =====  =========  ====================  ====================

.. end generated table taps

The chip's TopMetal2 over the block, straps and rings included, must keep
rule TM2.bR of the kit, by which two TopMetal2 lines stand at least 5 um
apart where one of them is wider than 5 um and they run side by side for
more than 50 um. The block's own check of this rule sees only the block's layout, so
the chip must check it again with its own TopMetal2 in place.

3.2 Supply current
------------------

.. begin generated table current

The supply current of run 59 is given in the following table at the typical
corner and 1.2 V, macros included. The workload's power is sign-off's
(``build/signoff/demod/power``), and the idle power is that of the idle check's
simulation, which runs the testbench with no user enabled, in the same power
analysis (``build/checks/supply_currents.rpt``). The current is the power over
the supply voltage, and each rail carries all of it.

===============  ==========  ============  ==================
Condition        Power (mW)  Current (mA)  Per tap, mean (mA)
===============  ==========  ============  ==================
workload              14.11         11.76                1.96
1.25 x workload       17.63         14.69                2.45
idle                   1.53          1.28                0.21
===============  ==========  ============  ==================

The project's own power runs take sign-off's activity of its workload run and
the idle check's idle simulation at the typical, slow and fast corners, each
with its Liberty and sign-off's parasitics of that corner, in the power
analysis that sign-off uses (``make power-corners``,
``build/checks/supply_currents.rpt``). The typical workload must lie within 1%
of sign-off's power. Their figures for run 59, macros and leakage included, are
given in the following table. Leakage at 125 C is part of the slow corner's
figure.

========  =======  ==========  ==========  ============
Run       Corner   Supply (V)  Power (mW)  Current (mA)
========  =======  ==========  ==========  ============
workload  typical        1.20       14.11         11.76
idle      typical        1.20        1.53          1.28
workload  slow           1.08       11.84         10.96
idle      slow           1.08        1.34          1.24
workload  fast           1.32       17.08         12.94
idle      fast           1.32        1.87          1.41
========  =======  ==========  ==========  ============

The idle check compares an idle power with a workload power of its own, 1.18
and 12.10 mW in run 59, both from the layout tool's power analysis, and passed
there. That analysis gives the scan flops less power than sign-off's on the
same activity, so its figures lie below those above and only their ratio is
used.

.. end generated table current

The supply is 1.2 V nominal, 1.08 V at the slow corner and 1.32 V at the
fast corner. The chip budgets its worst-case current from the corner table
above, whose workload rows take sign-off's activity of the sustained
workload with each corner's cell models. The fast corner's workload row is
the largest.

3.3 Static drop
---------------

The static drops of the block and of the chip's grid above it add, and
together they must stay within the requirement's limit per rail. The chip's
grid from its supply down to the taps must therefore stay within what the
block leaves.

.. begin generated table drop

The block's own static drop in run 59 is given in the following table, from
sign-off's analysis with ideal supplies at the six taps of each rail
(``build/signoff/demod/ir``). The drop is linear in the current, so the 1.25 x
column is scaled from the workload's. The last column is what remains of 2% of
1.2 V for the chip's grid above the taps.

=======  =============  ===========  ==========  ======================
Rail     Workload (mV)  1.25 x (mV)  1.25 x (%)  Left for the chip (mV)
=======  =============  ===========  ==========  ======================
``VDD``           3.49         4.37        0.36                    19.6
``VSS``           2.40         3.00        0.25                    21.0
=======  =============  ===========  ==========  ======================

At 1.25 times the workload's current the busiest grid segment carries 21.3% of
its DC electromigration limit, from the electromigration check of run 59
(``build/checks/em.rpt``), which passed.

.. end generated table drop

4. Clocks and Timing
====================

4.1 Clocks
----------

The block has two clock inputs, ``core_clk`` at 120 MHz and ``ing_clk`` at
98.304 MHz from the finger front-end. The two are asynchronous, and every
path between them inside the block passes a synchronizer or the FIFO and is
bounded to one core period, so the chip need not relate them. Both enter the
block undivided. In scan shift both clocks run at 25 MHz from one source with
their rising edges in phase, because one chain passes between the two clock
trees through lockup latches (section 6.1).

.. begin generated table clocks

The clocks of each mode are given in the following table, from
``constraints/demod_*.sdc``.

==================  ============  ===========  ======================  =====================  ==================================
Mode                Clock         Period (ns)  Setup uncertainty (ns)  Hold uncertainty (ns)  Case analysis
==================  ============  ===========  ======================  =====================  ==================================
``func``, ``bist``  ``core_clk``        8.333                    0.25                   0.05  ``scan_en`` = 0, ``test_mode`` = 0
``func``, ``bist``  ``ing_clk``        10.172                    0.30                   0.05  ``scan_en`` = 0, ``test_mode`` = 0
``shift``           ``core_clk``       40.000                    0.25                   0.05  ``scan_en`` = 1, ``test_mode`` = 1
``shift``           ``ing_clk``        40.000                    0.30                   0.05  ``scan_en`` = 1, ``test_mode`` = 1
==================  ============  ===========  ======================  =====================  ==================================

.. end generated table clocks

4.2 Port budgets
----------------

.. begin generated table budgets

The port budgets of each mode are given in the following table, from
``constraints/demod_*.sdc``. A delay is the time taken outside the block, and
the last column is what remains of the period inside it.

==================  ==========================================  ======  ============  ========  ========  ===========
Mode                Ports                                       Kind    Clock         Max (ns)  Min (ns)  Inside (ns)
==================  ==========================================  ======  ============  ========  ========  ===========
``func``, ``bist``  ``dec_ready``                               input   ``core_clk``      3.30      0.00        5.033
``func``, ``bist``  ``scan_en``, ``scan_in[*]``, ``test_mode``  input   ``core_clk``      4.20      0.00        4.133
``func``, ``bist``  ``dec_data[*]``, ``dec_valid``              output  ``core_clk``      3.30      0.00        5.033
``func``, ``bist``  ``scan_out[*]``                             output  ``core_clk``      4.20      0.00        4.133
``func``, ``bist``  ``ing_data[*]``, ``ing_valid``              input   ``ing_clk``       4.60      0.00        5.572
``shift``           ``dec_ready``                               input   ``core_clk``      4.20      0.00       35.800
``shift``           ``scan_en``, ``scan_in[*]``, ``test_mode``  input   ``core_clk``      4.20      0.00       35.800
``shift``           ``dec_data[*]``, ``dec_valid``              output  ``core_clk``      4.20      0.00       35.800
``shift``           ``scan_out[*]``                             output  ``core_clk``      4.20      0.00       35.800
``shift``           ``ing_data[*]``, ``ing_valid``              input   ``ing_clk``       4.60      0.00       35.400
==================  ==========================================  ======  ============  ========  ========  ===========

Every input is driven by ``sg13g2_buf_4`` and every output is loaded with 10 fF
in every mode, and delays are derated by 0.95 (early) and 1.05 (late).

.. end generated table budgets

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The chip therefore meets them as written when its own
register at the other end of an interface is clocked at the block's
insertion delay (section 4.3). Any difference between the two clock arrivals
must be taken from the chip's side of the budget. A minimum delay of 0 means
that the block meets hold when the chip's data change no earlier than the
clock edge at the block's registers.

4.3 Timing models
-----------------

The timing models hold the block's clock tree, so the insertion delay of each
clock stands in the model and the chip times its interfaces against it.

Release 1.1 changes the interface. Its fine clock gates lengthen the core
tree, so the core clock's insertion at the slow corner is 3.714 to 4.400 ns
against 3.435 to 4.020 ns in release 1.0, 0.28 to 0.38 ns later. The
ingress clock's is 1.544 to 1.572 ns against 1.604 to 1.662 ns. A chip that
timed the ``dec_*`` interface from release 1.0's models must take the new
ones.

.. begin generated table insertion

The clock insertion delay of run 59 is given in the following table, from the
timing models ``views/demod_MODE_CORNER.lib`` at an input transition of 0.15 ns
at the clock pin. Early and late are the rising edge's shortest and longest
paths to a register of the clock, and the minimum period is the model's own.

=========  ===============  ============  ==========  =========  ===================
Model      Corner           Clock         Early (ns)  Late (ns)  Minimum period (ns)
=========  ===============  ============  ==========  =========  ===================
``func``   slow_1p08V_125C  ``core_clk``       3.721      4.274                7.931
``func``   slow_1p08V_125C  ``ing_clk``        1.537      1.561                3.882
``func``   fast_1p32V_m40C  ``core_clk``       1.474      1.716                3.080
``func``   fast_1p32V_m40C  ``ing_clk``        0.666      0.676                1.537
``shift``  slow_1p08V_125C  ``core_clk``       3.721      4.274                8.042
``shift``  slow_1p08V_125C  ``ing_clk``        1.537      1.561                3.882
``shift``  fast_1p32V_m40C  ``core_clk``       1.474      1.716                3.080
``shift``  fast_1p32V_m40C  ``ing_clk``        0.666      0.676                1.537
=========  ===============  ============  ==========  =========  ===================

.. end generated table insertion

The models are written from the final layout with the following properties:

- They carry no clock uncertainty. The chip adds its own.
- The block's 5% on-chip variation derate is held in the check arcs of the
  models (setup and hold at the inputs), not in the delay arcs, so the chip
  must not derate the check arcs again.
- The ``bist`` mode has no models of its own and shares those of ``func``.
- The ``shift`` models differ from the ``func`` models in the arcs of the
  reset pins, because test mode bypasses the reset synchronizers, and in the
  minimum period of ``core_clk``.
- ``scan_en`` and ``test_mode`` have no arcs, since they are held constant
  in every mode. The chip must hold them stable while the clocks run.

.. begin generated table unchecked

The inputs of run 59 that carry no setup or hold check in a model are listed in
the following table.

===================  ============  ==========================
Model                Corner        Inputs without checks
===================  ============  ==========================
``func``, ``shift``  both corners  ``scan_en``, ``test_mode``
===================  ============  ==========================

.. end generated table unchecked

A model lumps the port net into the pin's capacitance, and on a long port net
this departs from a flat analysis with the resistance of the wire. In run 24
the port nets of ``scan_in[5]`` and ``scan_in[6]`` carried about 0.24 and
0.16 pF. Against a flat run with an ``sg13g2_buf_4`` driver the model gave
about 50 ps less setup slack and 50 ps more hold slack at ``scan_in[5]``, and
about 40 ps of each at ``scan_in[6]``. The chip should time the long port nets
of the current layout flat, or keep a hold margin of that size at them.

.. begin generated table long_nets

The inputs of run 59 whose pin capacitance in the ``func`` models reaches 0.1
pF are listed in the following table.

================  =====  =========  =========
Pin               Edge   Slow (pF)  Fast (pF)
================  =====  =========  =========
``ing_data[1]``   west      0.1193     0.0947
``ing_data[20]``  west      0.1185     0.0940
``ing_data[21]``  west      0.1257     0.0997
``ing_data[22]``  west      0.1149     0.0912
``ing_data[23]``  west      0.1099     0.0873
``scan_in[4]``    south     0.2603     0.2053
``scan_in[5]``    south     0.1404     0.1112
``scan_in[6]``    south     0.1805     0.1428
================  =====  =========  =========

.. end generated table long_nets

5. Resets
=========

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own clock inside the block, so the chip needs
no reset synchronizer for the block. Either reset can be applied alone, and
the two can overlap in any order. The reset pins carry no port delay. Their
wire to the synchronizers is bounded to one core period and removal is not
checked, so the chip must deliver each reset free of glitches. In test mode
the synchronizers are bypassed and the reset pins act directly on every
register. The resets are summarized in the following table from the
Tranent-DEMOD Interface Specification, section 6, and the Tranent-DEMOD Block
Specification, section 5.2, which also give the time from release to the
first accepted ingress word.

================  ==============  ==================================================
Reset             Minimum length  What it does alone
================  ==============  ==================================================
``core_rst_n``    200 ns          Clears every user (all disabled, no gains loaded),
                                  the scheduler, the passes, the output queue, the
                                  registers, counters and flags, and BIST. Holds
                                  ingress off through a synchronized handshake and
                                  discards the FIFO after release.
``ing_rst_n``     200 ns          Clears the ingress input register and stops FIFO
                                  writes. The core disables every user, discards the
                                  FIFO, sets ``STATUS.ingress_reset`` and keeps its
                                  registers and counters.
================  ==============  ==================================================

While either side is in reset or completing its handshake, ``ing_valid`` is
ignored, and while the core is in reset ``dec_valid`` is low. After an
ingress reset the host must enable the users again at a symbol boundary.

6. Test
=======

6.1 Test mode and scan chains
-----------------------------

With ``test_mode`` high every clock gate is open, the reset synchronizers are
bypassed and every memory is disabled. With ``scan_en`` high as well, the
eight chains of mux-D scan registers shift on the rising edges of their
clocks, which pulse together from one 25 MHz source (section 4.1). Both
controls must be low in functional operation and during BIST. The ingress
registers sit in one chain between two lockup latches.

A capture holds ``test_mode`` high and ``scan_en`` low for two periods of the
25 MHz source. ``core_clk`` pulses alone in the first and ``ing_clk`` pulses
alone in the second, and ``scan_en`` rises again after the ``ing_clk`` pulse
has ended. The two clocks must never pulse together in a capture, because hold
between the two clock trees is not timed and the core tree is the later of the
two (section 4.3). The core pulse captures the loaded state of both clocks'
registers. The ingress pulse follows it, so the first stages of the two
synchronizers that carry core registers into the ingress domain
(``u_ingress.u_core_hold_sync`` and ``u_ingress.u_ingress_ack_sync``) take the
values that the core pulse has just loaded. The chip's pattern generation must
model the capture in this order.

.. begin generated table scan

The scan chains of run 59 are given in the following table, from
``build/flow/reports/ihp-sg13g2/demod/base/3_scan_chains.rpt``. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``.

=====  =========  ==============  ==============
Chain  Registers  On ``ing_clk``  Lockup latches
=====  =========  ==============  ==============
0          1,569             242               2
1          1,569               0               0
2          1,569               0               0
3          1,568               0               0
4          1,568               0               0
5          1,568               0               0
6          1,568               0               0
7          1,568               0               0
=====  =========  ==============  ==============

A full load takes 1,569 shift cycles, 62.8 us at 25 MHz, and the chains hold
12,547 registers in all.

.. end generated table scan

No test patterns are delivered with the block. The project's scan checks
shift every chain and capture random patterns through the final netlist
(Tranent-DEMOD Project Checks).

The memories are disabled in test mode, so the 800 registers that capture
their read data (512 of them the chip buffer's capture words) take an
unknown value in every capture cycle, 800 of the 12,548 bits that each
pattern unloads. The
tester masks these registers in every unloaded response. BIST covers the
path from each memory's outputs to its capture registers, since its
comparator reads the read data through them.

6.2 Scan observation of the memory inputs
-----------------------------------------

BIST tests each memory from its wrapper's test selection onward. The logic
ahead of that selection is observed in scan instead. In test mode each
memory wrapper captures the parity of groups of its memory's functional input
pins, taken behind the selection, in scan registers of its own. A capture
cycle then shows a fault ahead of the selection that changes the value at a
pin, and a fault of a select line. The clock gate of these registers opens
only in test mode, so in operation they hold their reset value and draw no
clock power. A stuck-at-0 on an enable pin itself is found by BIST rather
than by scan. The groups and the rules that they follow are given in the
Tranent-DEMOD Block Specification, section 9.1.

6.3 Spare cells
---------------

The base layers carry 760 spare cells for later metal-only changes, 1.0% of
the logic cells, in 76 identical clusters of 22.56 x 7.56 um, two rows
high. Each cluster holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one ``sg13g2_a21o_1``, one
``sg13g2_buf_1`` and one scan flip-flop (``sg13g2_sdfrbpq_1``), and three
``sg13g2_tielo`` cells that are not counted as spares. Every gate input is
tied low and every gate output is open. Every spare cell is named
``u_spare_cells.cluster[N].*`` with N from 0 to 75.

The clusters sit on a grid of 201.5 um pitch over the core, leaving out
points within 40 um of a memory and inside placement blockages, so that no
point of the standard-cell rows is farther than about 354 um from a cluster.
The layout's spare cell report (``3_spare_cells.rpt``) and the spare cell
check list each cluster's place. The gates and tie cells are fixed and held
from repair.

Each spare flip-flop has its data input tied low and its reset on the
synchronized core reset, and stands in a scan chain. Its clock gate
(``u_spare_cells.u_spare_gate``) opens while the synchronized core reset is
asserted and in test mode, so the spare flip-flops are timed in every mode
and draw no clock power in operation. A metal-only change that uses one
moves its clock pin to the clock of its new neighbours.

7. Memory BIST
==============

BIST runs over all thirteen memories and is started and read back through
configuration words on the ingress port (tag 1 in bit 24 of ``ing_data``).
The replies return as reply words (kind 1 in bit 43 of ``dec_data``) on the
decoder port. The words of the procedure are given in the following table,
from the word formats and the register map of the Tranent-DEMOD Interface
Specification, sections 2, 4 and 5.

====  ===============  ==========================================================
Step  ``ing_data``     Access
====  ===============  ==========================================================
1     ``0x1106001``    write 1 to ``BIST_CONTROL`` (0x06), which starts BIST
2     ``0x1205000``    read ``STATUS`` (0x05), repeated until ``bist_done``
                       (bit 1) or ``bist_refused`` (bit 3) is set
3     ``0x1206000``    read ``BIST_CONTROL``, whose bits 12:0 are the fail flags
====  ===============  ==========================================================

Step 2 may follow step 1 in the next ingress cycle. The start is judged only
on the traffic ahead of it. It is refused, and ``STATUS.bist_refused`` set,
while BIST runs, while a user is enabled or was enabled two ingress cycles
ahead of the start, or while the data words ahead of it, the passes or the
output queues still hold work. Words behind the start
and data words that the block drops never refuse it. With ``dec_ready`` high
a start that follows the last data word and the disabling writes by 1.5 us or
more is accepted (Tranent-DEMOD Interface Specification, section 8), unless a
read less than four ingress cycles ahead of it still has its reply in the
block. A refused start is written again after a write of 0 to ``STATUS``
(``0x1105000``), which clears ``bist_refused``. The same write ahead of step
1 clears a refusal left from earlier.

The reply to a read in the ingress cycle right after step 1 can still show
``STATUS`` from before the start, with ``bist_done`` and ``bist_pass`` of an
earlier run. A refusal always shows in it, but ``bist_done`` counts only in
the replies to later reads. ``test_mode`` and ``scan_en`` must be low, and
``dec_ready`` must take the replies, because at most two reads may wait for
their replies. While BIST runs, register reads are answered and enabling
writes are refused.

A run takes about 23,600 ``core_clk`` cycles (Tranent-DEMOD Interface
Specification, section 8), and the testbench measured 23,627 cycles in the
sign-off of run 33, which is 197 us at 120 MHz. ``STATUS.bist_pass`` (bit 2)
is set when every fail flag is clear. Fail flags 0 to 7 belong to the banks,
8 to 11 to the energy memories and 12 to the gain memory. A core reset stops
BIST. The memory contents are undefined afterwards, which needs no care
because no memory is read before it is written.

8. Antennas
===========

The chip's router must hold the antenna ratio of every net that ends on a
block input with the gate area of that pin, and may count the diffusion area
given for an output's driver or a diode inside the block. An input without a
diffusion area has no diode inside the block.

.. begin generated table antenna

The antenna figures of the pins of run 59 are given in the following table,
from ``views/demod.lef`` (model ``OXIDE1``). The gate area is that which the
pin's net reaches inside the block, and the diffusion area is that of its
driver or of a protection diode.

==================================================================================================  =========  ======  ==========  ===============
Pins                                                                                                Direction  Layer   Gate (um2)  Diffusion (um2)
==================================================================================================  =========  ======  ==========  ===============
``core_clk``                                                                                        input      Metal2      0.4836
``core_rst_n``, ``scan_in[4:1]``, ``scan_in[7]``                                                    input      Metal2      0.1807
``dec_ready``, ``ing_data[0]``, ``ing_data[19:2]``, ``ing_data[24]``, ``ing_rst_n``, ``ing_valid``  input      Metal3      0.2132
``ing_clk``                                                                                         input      Metal3      0.4836
``ing_data[1]``, ``ing_data[23:20]``                                                                input      Metal3      0.1807           2.0154
``scan_en``                                                                                         input      Metal2      1.4508
``scan_in[0]``, ``scan_in[6]``                                                                      input      Metal2      0.1807           2.0154
``scan_in[5]``, ``test_mode``                                                                       input      Metal2      0.2132
``dec_data[43:0]``, ``dec_valid``                                                                   output     Metal3                       0.7086
``scan_out[7:0]``                                                                                   output     Metal2                       0.7086
==================================================================================================  =========  ======  ==========  ===============

.. end generated table antenna

9. What the Chip Provides
=========================

The block leaves the items of the following table to the chip.

=====================  ===============================================================
Item                   Chip's part
=====================  ===============================================================
Supply grid            TopMetal2 over the block, landing on the twelve TopMetal1
                       landings (section 3.1), with its own drop within what the
                       block leaves (section 3.3)
TopMetal2 rule         TM2.bR over the block, straps and rings included, checked
                       with the chip's TopMetal2 in place
Routing above          TopMetal2 only, because Metal1 to TopMetal1 are blocked
Port drive and load    inputs driven at least as strongly as ``sg13g2_buf_4`` and
                       outputs timed at their real load with the models, since the
                       block was signed off with that driver and 10 fF
Clocks                 ``core_clk`` and ``ing_clk`` at their ports without division,
                       ``ing_clk`` being the clock that launches the front-end's
                       words, the chip's interface registers clocked at the
                       block's insertion delay, and both clocks in phase at 25 MHz
                       in scan shift
Clock uncertainty      added by the chip, since the models hold none
Resets                 glitch-free asynchronous resets of at least 200 ns. No reset
                       synchronizer is needed at the chip.
Test access            ``test_mode`` and ``scan_en`` held constant in each mode and
                       low in operation and BIST, and the scan ports connected to
                       the chip's test access
Fill                   metal density fill over the block, which holds filler cells
                       in its rows but no metal fill
Seal ring, pads, ESD   all at the chip
=====================  ===============================================================

10. Generated Tables
====================

The tables between the comments ``begin generated table NAME`` and
``end generated table NAME``, with the sentences around each of them, are
written by ``scripts/integration_tables.py`` and are not edited by hand. The
generator reads ``views/``, the constraints, ``signoff/demod.toml``, the scan
stitching report of the flow, sign-off's power and IR results and the
project's idle and electromigration reports. It names every table whose input
is missing or has a line that cannot be read, and then stops without writing.
After the final run the tables are renewed from the top of the checkout with
the following command, where ``N`` is the run's number.

.. code-block:: text

   make views-update
   python3 scripts/integration_tables.py --run N doc/integration.rst

The power figures need a whole sign-off run, ``make checks`` and ``make
power-corners`` on the same layout, as ``make signoff`` runs them. Until then ``--power-build`` names the build folder of the last such
run and ``--power-run`` its number, and the power tables name that run.

The tables of release 2.0 (section 12) are named ``compact_NAME`` and are
renewed by a run of their own with ``--level compact``, which leaves every
other table as it stands. It reads the derivative's views in
``views/compact``, ``signoff/demod_compact.toml``, the flow reports of the
``compact`` variant, ``build/signoff/demod_compact`` and
``build/checks/compact``. Release 1.2's figures beside them are taken from
``views/demod.lef``, ``views/eco``, ``signoff/demod_eco.toml`` and
``build/signoff/demod_eco``.

.. code-block:: text

   make compact-views-update
   python3 scripts/integration_tables.py --level compact --run N doc/integration.rst

The derivative's power figures need its sign-off run, ``make
compact-checks`` and ``make compact-power-corners`` on the same layout.
``--signoff-out`` names another sign-off output folder, and ``--partial``
writes the tables that can be filled, leaves the others as they stand and
still ends with an error that names them.

11. Interface Changes of Release 1.2
====================================

Release 1.2 is a metal-only change on release 1.1's base layers. It changes
two values at the ports, both given in the Tranent-DEMOD Interface
Specification, sections 4 and 5.6. The changes are listed in the following
table.

========== ================ ===================== ======================= ==========================================
Side       Item             Releases 1.0 and 1.1  Release 1.2             Action at the chip
========== ================ ===================== ======================= ==========================================
Decoder    soft-bit range   -32 to +31            -31 to +31              take -31 as the strongest value for bit
                                                                          value 1, since -32 is never sent
Host       ``ID`` (0x00)    0x0D3001              0x0D3002                software that compares the whole value
                                                                          accepts 0x0D3002, or compares bits 23:4
                                                                          with 0x0D300 and reads the revision
                                                                          from bits 3:0
========== ================ ===================== ======================= ==========================================

The soft bits keep their format, six 6-bit two's complement values in bits
35:0 of a result word. A saturated soft bit now has a magnitude of 31 for
either bit value, so the decoder's metrics no longer favour bit value 1 at
saturation. A decoder table entry for -32 is no longer reached. The reply
word and every other register are unchanged.

12. Interface Changes of Release 2.0
====================================

Release 2.0 is ``demod_compact``, release 1.2's block on a smaller outline
for the chip's next revision. Release 1.2's standard cells fill only about
40% of the area that its macros leave, and the die is the block's share of
the chip's cost, so the derivative's die is held to at most 80% of release
1.2's at an aspect of 1.35 to 1.45. The floorplan keeps its arrangement,
with the banks in rows of three along the north and south edges. Three banks
in a row take 2,353.44 um, which bounds the core width, so the outline
shrinks in the channels between the banks and in the middle band between the
two rows.

The RTL, the registers, the identifier (0x0D3002), the modes, the soft-bit
range and the cycle timing are those of release 1.2, so software and the
decoder see no change. Resets, test mode and BIST (sections 5 to 7) work as
in release 1.2, and the chip provides what section 9 lists. The chip takes
the new abstract, the new tap places and the new insertion delays as
interface changes.

The derivative's views are written from its final layout by ``make
compact-views`` into ``build/handoff/compact``, with the names of section 1,
and ``make compact-views-update`` copies its abstract and timing models into
``views/compact``.

12.1 Outline and pins
---------------------

.. begin generated table compact_outline

The outline of run 53 is given in the following table against release 1.2's,
from ``views/compact/demod.lef`` and ``views/demod.lef``.

===========  ===========  ===========
Outline      Release 2.0  Release 1.2
===========  ===========  ===========
Width (um)      2,545.92     2,840.16
Height (um)     1,818.18     2,037.42
Area (um2)     4,628,941    5,786,599
Aspect             1.400        1.394
===========  ===========  ===========

The die is 79.99% of release 1.2's.

.. end generated table compact_outline

The pins move with the outline, and the chip's wires must reach them at
their new places.

.. begin generated table compact_edges

The signal pins of run 53 are grouped by edge in the following table, from
``views/compact/demod.lef``, beside those of release 1.2 (``views/demod.lef``).
A position is the pin's centre along its edge, from the lower left corner of
the outline.

=====  ====  ======  ====================  ====================
Edge   Pins  Layer   Positions (um)        Release 1.2 (um)
=====  ====  ======  ====================  ====================
west     28  Metal3  1,152.06 to 1,359.54  1,303.26 to 1,510.74
east     46  Metal3  1,307.88 to 1,575.00  1,527.54 to 1,794.66
south    20  Metal2  794.40 to 1,666.56    794.40 to 1,813.92
=====  ====  ======  ====================  ====================

Every pin stands on the edge and layer that it has in release 1.2, in the same
order along the edge, so the chip's buses keep their wiring order.

.. end generated table compact_edges

.. begin generated table compact_pins

Every signal pin of run 53 is listed in the following table with its place in
``views/compact/demod.lef`` and its place in release 1.2.

================  =====  ======  =============  ================
Pin               Edge   Layer   Position (um)  Release 1.2 (um)
================  =====  ======  =============  ================
``ing_valid``     west   Metal3       1,152.06          1,303.26
``ing_clk``       west   Metal3       1,241.94          1,393.14
``ing_data[16]``  west   Metal3       1,276.38          1,427.58
``ing_data[17]``  west   Metal3       1,277.22          1,428.42
``ing_data[1]``   west   Metal3       1,281.42          1,432.62
``ing_data[0]``   west   Metal3       1,282.26          1,433.46
``ing_data[14]``  west   Metal3       1,283.10          1,434.30
``ing_data[12]``  west   Metal3       1,283.94          1,435.14
``ing_data[13]``  west   Metal3       1,284.78          1,435.98
``ing_data[10]``  west   Metal3       1,285.62          1,436.82
``ing_data[11]``  west   Metal3       1,286.46          1,437.66
``ing_data[18]``  west   Metal3       1,287.30          1,438.50
``ing_data[19]``  west   Metal3       1,288.14          1,439.34
``ing_data[15]``  west   Metal3       1,288.98          1,440.18
``ing_data[21]``  west   Metal3       1,289.82          1,441.02
``ing_data[3]``   west   Metal3       1,290.66          1,441.86
``ing_data[8]``   west   Metal3       1,291.50          1,442.70
``ing_data[23]``  west   Metal3       1,292.34          1,443.54
``ing_data[7]``   west   Metal3       1,293.18          1,444.38
``ing_data[24]``  west   Metal3       1,294.02          1,445.22
``ing_data[9]``   west   Metal3       1,294.86          1,446.06
``ing_data[22]``  west   Metal3       1,295.70          1,446.90
``ing_data[2]``   west   Metal3       1,298.22          1,449.42
``ing_data[20]``  west   Metal3       1,299.06          1,450.26
``ing_data[5]``   west   Metal3       1,299.90          1,451.10
``ing_data[4]``   west   Metal3       1,306.62          1,457.82
``ing_data[6]``   west   Metal3       1,307.46          1,458.66
``ing_rst_n``     west   Metal3       1,359.54          1,510.74
``dec_valid``     east   Metal3       1,307.88          1,527.54
``dec_ready``     east   Metal3       1,315.44          1,535.10
``dec_data[43]``  east   Metal3       1,329.72          1,549.38
``dec_data[36]``  east   Metal3       1,539.72          1,759.38
``dec_data[10]``  east   Metal3       1,540.56          1,760.22
``dec_data[14]``  east   Metal3       1,541.40          1,761.06
``dec_data[21]``  east   Metal3       1,542.24          1,761.90
``dec_data[4]``   east   Metal3       1,543.08          1,762.74
``dec_data[24]``  east   Metal3       1,543.92          1,763.58
``dec_data[18]``  east   Metal3       1,544.76          1,764.42
``dec_data[5]``   east   Metal3       1,545.60          1,765.26
``dec_data[11]``  east   Metal3       1,546.44          1,766.10
``dec_data[32]``  east   Metal3       1,547.28          1,766.94
``dec_data[1]``   east   Metal3       1,548.12          1,767.78
``dec_data[28]``  east   Metal3       1,548.96          1,768.62
``dec_data[6]``   east   Metal3       1,549.80          1,769.46
``dec_data[12]``  east   Metal3       1,550.64          1,770.30
``dec_data[39]``  east   Metal3       1,551.48          1,771.14
``dec_data[38]``  east   Metal3       1,552.32          1,771.98
``dec_data[13]``  east   Metal3       1,553.16          1,772.82
``dec_data[15]``  east   Metal3       1,554.00          1,773.66
``dec_data[27]``  east   Metal3       1,554.84          1,774.50
``dec_data[0]``   east   Metal3       1,555.68          1,775.34
``dec_data[33]``  east   Metal3       1,556.52          1,776.18
``dec_data[29]``  east   Metal3       1,557.36          1,777.02
``dec_data[22]``  east   Metal3       1,558.20          1,777.86
``dec_data[34]``  east   Metal3       1,559.04          1,778.70
``dec_data[30]``  east   Metal3       1,559.88          1,779.54
``dec_data[8]``   east   Metal3       1,560.72          1,780.38
``dec_data[41]``  east   Metal3       1,561.56          1,781.22
``dec_data[7]``   east   Metal3       1,562.40          1,782.06
``dec_data[9]``   east   Metal3       1,563.24          1,782.90
``dec_data[17]``  east   Metal3       1,564.08          1,783.74
``dec_data[42]``  east   Metal3       1,564.92          1,784.58
``dec_data[31]``  east   Metal3       1,565.76          1,785.42
``dec_data[23]``  east   Metal3       1,566.60          1,786.26
``dec_data[37]``  east   Metal3       1,567.44          1,787.10
``dec_data[19]``  east   Metal3       1,568.28          1,787.94
``dec_data[3]``   east   Metal3       1,569.12          1,788.78
``dec_data[20]``  east   Metal3       1,569.96          1,789.62
``dec_data[26]``  east   Metal3       1,570.80          1,790.46
``dec_data[2]``   east   Metal3       1,571.64          1,791.30
``dec_data[25]``  east   Metal3       1,572.48          1,792.14
``dec_data[16]``  east   Metal3       1,573.32          1,792.98
``dec_data[40]``  east   Metal3       1,574.16          1,793.82
``dec_data[35]``  east   Metal3       1,575.00          1,794.66
``scan_in[0]``    south  Metal2         794.40            794.40
``scan_in[1]``    south  Metal2         795.36            795.36
``scan_out[0]``   south  Metal2         796.32            796.32
``scan_en``       south  Metal2         811.20            846.24
``scan_out[1]``   south  Metal2         814.56            855.84
``scan_in[2]``    south  Metal2         820.32            873.12
``test_mode``     south  Metal2         867.36          1,016.16
``scan_out[7]``   south  Metal2         868.32          1,017.12
``scan_out[6]``   south  Metal2         869.28          1,018.08
``scan_out[5]``   south  Metal2         870.24          1,019.04
``scan_out[4]``   south  Metal2         871.20          1,020.00
``scan_out[3]``   south  Metal2         872.16          1,020.96
``scan_out[2]``   south  Metal2         873.12          1,021.92
``scan_in[7]``    south  Metal2         874.08          1,022.88
``scan_in[6]``    south  Metal2         875.04          1,023.84
``scan_in[5]``    south  Metal2         876.00          1,024.80
``scan_in[4]``    south  Metal2         876.96          1,025.76
``scan_in[3]``    south  Metal2         877.92          1,026.72
``core_rst_n``    south  Metal2       1,665.60          1,812.96
``core_clk``      south  Metal2       1,666.56          1,813.92
================  =====  ======  =============  ================

.. end generated table compact_pins

The antenna figures come from the derivative's own nets, so they differ from
release 1.2's as well. The chip's router must take them from the new
abstract.

.. begin generated table compact_antenna

The antenna figures of the pins of run 53 are given in the following table,
from ``views/compact/demod.lef`` (model ``OXIDE1``). The gate area is that
which the pin's net reaches inside the block, and the diffusion area is that of
its driver or of a protection diode.

==========================================================================================================================================================  =========  ======  ==========  ===============
Pins                                                                                                                                                        Direction  Layer   Gate (um2)  Diffusion (um2)
==========================================================================================================================================================  =========  ======  ==========  ===============
``core_clk``                                                                                                                                                input      Metal2      0.4836
``core_rst_n``, ``scan_in[3]``, ``test_mode``                                                                                                               input      Metal2      0.1807
``dec_ready``, ``ing_data[6]``, ``ing_rst_n``, ``ing_valid``                                                                                                input      Metal3      0.2132
``ing_clk``                                                                                                                                                 input      Metal3      0.4836
``ing_data[0]``, ``ing_data[4:3]``, ``ing_data[10]``, ``ing_data[13:12]``, ``ing_data[15]``, ``ing_data[19:17]``, ``ing_data[21]``, ``ing_data[24:23]``     input      Metal3      0.1807           2.0154
``ing_data[2:1]``, ``ing_data[9:7]``, ``ing_data[11]``, ``ing_data[14]``, ``ing_data[16]``, ``ing_data[20]``, ``ing_data[22]``                              input      Metal3      0.2132           2.0154
``ing_data[5]``                                                                                                                                             input      Metal3      0.1807
``scan_en``, ``scan_in[2:0]``, ``scan_in[5:4]``                                                                                                             input      Metal2      0.1807           2.0154
``scan_in[7:6]``                                                                                                                                            input      Metal2      0.2132           2.0154
``dec_data[2:0]``, ``dec_data[12:5]``, ``dec_data[18:14]``, ``dec_data[31:20]``, ``dec_data[36:33]``, ``dec_data[39]``, ``dec_data[43:41]``, ``dec_valid``  output     Metal3                       0.7086
``dec_data[3]``, ``dec_data[13]``, ``dec_data[37]``, ``dec_data[40]``                                                                                       output     Metal3                       0.7068
``dec_data[4]``, ``dec_data[19]``, ``dec_data[32]``, ``dec_data[38]``                                                                                       output     Metal3                       1.4136
``scan_out[1:0]``, ``scan_out[6:3]``                                                                                                                        output     Metal2                       0.7086
``scan_out[2]``, ``scan_out[7]``                                                                                                                            output     Metal2                       0.7068
==========================================================================================================================================================  =========  ======  ==========  ===============

.. end generated table compact_antenna

12.2 Supply taps and static drop
--------------------------------

The grid keeps the structure of section 3.1. Its six TopMetal1 trunks stand
on the odd twelfths of the core width, which is 2,526.72 um in the
derivative, so the chip's TopMetal2 landings move with the outline. The
chip's TopMetal2 over the block must keep rule TM2.bR as in section 3.1.

.. begin generated table compact_taps

The supply taps of run 53 are given in the following table, from the power
sources of ``signoff/demod_compact.toml`` and the supply pins of
``views/compact/demod.lef``, beside release 1.2's from
``signoff/demod_eco.toml`` and ``views/demod.lef``. Each landing is the end of
one TopMetal1 trunk.

=======  =====  ====================  ====================  ====================  ====================
Net      Edge   x (um)                y (um)                Release 1.2 x (um)    Release 1.2 y (um)
=======  =====  ====================  ====================  ====================  ====================
``VDD``  south  205.16 to 235.16      0.00 to 11.34         229.68 to 259.68      0.00 to 11.34
``VDD``  south  1,047.40 to 1,077.40  0.00 to 11.34         1,170.00 to 1,200.00  0.00 to 11.34
``VDD``  south  1,889.64 to 1,919.64  0.00 to 11.34         2,110.32 to 2,140.32  0.00 to 11.34
``VDD``  north  205.16 to 235.16      1,806.84 to 1,818.18  229.68 to 259.68      2,018.52 to 2,037.42
``VDD``  north  1,047.40 to 1,077.40  1,806.84 to 1,818.18  1,170.00 to 1,200.00  2,018.52 to 2,037.42
``VDD``  north  1,889.64 to 1,919.64  1,806.84 to 1,818.18  2,110.32 to 2,140.32  2,018.52 to 2,037.42
``VSS``  south  626.28 to 656.28      0.00 to 11.34         699.84 to 729.84      0.00 to 11.34
``VSS``  south  1,468.52 to 1,498.52  0.00 to 11.34         1,640.16 to 1,670.16  0.00 to 11.34
``VSS``  south  2,310.76 to 2,340.76  0.00 to 11.34         2,580.48 to 2,610.48  0.00 to 11.34
``VSS``  north  626.28 to 656.28      1,806.84 to 1,818.18  699.84 to 729.84      2,018.52 to 2,037.42
``VSS``  north  1,468.52 to 1,498.52  1,806.84 to 1,818.18  1,640.16 to 1,670.16  2,018.52 to 2,037.42
``VSS``  north  2,310.76 to 2,340.76  1,806.84 to 1,818.18  2,580.48 to 2,610.48  2,018.52 to 2,037.42
=======  =====  ====================  ====================  ====================  ====================

.. end generated table compact_taps

The block's drop and that of the chip's grid above the taps add as in
section 3.3.

.. begin generated table compact_drop

The block's own static drop in run 53 is given in the following table beside
release 1.2's, from sign-off's analysis with ideal supplies at the six taps of
each rail (``build/signoff/demod_compact/ir`` and
``build/signoff/demod_eco/ir``). The drop is linear in the current, so the 1.25
x columns are scaled from the workload's. The column left for the chip is what
remains of 2% of 1.2 V for the chip's grid above the taps.

=======  =============  ===========  ==========  ======================  ========================
Rail     Workload (mV)  1.25 x (mV)  1.25 x (%)  Left for the chip (mV)  Release 1.2, 1.25 x (mV)
=======  =============  ===========  ==========  ======================  ========================
``VDD``           2.33         2.91        0.24                    21.1                      2.28
``VSS``           2.40         3.00        0.25                    21.0                      2.82
=======  =============  ===========  ==========  ======================  ========================

.. end generated table compact_drop

12.3 Supply current
-------------------

.. begin generated table compact_current

The supply current of run 53 is given in the following table at the typical
corner and 1.2 V, macros included. The workload's power is sign-off's
(``build/signoff/demod_compact/power``), and the idle power is that of the idle
check, which runs the testbench with no user enabled
(``build/checks/compact/idle.rpt``). The current is the power over the supply
voltage, and each rail carries all of it.

===============  ==========  ============  ==================
Condition        Power (mW)  Current (mA)  Per tap, mean (mA)
===============  ==========  ============  ==================
workload              14.11         11.76                1.96
1.25 x workload       17.63         14.69                2.45
idle                   1.37          1.14                0.19
===============  ==========  ============  ==================

The idle check compares the idle power with a workload power of its own, 12.09
mW in run 53 from a full netlist simulation, and passed there.

The project's own power runs take the idle check's two simulations again at the
slow and fast corners, each with its Liberty and sign-off's parasitics of that
corner (``make compact-power-corners``,
``build/checks/compact/supply_currents.rpt``). Their figures for run 53, macros
and leakage included, are given in the following table. Leakage at 125 C is
part of the slow corner's figure.

========  =======  ==========  ==========  ============
Run       Corner   Supply (V)  Power (mW)  Current (mA)
========  =======  ==========  ==========  ============
workload  typical        1.20       12.09         10.08
idle      typical        1.20        1.37          1.14
workload  slow           1.08       10.17          9.42
idle      slow           1.08        1.21          1.12
workload  fast           1.32       14.64         11.09
idle      fast           1.32        1.67          1.26
========  =======  ==========  ==========  ============

At 1.25 times the workload's current the busiest grid segment carries 20.0% of
its DC electromigration limit, from the electromigration check of run 53
(``build/checks/compact/em.rpt``), which passed.

.. end generated table compact_current

12.4 Clocks and scan
--------------------

The clocks and port budgets of sections 4.1 and 4.2 are unchanged, and the
derivative's timing models are written as section 4.3 describes. The clock
tree keeps its gating and is built again for the new placement, so its
insertion delay changes. The chip must time its interfaces with the
derivative's models, which also give the new pin capacitances.

.. begin generated table compact_insertion

The clock insertion delay of run 53 is given in the following table beside
release 1.2's, from the timing models ``views/compact/demod_MODE_CORNER.lib``
and ``views/eco/demod_MODE_CORNER.lib`` at an input transition of 0.15 ns at
the clock pin. Early and late are the rising edge's shortest and longest paths
to a register of the clock.

===================  ===============  ============  ==========  =========  ======================  =====================
Model                Corner           Clock         Early (ns)  Late (ns)  Release 1.2 early (ns)  Release 1.2 late (ns)
===================  ===============  ============  ==========  =========  ======================  =====================
``func``, ``shift``  slow_1p08V_125C  ``core_clk``       4.162      4.905                   3.714                  4.400
``func``, ``shift``  slow_1p08V_125C  ``ing_clk``        1.888      1.953                   1.544                  1.572
``func``, ``shift``  fast_1p32V_m40C  ``core_clk``       1.644      1.912                   1.473                  1.721
``func``, ``shift``  fast_1p32V_m40C  ``ing_clk``        0.841      0.856                   0.632                  0.659
===================  ===============  ============  ==========  =========  ======================  =====================

At the slow corner the insertion delay of ``core_clk`` changes by +0.448 ns
(early) and +0.505 ns (late) from release 1.2, and that of ``ing_clk`` by
+0.344 and +0.380 ns.

.. end generated table compact_insertion

The scan chains are stitched again from the derivative's placement, so their
registers differ from those of release 1.2. Test patterns of release 1.2 do
not apply to the derivative.

.. begin generated table compact_scan

The scan chains of run 53 are given in the following table, from
``build/flow/reports/ihp-sg13g2/demod/compact/3_scan_chains.rpt``. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``.

=====  =========  ==============  ==============
Chain  Registers  On ``ing_clk``  Lockup latches
=====  =========  ==============  ==============
0          1,569             242               2
1          1,569               0               0
2          1,569               0               0
3          1,569               0               0
4          1,568               0               0
5          1,568               0               0
6          1,568               0               0
7          1,568               0               0
=====  =========  ==============  ==============

A full load takes 1,569 shift cycles, 62.8 us at 25 MHz, and the chains hold
12,548 registers in all.

.. end generated table compact_scan

13. Interface Changes of Release 1.3
====================================

Release 1.3 is release 1.2's design laid out again on the same outline, with
the BIST start rule mended. Ports, pin places and layers, supply taps,
registers, the identifier (0x0D3002), the soft-bit range and the cycle
timing are release 1.2's. The changes that the chip sees are listed in the
following table.

=========== ================================= =========================================
Side        Item                              Action at the chip
=========== ================================= =========================================
Host        BIST start (section 7)            the ``STATUS`` reads of the procedure may
                                              follow the start at once; ``bist_done``
                                              counts from the second read on
Tester      scan capture (section 6.1)        pulse ``core_clk`` and then ``ing_clk``,
                                              never both in one capture pulse
Layout      abstract                          take the new abstract; its pin shapes
                                              equal release 1.2's and the antenna
                                              figures of 19 pins differ
Timing      timing models (section 4.3)       take the new models and insertion delays
Power       supply current (section 3.2)      budget from the new corner table
=========== ================================= =========================================

A host that drives both releases keeps one idle ingress cycle between the
start and its first ``STATUS`` read, since release 1.2 refused a start
followed at once by another word in most clock phases. The ``ID`` register
does not tell the two releases apart.

