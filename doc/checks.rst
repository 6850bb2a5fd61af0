.. ===========================================================================
.. checks.rst   Project checks of the targets beside sign-off
.. ===========================================================================

============================
Tranent-DEMOD Project Checks
============================

1. Checks
=========

Eight targets of the specification and of its test section are not
measured by the sign-off command. Each has its own check, which prints one
line ``check NAME: pass``, ``check NAME: fail`` or ``check NAME: not
applicable`` with its figure and writes a short report under
``build/checks``. ``make checks`` runs all eight, fails if any of them
fails, and names those that had nothing to judge. A check also fails when an input is missing, a line of it cannot be
read, a tool stops or a result is undecided.

The checks are listed in the following table.

================  =====================================  ==============================
Target            Limit                                  Report
================  =====================================  ==============================
check-em          every supply wire and via under 70%    ``build/checks/em.rpt``
                  of its DC limit at 1.25 times the
                  workload's current
check-idle        idle standard-cell power at most       ``build/checks/idle.rpt``
                  0.15 of the workload's
check-reset-x     no control output unknown after reset  ``build/checks/reset_x.rpt``
check-scan        every chain shifts intact with its     ``build/checks/scan.rpt``,
                  stitched length, and a capture         ``scan_capture.rpt``,
                  through the memories' observation      ``scan_responses.rpt``
                  registers matches their pins and the
                  clean netlist's responses
check-tm2         TopMetal2 rule TM2.bR                  ``build/checks/tm2.rpt``
check-clock-slew  the constraints' clock path slew       ``build/checks/clock_slew.rpt``
                  limit at every clock network pin
check-memory-     no hold cell ahead of the memories'    ``build/checks/memory_select.rpt``
select            test selection, and every observed
                  memory pin's net carries its parity
                  input
check-spares      spare cells present, every spare       ``build/checks/spares.rpt``
                  input tied, no functional net at a
                  spare cell, every spare flop in a
                  chain
================  =====================================  ==============================

Beside these, ``make check-views`` holds the hand-off views to the layout (the
abstract's outline, pins, layers, sides and supply landings to the DEF and the
sign-off taps; the timing models to flat timing of the netlist and SPEF, each
port's setup and hold slack within 10 ps at each corner), ``make
bench-probes`` runs the test-mode probes on every clock gate and observation
register, ``make bench-checks`` runs the bench with the bound checks of
registers written before they are read, of the completion slots, of every
synchronizer's delay and of occupied bank queue entries, ``make bench-queue``
runs the second testbench, which fills bank 3's write queue past the ingress
contract, ``make bench-resets`` runs the third testbench, which measures the
six reset release cases (Tranent-DEMOD Block Specification, section 5.2) over
a 32 x 32 grid of clock phases, and ``make formal`` runs the completion slot
proof. ``make bench-resets-bad`` runs the third testbench on a copy of the RTL
whose write side sees the core's hold flag through three synchronizer stages,
and passes only when the testbench fails there on a release time. A gate probe
counts an output edge only with a rising edge of the gate's clock, so a gate
clocked on the falling edge fails it. ``make power-corners`` takes sign-off's
activity of its workload run and the idle check's idle simulation at the
typical, slow and fast corners, in the power analysis that sign-off uses, and
writes the supply currents (``build/checks/supply_currents.rpt``) for the
integration notes. It fails when a result is missing or unreadable, or when
the typical workload lies more than 1% from sign-off's power, as it does on a
sign-off report with 5% more power (``make checks-bad-inputs``).

The checks read the final layout. ``CHECK_STAGE`` selects an earlier stage
(``3_place``, ``4_cts`` or ``5_route``), and every input can be set as a make
variable, as listed in the following table. ``STAGE`` stands for the
selected stage and ``OUT`` for sign-off's output folder
(``build/signoff/demod``).

===================  ==================================================
Variable             Default
===================  ==================================================
``CHECK_RESULTS``    ``build/flow/results/ihp-sg13g2/demod/base``
``CHECK_DB``         ``build/flow/results/.../STAGE.odb``
``EM_CURRENTS``      ``OUT/ir`` (``VDD.current.csv``, ``VSS.current.csv``)
``EM_LAYOUT``        ``OUT/layout/final.def``
``POWER_NETLIST``    ``build/checks/netlist/STAGE.v``, written from the
                     database
``POWER_SPEF``       ``OUT/parasitics/typ_1p20V_25C.spef``
``RESET_X_NETLIST``  ``build/synth/demod.v``
``SCAN_NETLIST``     ``build/checks/netlist/STAGE.v``
``SCAN_REPORT``      ``build/flow/reports/.../3_scan_chains.rpt``
``TM2_LAYOUT``       ``build/flow/results/.../6_final.gds``
``SLEW_SPEF_slow``   ``OUT/parasitics/slow_1p08V_125C.spef``
``SLEW_SPEF_fast``   ``OUT/parasitics/fast_1p32V_m40C.spef``
===================  ==================================================

An empty ``POWER_SPEF``, ``SLEW_SPEF_slow`` or ``SLEW_SPEF_fast`` takes the
placement estimate of the parasitics, and the report marks its figures as
estimates.

2. Electromigration
===================

The currents of each supply wire piece and via are sign-off's, in amperes,
as its grid analysis writes them. Each is multiplied by 1.25 and compared
with ``DCCURRENTDENSITY`` of its layer in the technology LEF of the flow's
platform, in mA per um of width for a routing layer and in mA per cut for a
cut layer. Widths and cut counts are read from the layout that sign-off
analysed: the supply wires and pins, the enclosures and cuts of every via,
and the macros' own supply pins.

The width of a straight wire piece is the narrowest along it, where at each
point the widest supply shape across it counts. A slanted piece joins two
nodes inside one merged shape, and its width is the smaller side of the
widest box at 17 points along it. A via element belongs to the nearest via of
its cut layer within 1 um of one of its ends, because the solver puts a
via's nodes on the wires beside it. The solver also splits a via array into
several resistors, so each resistor stands for an equal share of the
array's cuts. Pieces inside the cells' own supply pins belong to the cells
and are counted but not judged. Any other element that matches no shape of
the layout fails the check.

Before sign-off has run, ``make grid-currents`` computes the currents on the
stage's DEF (``build/views/STAGE.def``) at the instance powers of the last
``check-idle`` workload run, into ``build/checks/power/STAGE/grid``, which
``EM_CURRENTS`` can then name, with ``EM_LAYOUT`` set to the stage's
database. The rails are fed at the taps of ``[power] sources`` in
``signoff/demod.toml``, each a square as wide as the wire under it and kept
inside that wire.

3. Idle Power
=============

The testbench runs ``idle`` and ``workload`` are simulated on the layout's
netlist, with the kit's cell models, no delays and an unknown start state.
The simulator dumps every signal of the run. Both runs must end with
``BENCH PASS`` on the netlist. Power is computed at the typical corner
(1.20 V, 25 C) with the typical parasitics, in the mode that
``[power] mode`` names (``func``), and at least 95% of the cells' pins must
take their activity from the dump. Standard-cell power is the total less the
macros and pads.

The workload is taken over sign-off's window, which is the whole run unless
``[power]`` sets ``from_ns`` and ``to_ns``, and the idle run is taken whole.
Both runs are short enough on the netlist to be simulated in full.

4. Reset
========

The netlist is simulated in four states from an unknown start, in
functional mode, with every data and scan input low and ``dec_ready`` high.
Both resets are asserted 1 ns after the start for 200 ns, the
specification's minimum, and released together. ``dec_valid`` and
``scan_out[7:0]`` are sampled at every falling edge of ``core_clk`` from one
core cycle after assertion until 2,000 core cycles after release, and one
unknown or floating value fails the check. The synthesized netlist ties
``scan_out`` low, and the stitched netlist drives it from the last flop of
each chain.

5. Scan Shift
=============

``test_mode`` and ``scan_en`` are held high, both clocks run in phase at
25 MHz, and both resets are held inactive. The chain lengths are read from
the stitching report, which counts the scan flops of each chain. Lockup
latches add no cycle. Each chain is shifted a random pattern 256 bits longer
than the chain, followed by zeros, for three times the longest length plus
257 cycles. The measured length is the shift delay at which the output
repeats the whole pattern, and it must equal the reported length for every
chain.

The capture that follows traces the chains through the netlist and checks
them against the stitching report. It loads 256 random patterns of seed 1,
captures each with ``scan_en`` low while ``core_clk`` pulses alone and then
``ing_clk`` alone, one period each, as the Tranent-DEMOD Integration Notes,
section 6.1, give the capture, and unloads each pattern while loading the
next. A capture pulse of both clocks together, or a clock that does not
pulse exactly once in a capture, fails the check. Each memory observation
register must capture a known value, toggle across the patterns and, where
all its group's pins exist as memory pins, equal the parity of those pins at
the ``core_clk`` capture edge, read from the memory models' ports; the
groups are read from the wrapper RTL. Every flop's response is then compared
with the responses recorded from the clean final netlist
(``capture_responses.tsv``), unknown recorded bits aside; a passing run on
the clean netlist records them where no record of that netlist exists, and
the comparison then says that it is not applicable, since a record compares
nothing. The recorded responses are good-machine responses, as test patterns
carry them, and not an independent reference: the equivalence of the final
netlist with the RTL is sign-off's. They show a stuck-at planted ahead of
the selection, which the parity part cannot, since pins and register change
together.

6. TopMetal2 Spacing
====================

The GDS is read with KLayout and TopMetal2 (layer 134, datatype 0) is
merged. The parts wider than 5 um are found by sizing down and up by 2.5 um.
Every edge of TopMetal2 facing an edge of such a part closer than 5 um over
a projected run of more than 50 um is a fault. Supply straps and rings are
drawn on the same layer, so they are included. The report gives the count of
TopMetal2 shapes and the closest wide pairs within 50 um. The block is meant
to draw no TopMetal2, and a layout without any shape on Metal1 to TopMetal1
fails as unreadable.

7. Clock Slew
=============

Each mode (``func``, ``shift``, ``bist``) is read at each corner (slow and
fast) in a session of its own. Every ``set_max_transition`` of the mode's
constraints that names a clock, with ``-clock_path`` or with neither path
kind, sets a limit for that clock's network, for the edges it names. The
network is every pin that a clock reaches, with propagated clocks: the
ports, buffers, inverters, gates and muxes of the tree and the clock pins of
registers, latches and macros. The larger slew of each edge is compared with
the tightest limit of the clocks on the pin. The parasitics are sign-off's
extraction at each corner.

A mode whose constraints set no such limit is read without parasitics. When
no mode sets one, the check says so and is not applicable, which is neither
a pass nor a fail.

8. Bad Inputs
=============

``make checks-bad-inputs`` runs each check on an input made to break it, and
fails if any check passes there. The cases are listed in the following
table. The idle and electromigration cases reuse the results of a
``check-idle`` run and the currents that ``EM_CURRENTS`` names.

================  ==================================================  ===========================
Check             Bad input                                           Made by
================  ==================================================  ===========================
check-reset-x     synthesized netlist with the reset of               ``tests/break_netlist.py``
                  ``u_output_queue.result_level[0]`` tied inactive
check-scan        stitched netlist with the scan input of the same    ``tests/break_netlist.py``
                  register tied low
check-tm2         two 10 um lines 3 um apart over 100 um, beside      ``tests/make_tm2_case.py``
                  three legal pairs
check-em          one element at 1 A, an unreadable line, and a       ``tests/make_em_case.py``
                  missing folder
check-idle        the workload's results given as the idle run's      the make target
check-clock-slew  a 0.05 ns clock path limit on every clock           the make target
check-scan        final netlist with one input of a cell ahead of a   ``tests/plant_select_fault.py``
(capture)         bank's test selection tied to 0, compared with the
                  clean netlist's responses
check-memory-     netlist with a buffer ahead of an energy memory's   ``tests/insert_buffer.py``
select            data selection, and one with a buffer in front of
                  a bank's observed write enable pin
check-spares      final DEF with input A of a spare NAND moved onto   ``tests/break_spares.py``
                  ``ing_valid``
check-abstract    supply landings moved 40 um                         ``tests/break_abstract.py``
check-timing-     a port's setup arc made 50 ps longer                ``tests/break_liberty.py``
model
================  ==================================================  ===========================

The test-mode probes failed on a copy of the RTL with one observation
group widened by a pin, on one with a unit clock gate's test enable tied
low and on one with the dual-max gate's cell clocked on the falling edge;
the bound checks failed on copies with the resets of the two registers
removed, with the first stage of a synchronizer stuck at 1 and with a held
bank queue entry's bit cleared (in a short scratch test that fills the
queue); the bank queue testbench failed on a copy in which bank 3's entry 3
loses bit 17 when clocked without a push; the completion slot proof ends
unproved when its bound is tightened to no busy slot (``make formal``).
These copies are not kept.

9. Release 1.2 ECO
==================

``make eco-checks`` runs the same checks on the ECO's layout
(``CHECK_RESULTS`` at ``build/flow/results/ihp-sg13g2/demod/eco``) and
writes their logs and reports to ``build/checks/eco``. They read the ECO's
database, netlist and GDS, its sign-off output (``build/signoff/demod_eco``)
and its sign-off configuration (``signoff/demod_eco.toml``). The idle check
simulates the patched testbench copy, which reads the patched cases through
the bench define of ``build/eco/design.json``. The reset check runs on the
resynthesized patched RTL (``build/eco/synth/demod.v``). In ``CHECK_LIST``,
``check-spares-eco`` takes the place of ``check-spares``, so the spare pins
that the patch script uses must be on its nets and every other spare is
checked as before. ``make eco-power-corners`` writes the ECO's supply
currents after ``eco-checks``.

The patch leaves the scan chains as they are, so the ECO's capture uses the
base's stitching report and is compared with the record of the base's final
netlist. The base's checks must therefore run first. Every recorded bit
must be equal, except in the registers listed in
``eco/patched_registers.txt``, whose D pins the patch feeds. Their changed
bits are counted per register in the verdict. A passing run is recorded
again in ``build/checks/eco/scan/capture_responses.tsv``, under the ECO
netlist's digest and with the list's reason, and a later run of the same
netlist must also equal that record. In ``make eco-bad-inputs`` the
responses of the last run are judged again with the list emptied, and the
check must fail there.

The base check (``make check-base``) hashes every section of the rebuilt
base's DEF: header, rows, tracks, gcell grid, vias, components, pins,
blockages, the grid's special wires and vias, and every net with its
connections, wires, vias and patches. ``eco/base_digest.txt`` holds one
hash a section and counts, taken from run 41's layout, and a mismatch names
the section and, for the grid, the net and layer. In ``make eco-bad-inputs``
a copy with one cell moved by one site, a copy with one Metal5 strap of
``VDD`` moved by one track and a copy with one Metal5 wire of ``dec_valid``
moved by one track must each fail.

10. Release 2.0 Derivative
==========================

``make compact-checks`` runs the checks of section 1 on the derivative's
layout (``build/flow/results/ihp-sg13g2/demod/compact``) and writes them
to ``build/checks/compact``. They read its sign-off output
(``build/signoff/demod_compact``) and configuration, and the patched
testbench copy and cases of release 1.2. The grid and spare checks read its
final DEF. Its scan chains are its own, so the capture is recorded from its
own final netlist on the first passing run and compared with that record
afterwards. ``make compact-power-corners`` writes its supply currents.

Two checks are the derivative's own. They are listed in the following
table.

=========================  =============================================  ================================
Check                      Rule                                           Bad inputs
=========================  =============================================  ================================
Floorplan, level           die at most 4,629,279 um2, core and die        the base's check on the
``demod_compact``          aspect 1.35 to 1.45, starting utilization      derivative's DEF, the
                           66.4% within 1.5 points, bank channels may     derivative's on the base's, a
                           take cells, every other check of the base's    bank turned, a bank moved 20 um
                           floorplan check (pins, macros, taps, chains,   from the edge
                           routing layers)
Pin order                  the derivative's abstract and DEF hold         two neighbouring pins swapped
                           release 1.2's pins on the same edges and       in a copy of the abstract and
                           layers, in the same order along each edge      of the DEF
=========================  =============================================  ================================

``make compact-check-floorplan`` judges the placed check DEF of CI and
``make compact-check-layout`` the final DEF and abstract. The base's
floorplan check keeps the requirements' 53%. ``make
compact-floorplan-bad-inputs`` and ``make compact-pin-order-bad-inputs``
run the bad inputs.
