.. ===========================================================================
.. specification.rst   Tranent-DEMOD block specification
.. ===========================================================================

=================================
Tranent-DEMOD Block Specification
=================================

1. Design
=========

Tranent-DEMOD is the reverse-link Walsh demodulator of the channel-element
ASIC. It serves 24 users, each with eight streams of despread Walsh chips
(four fingers on each of two antennas). For every 64-chip symbol of a user it
decides the Walsh word noncoherently, estimates each stream's complex gain
from that decision, demodulates the symbol again coherently and sends six
6-bit dual-max soft bits to the channel decoder.

The block is one flat level ``demod`` in IHP SG13G2 with 13 SRAM macros. The
ports, word formats, registers and reset behaviour are given in the Tranent-DEMOD
Interface Specification. The parameter ``POINTS_PER_CYCLE`` (W), the number of
chip samples each pass takes per core cycle, is 8. It is the only value built.

Walsh chips arrive at 307.2 kchip/s per stream, so a symbol lasts 208.3 us,
which is 320 ``ing_clk`` cycles per chip and 25,000 ``core_clk`` cycles per
symbol.

2. Units
========

The block contains the units in the following table.

===================== =========================================================
Unit                  Function
===================== =========================================================
Ingress               input register, clock-crossing FIFO, reset handshake
Configuration         decoder, registers, status, replies
Chip write            user table, group and contract checks, bank write queues,
                      symbol completion, peak tracking, margin guard
Chip buffer           eight 512x64 single-port banks with capture registers
Scheduler             ready order, passes in flight, decision queue, removal
Noncoherent pass      transform, energy scaling, accumulation, decision
Remodulation          correlation with the decided word, gain filter
Coherent pass         weighting, combining, second transform, dual-max
Output queue          result and reply queues, ``dec_*`` handshake
Memory BIST           March LR sequencer, per-memory comparators
===================== =========================================================

3. Datapath Arithmetic
======================

Every figure below is exact. The reference model computes the same values bit
for bit.

Notation: ``x_s[n]`` is chip ``n`` (0 to 63) of stream ``s`` (0 to 7) of one
symbol, with 8-bit signed parts ``xI`` and ``xQ``. ``H[k][n]`` is the
Sylvester Hadamard matrix in natural order, ``+1`` where the number of ones in
``k AND n`` is even and ``-1`` otherwise. ``>>`` is a logical right shift of an
unsigned value, ``>>>`` an arithmetic right shift (rounding toward minus
infinity).

3.1 Noncoherent pass
--------------------

For each stream the transform gives ``X_s[k] = sum_n x_s[n] H[k][n]`` for I
and Q separately. Each part lies in -8,192 to 8,192 and needs 15 bits. The
stream's energy is ``e_s[k] = XI^2 + XQ^2`` (28 bits unsigned).

The energy shift ``sh`` is common to all eight streams of a symbol. The peak
``p`` is the largest of ``|xI|`` and ``|xQ|`` over all 512 chips of the symbol,
so it lies in 0 to 128. With ``m`` the number of bits of ``p`` (0 for 0, 1 for
1, 2 for 2 and 3, up to 8 for 128), ``sh = 2m``. Then ``e_s[k] < 2^(13+2m)``,
so ``e_s[k] >> sh < 2^13`` and the sum of eight streams stays below ``2^16``.

The accumulated energy is
``E[k] = min(65535, sum_s (e_s[k] >> sh))``. The saturation never acts on
valid input and is kept as a guard. The decision ``d`` is the index of the
largest ``E[k]``, the lowest such index on a tie.

A fixed shift of 15 would give every bin of a weak symbol (for example I and Q
of plus or minus 1) an energy of zero and decide word 0. The peak-based shift
keeps at least three significant bits of the largest bin of a
Walsh-modulated symbol.

3.2 Remodulation and gain filter
--------------------------------

For each stream the correlation with the decided word is
``c_s = sum_n x_s[n] H[d][n]`` for I and Q, each in -8,192 to 8,192.

The gain ``g_s`` (16-bit signed I and Q) is kept per user and stream. On the
first symbol after the user was enabled, ``g_s = c_s``. On every later symbol,
for I and Q separately, ``g_s = g_s + ((c_s - g_s) >>> a)`` with ``a`` from
``GAIN_SHIFT``. The difference needs 17 bits. The result stays between the
old gain and ``c_s``, so it fits in 16 bits. The gain memory holds ``g_s`` at
address ``8u + s``, with I in bits 31:16 and Q in bits 15:0.

3.3 Coherent pass
-----------------

The combined chip is
``y[n] = (sum_s (gI_s xI_s[n] + gQ_s xQ_s[n])) >>> 10``, the real part of the
conjugate-weighted sum. The sum lies within plus or minus ``2^24``, so ``y``
fits in 16 bits. The second transform gives ``Y[k] = sum_n y[n] H[k][n]``
(22 bits).

For each index bit ``i`` (0 to 5) the dual-max value is
``v_i = max{Y[k] : bit i of k is 0} - max{Y[k] : bit i of k is 1}`` (23 bits),
and the soft bit is ``v_i >>> SOFT_SHIFT`` saturated to -31 to +31, so a soft
bit is never -32. Releases 1.0 and 1.1 saturate to -32 to +31 (section 12.1).

4. Schedule
===========

4.1 Passes
----------

A symbol is ready when the last of its 512 chips is written into its bank, not
when it is queued. Ready symbols are served in the order in which they became
ready, and symbols ready in the same cycle are served lowest user first. Each
symbol goes through three passes, and each pass reads the 512 chips of the
symbol once, two buffer words (eight chips) per cycle, in 64 cycles.

1. The noncoherent pass reads stream by stream. The 64-point transform is an
   8-point butterfly stage, an 8 x 8 transpose store and a second 8-point
   stage. The eight bins of one output cycle (``8p + q`` for ``p`` = 0 to 7)
   are four energy words, one in each energy memory. Port A reads the old sum
   and port B writes the new one. The first stream writes without reading.
   The decision is taken while the last stream's sums are formed.
2. Remodulation reads stream by stream and correlates with the decided word.
   Each stream's new gain is written to the gain memory and kept in a register
   for the coherent pass.
3. The coherent pass reads the eight streams of one buffer word in turn,
   weights and sums them, and feeds the combined chips to the second transform
   and the dual-max.

Up to three symbols are in flight: one in the noncoherent pass, one in
remodulation or the coherent pass, and one in the second transform and
dual-max. Decisions wait in a two-entry queue until remodulation takes them.
The next remodulation starts when the coherent pass of the previous symbol
stops reading the buffer.

4.2 Bank access
---------------

Each reading pass reads two banks per cycle, and two consecutive words of one
stream or word ``w`` of all eight streams always lie in different banks. When
the noncoherent pass and the second reader want one bank, the noncoherent
pass waits a cycle. Bank writes use the banks that no pass reads in that
cycle. A write waits in its bank's queue, four entries deep.

The queue depth follows from the contract. The eight words of one group go to
eight different banks, so a bank receives at most two words in any nine
consecutive ingress words, at most one word per 1.22 core cycles. A pass moves
to a new pair of banks every cycle and comes back to a bank after four cycles,
so with both passes reading a bank is mostly free one cycle in two. A
noncoherent pass that waits on a conflict holds its banks longer, and the
bench's backpressure run sees a write wait up to six cycles. Four entries
cover that. Traffic that breaks the contract can fill a queue, and a word
whose own queue is full is refused and reported. A second testbench (``make
bench-queue``) fills bank 3's queue that way and checks that the queued
words of well-behaved users reach the bank unchanged.

A group's words are written through four completion slots of the chip write
unit, each held until the group's last word has left its bank queues. A
k-induction proof on the unit (``make formal``) shows that under the ingress
contract at most one slot is busy, since a group's words are written before
the next group's first word arrives, and that with contract violations and
no write waiting over four cycles at most three are. The four slots are
kept: the second and third serve only a stream that breaks the contract,
and the fourth serves no case that the proof reaches, which review finding
E12 records. The bench checks that no write waits over six cycles and that
the four slots are never all busy (``make bench-checks``).

4.3 Cycle budget
----------------

The following table gives the planned cycles at W = 8. The measured figures
are in the testbench's workload run.

=================================================== =========
Item                                                Cycles
=================================================== =========
Noncoherent pass, transform drain and decision      about 84
Remodulation and gain update                        about 80
Coherent pass, second transform and dual-max        about 94
Latency without contention (limit 300)              about 258
Interval per user in the second reader              about 144
24 aligned users, 258 + 23 x 144 (limit 5,000)      about 3,570
=================================================== =========

The testbench prints ``FIGURE clear_cycles N``, the largest count over the
aligned groups from the first user's symbol completion to the last soft-bit
word of the group leaving the block, and ``FIGURE latency_cycles N``, the
largest count from a user's last chip entering the buffer to its soft bits
leaving, over users that found both passes idle.

The buffer margin of 20 chips lasts 7,812 core cycles, so an aligned group
must clear well before the next symbol's chip 20 arrives.

A disabling write removes its user's symbols, but a pass that has begun runs
to its end. The longest remainder is that of a removed symbol whose
remodulation began just before the write reached the scheduler, two cycles
after its decode: remodulation, the coherent pass, the second transform and
the dual-max, about 80 + 94 = 174 cycles. A noncoherent pass ends sooner, the
bank write queues drain within a few cycles, and with ``dec_ready`` high the
at most 32 waiting results leave at one per cycle. The block is therefore
empty, and a BIST start accepted, at the latest 180 cycles (1.5 us) after the
last data word and the disabling writes.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The clocks are listed in the following table. The two functional clocks are
asynchronous to each other.

============= =================== ========== ================= ================
Port          Mode                Period     Setup uncertainty Hold uncertainty
============= =================== ========== ================= ================
``core_clk``  ``func``, ``bist``  8.333 ns   0.25 ns           0.05 ns
``ing_clk``   ``func``, ``bist``  10.172 ns  0.30 ns           0.05 ns
both          ``shift``           40.0 ns    as above          as above
============= =================== ========== ================= ================

Every path between the two clocks passes a synchronizer or the FIFO and is
bounded to one core period (8.333 ns) with the clock latencies left out.

5.2 Reset handshake
-------------------

Each domain has a reset synchronizer with asynchronous assertion and a
two-stage release. Around the FIFO each side keeps a hold flag, set by its own
reset, which the other side sees through a two-stage synchronizer and
acknowledges through another. The Gray pointers cross through four-stage
synchronizers, so a pointer step caused by a reset always arrives after the
flag that announces it.

The write side writes only when it is out of reset, its own hold flag is
clear, and it sees neither the core's hold flag nor an acknowledgement still
outstanding. The ingress hold flag is cleared only after the core has
acknowledged it, so even an ingress reset of one ``ing_clk`` edge is seen. The
write pointer clears at the first ``ing_clk`` edge of the reset rather than
asynchronously, because an asynchronous clear could move the storage write
address while the storage is still clocked.

While the core sees either hold flag, and for eight cycles after, it copies
the synchronized write pointer into its read pointer and so discards the FIFO.
During an ingress hold it also disables every user. After a core reset it
first waits for the write side's acknowledgement, then discards for eight
cycles and then clears its own hold flag.

The times from the later release to the first accepted word are given in
the following table, derived from the synchronizer stages and the eight
discard cycles (core period Tc, ingress period Ti), and as simulated by
``make bench-resets`` over a grid of 32 x 32 phases of the two clocks at the
later release. Each crossing waits up to one period of its receiving clock,
and the derived times take the phases that the ratio of the two periods
allows.

===================================== ============= ============= =================
Case                                  Derived       Derived       Simulated
                                      earliest      latest        range
===================================== ============= ============= =================
Core reset alone                      11 Tc + 2 Ti  12 Tc + 3 Ti  112.2 to 130.1 ns
Ingress reset alone                   13 Ti         15 Ti         132.3 to 152.6 ns
Both, core released last or together  4 Tc + 12 Ti  18 Tc + 3 Ti  155.6 to 180.3 ns
Both, ingress released last           14 Ti         18 Tc + 3 Ti  142.4 to 178.0 ns
Core reset during ingress handshake   11 Tc + 2 Ti  18 Tc + 3 Ti  112.2 to 179.9 ns
Ingress reset during core handshake   13 Ti         16 Ti         132.5 to 162.7 ns
===================================== ============= ============= =================

With both resets the core acknowledges the ingress hold flag only after its
own release, so the core released last adds that round trip to the path of
a core reset alone. With the ingress released last the core has acknowledged
already, and the write side waits one ingress cycle more than after an
ingress reset alone, until its acknowledgement of the core's hold flag has
cleared. An ingress release less than 5 Tc - 2 Ti (21 ns) after the core's
can still wait for the round trip as when both are released together, and
from that lag on the latest time is 16 Ti (163 ns). A reset asserted during
the other's release handshake finds the other side either still holding,
which gives the path of both resets with that reset released last, or
already open, which gives the path of that reset alone.

The interface specification gives limits that enclose these times. The
block's testbench measures the first three cases on an 8 x 8 phase grid in
its ``resets`` run. ``make bench-resets`` measures all six on the 32 x 32
grid of the table. Its releases are up to 100 ns apart, and a quarter of
those with the core released last are released together. A reset during the
other's handshake is asserted less than the other reset's derived earliest
time after that reset's release (13 Ti after an ingress release and
11 Tc + 2 Ti after a core release). The run fails on a time outside the
derived range of its case and lag or outside the interface limits, on a
word taken ahead of the first accepted one or dropped after it, and on a
``STATUS.ingress_reset`` other than the interface specification gives.

The ingress reset needs one ``ing_clk`` edge and the core reset about four
``ing_clk`` periods (41 ns), so the specified minimum of 200 ns holds with a
wide margin, and every latest time lies within 400 ns. The FIFO has eight
entries, because a word frees its entry within about six core cycles and at
most six words arrive in that time.

5.3 Modes
---------

The three timing modes are given in the following table.

========== ============= =========== =======================================
Mode       ``test_mode`` ``scan_en`` Use
========== ============= =========== =======================================
``func``   0             0           normal operation
``shift``  1             1           full-scan shift at 25 MHz
``bist``   0             0           memory BIST running
========== ============= =========== =======================================

6. Floorplan
============

The RTL was frozen at commit ad27330, and the outline was fixed at that
point from the synthesized netlist. A later RTL change needs a reason from a
report, a review or a failing test. One such change followed, for review
case S3: the functional-input test of BIST (commits a8f0552 and d09230a),
which adds 169 cells and 72 registers to the synthesized netlist and leaves
the outline as it is. A second change followed for review cases S3 and D4:
the scan observation of the memory inputs and the delayed clear of
``BIST_EN`` (commits 7536a0f and the one that moves the observation
registers onto the wrapper's clock, section 9), which adds 1,251 XOR cells
and 163 registers, 75,928 logic cells in all, and leaves the outline as it
is. A third change is release 1.1's power recovery (section 11): the
power breakdown of release 1.0 (section 11.1) showed that half of the
workload's power went to flip-flops clocked in every cycle while their
contents do not change, so register groups got fine clock gates, the bank
data and mask inputs are held between writes, the transposes are written
by address, and 76 spare cell clusters were added. Function, ports,
clocks, modes, memories, cycle timing and the outline are unchanged.
Release 1.2 changes the soft-bit range and the identifier in the metal
layers alone, on release 1.1's base layers (section 12). The figures of the
freeze are given in the following table.

=========================================== ======================
Item                                        Value
=========================================== ======================
Logic cells (buffers and ties aside)        74,202
Standard-cell area after scan               1,376,937 um2
Macro area (13 macros)                      1,635,374 um2
Core (width x height)                       2,820.96 x 2,014.74 um
Core area                                   5,683,501 um2
Core aspect ratio                           1.400
Starting utilization                        53.00 %
Die (width x height)                        2,840.16 x 2,037.42 um
Die area                                    5,786,599 um2
Width of a row of three banks               2,433.44 um
=========================================== ======================

The cell count is 2.4 times the estimate of 31,000. The transforms, the 16
squares of the energy path and the 16 weighting multipliers of the coherent
pass, at eight points per cycle, make up most of it (section 10). The core is
wider than the bank rows need, so the width floor of 2,440 um holds.

The eight banks sit in rows of three along the north and south core edges
with their pin edges facing inward, and the last two form a back-to-back pair
at the west end of the middle band. The energy memories form two facing pairs
at the east end with a 100 um channel between the pairs, and the gain memory
faces the remodulation logic. The pair and the energy column stand 40 um off
the west and east core edges, so that the port nets reach the middle band
beside them. Macros are placed by query from the netlist in orientations R0
and MX only, flush with the north or south core edge or 40 um from their
neighbours. Rows are cut at a 5 um halo around every memory, because the
memory heights are no multiple of the row height and a filler n-well closer
than 1.8 um to a memory's own breaks rule NW.b1. Cells keep 5 um off the macros
so that the capture registers can sit within 30 um of the bank pins.
Ingress pins are on the west edge, decoder pins on the east and the test and
core clock pins on the south edge.

7. Power Grid
=============

The grid has Metal1 rails, TopMetal1 straps and Metal5 straps over the
macros. Three VDD and three VSS TopMetal1 trunks, 30 um wide, alternate across
the width on the odd twelfths of it and run the full die height. The chip's
TopMetal2 lands on both ends of each trunk, which gives six feed points per
rail. A narrower TopMetal1 pair of 6 um between each two trunks feeds the
rails about every 235 um. Over the logic the rails join the TopMetal1 straps
through stacked vias, because Metal5 straps across the logic left channels
that the grid generator could not repair. Over each macro, horizontal Metal5
straps every 30 um join its Metal4 supply stripes (``VDD!`` and
``VDDARRAY!`` to VDD, ``VSS!`` to VSS) and are taken up to TopMetal1.

The static drop limit is 2% per rail at 1.25 times the sustained workload's
current, which is 1.6% at the workload's current. Every grid segment and via
must stay under 70% of its DC electromigration limit at 1.25 times that
current.

8. Clock Tree and Idle Power
============================

The core clock is gated at two levels. A block gate high in the tree stops
every core register and memory clock except those of the FIFO read side and
the core reset synchronizer. Of these, 35 flip-flops run free and the 25 of
the FIFO word register have a gate of their own. Below the block gate each unit
(chip write, scheduler, noncoherent pass, remodulation, coherent pass, output
queue, configuration and BIST) has its own gates, and the transposes have
gates inside their pass. Below these, register groups that load in few of
their unit's cycles have fine gates of their own (section 11.2). Every gate is an ``sg13g2_slgcp_1`` behind a
wrapper. ``test_mode`` opens every gate, and so does the core reset, because
a reset that is low from power-up has no falling edge and clears the flops
behind a closed gate only at clock edges.

A unit gate is open in every cycle in which a register behind it can change.
Its enable is taken from flip-flops only: the unit's own state, the valid
flags of its inputs, or an enable registered one cycle ahead (chip write).
Data registers at the unit inputs (the FIFO word, the chip write input
stage, the output queue capture and the memories' BIST select) have small
gates of their own, opened by the valid flag of the same cycle.

Each unit also raises a clock request. It is the OR of its gate enables, of
the flags outside its gates that can change in the next cycle, and of the
enables of its memories, since the memory clocks are behind the block gate
too. The block gate opens on the OR of all requests. A closed block gate
therefore means that no unit gate would open and no memory is accessed, so
the design behaves as with free-running clocks. The request reaches the
block gate through a few levels of logic from flip-flops anywhere on the
die, against the early clock at the gate, and is timed as a clock-gating
check like any other enable. The placer puts the block gate near the middle
of the die, between its requests and its loads, so that neither the enable
wires nor the gated tree cross the whole die.

In an idle block every request falls once the last output word has been
taken, so the block gate closes at the next edge and the memories see no
clock edge until the next ingress word arrives.

The ingress side has its FIFO storage clocked only in cycles with
``ing_valid``. Its input register and write pointer stay on ``ing_clk``.

Standard-cell power with no user enabled must be within 15% of the sustained
workload's.

9. Test
=======

Every flip-flop is a mux-D scan flop, and the flops are stitched into eight
chains by location after global placement (section 10 gives their number).
The ingress flops sit in one chain between two lockup latches, and no chain
ends on a synchronizer's first stage. In ``test_mode`` the clock gates are
open, the reset synchronizers are bypassed and the memories are disabled.

Because the memories are disabled, the 800 flops that capture their read
data take an unknown value in every capture cycle, and the tester masks
them in every unloaded response. BIST covers the path from each memory's
outputs to these flops, because its comparator reads the read data through
them.

Each of the 76 spare cell clusters holds one scan flop, with its data input
tied low and its reset on the synchronized core reset, stitched into the
chains like every other flop. Its clock gate opens while the synchronized
core reset is asserted and in ``test_mode``, so the spare flops shift and
capture in test mode, are timed in every mode, and hold their reset value
without a clock in operation. The spare gates have their inputs tied low
and their outputs open, so scan neither controls nor observes them.

Memory BIST runs March LR over all thirteen memories on their BIST ports and
then a functional-input test through their functional pins, as the interface
specification, section 8, gives them. The functional-input test is selected
in each memory wrapper, so it covers the cells between the wrapper and the
macro. Timing repair leaves the buffers and nets ahead of that selection as
they are, so every hold buffer on a memory input stands behind it, which the
project's memory selection check confirms on the final netlist. BIST does not reach the logic ahead of the selection (the bank and gain
memories' address and enable selection, the gain data select and the energy
memories' address and data) nor the selection's select lines: scan observes
them, as section 9.1 gives.

A core reset during BIST drops the BIST enables at its assertion, and the
access guard of each wrapper then holds the functional enables low. The
memory's ``BIST_EN`` is not cleared with them: it takes the dropped select at
the next core clock edge, as it does in operation, so that every memory sees
an idle cycle on each side of the change. A copy of the reset delayed by two
core clock edges also clears it, which sets it at power-up. The core clock
runs through a reset of the minimum length of section 5.2, so both edges
come inside the reset.

9.1 Scan observation of the memory inputs
-----------------------------------------

In test mode each memory wrapper captures, in scan flops of its own, the
parity of groups of its memory's functional input pins, taken behind the test
selection. They run on the wrapper's clock and load only in test mode, so in
operation they hold their reset value and timing sees the parity trees held
off by the mode; a clock gate of their own, held shut outside test mode,
left them unclocked there for sign-off's timing. A capture cycle then shows
any fault in the logic ahead of the selection that changes the value at a
pin, and a fault of a select line that changes the value at any pin.

A group's parity changes whenever an odd number of its pins change. The
groups therefore follow three rules, where a *source* is one signal of either
position of the selection, functional or test:

- Each pin stands in exactly one group, so a stuck-at on one pin changes one
  parity whenever the pin's good value differs from the stuck value.
- Pins that carry one source in either position stand in different groups, or
  an odd number of them in one group. A stuck-at on that source then changes
  an odd number of pins of some group. This separates the enables (in the
  banks and the gain memory the enable is the OR of the write and read
  enables, and in the energy memories the enable and the write or read
  enable are one signal), the four lanes of a bank's data pins, where a chip
  bit reaches one pin in each lane through a gate of its own (section 11.2),
  and the 16 copies of a lane enable on a bank's mask pins. The test
  value of BIST reaches every data pin, an even number in each data group,
  so the first data pin of each memory joins its address group, which
  leaves an odd number in two groups.
- Each group holds pins of one selection only, so a stuck-at on a select line
  swaps the whole group between its functional and test sources. Both sources
  are held in scan flops (the functional registers and the BIST sequencer's
  address, value and enables), so a capture pattern exists in which the two
  differ in exactly one pin of the group, and the parity changes.

Constant pins (the gain memory's mask, and the unused write port of an energy
memory's read side and read port of its write side) carry no logic and are
not observed. The access guard holds every enable pin low in test mode, so
the enable's group also holds the selected enable ahead of the guard's gate,
which carries the functional enable into the capture. A stuck-at-0 on an
enable pin itself is seen by BIST, not by scan. The groups per memory are
given in the following table.

=================== ====== ===========================================================
Memory              Groups Groups (pins)
=================== ====== ===========================================================
Bank (8 x)          13     enable (selected enable, pin), write enable, read enable,
                           address (9) and data pin 0, data lane 0 (pins 1 to 15)
                           and lanes 1 to 3 (16 each), mask lane 0 to 3 (pins 1 to
                           15 of the lane), first mask pin of each lane (4)
Energy (4 x)        7      port A enable (selected enable, pin), port A read enable,
                           port A address (8), port B enable (selected enable, pin),
                           port B write enable, port B address (8) and data pin 0,
                           port B data (pins 1 to 31)
Gain                5      enable (selected enable, pin), write enable, read enable,
                           address (8) and data pin 0, data (pins 1 to 31)
=================== ====== ===========================================================

That makes 137 observation flops and 1,251 XOR cells for 1,371 observed
pins. Each group's parity tree is built of library XOR cells in a module that
synthesis keeps whole, so that the parity is taken from the selected values
rather than rebuilt from the sources ahead of the selection, and each pin
drives an XOR input of its own even where pins carry one signal. After each
timing repair the layout moves every XOR input, with any delay cells that
hold repair put in front of it alone, onto the net that reaches its pin,
behind any buffer, inverter pair or hold cell there, and only between nets
that one chain drives with the same polarity, so the logic is unchanged.
Pins that carry copies of one signal share their XOR inputs in any order, so
a group of copies still holds one copy of each signal. The project's memory
selection check confirms on the final netlist that each observed pin's net
carries its parity input, and the project's scan simulation captures through
the final netlist and fails on a stuck-at planted ahead of the selection.

A fault that changes an even number of pins of every group is not seen. It
needs a cell that feeds two pins of one group with one value in both
positions of the selection, such as a buffer behind the selection that drives
two copies of a mask lane; BIST's functional-input test covers the cells
behind the selection. A buffer that timing repair puts between the selected
enable and the access guard's gate is seen by neither: scan takes the
enable ahead of it, and in test mode the guard holds the pin low.

10. Size
========

The synthesized cell counts per unit are given in the following table, from
synthesis with every register kept.

====================== ============ ==========
Unit                   Logic cells  Registers
====================== ============ ==========
Coherent pass          26,021       2,740
Noncoherent pass       22,869       3,086
Chip write             8,517        1,705
Output queue           5,952        not split
Scheduler              4,561        615
Chip buffer            3,949        954
Remodulation           3,371        553
Configuration          1,021        not split
Ingress and FIFO       986          not split
BIST                   209          not split
====================== ============ ==========

The datapath counts come from a synthesis of the datapath alone and the others
from the whole block, both before the clock gates of section 8 were added, so
the rows do not add up exactly to the frozen netlist's 74,202. A 15 x 8 bit multiply costs about 470 cells, because the library has
no full-adder cell. ``POINTS_PER_CYCLE`` sets the size, but 24 users need
W = 8 (users served are 3W), so a smaller width would cut function.

Release 1.1 has 77,838 logic cells in sign-off's count (run 41), of which
684 are spare cells and one the spare flip-flops' clock gate, so 77,153
without them, and 12,548 registers, 76 of them spare. The scan chains hold
four of 1,569 and four of 1,568 flops.

11. Power
=========

Power is given for the sustained workload of the testbench at the typical
corner, as sign-off's power check measures it from its own simulation of the
final netlist with extracted parasitics. The tables of this section are
written by ``scripts/power_tables.py`` from sign-off's per-instance power
(``power/instances.tsv``) and the idle check's report, between comments that
mark them as generated, and are not edited by hand.

11.1 Release 1.0
----------------

Release 1.0 draws 20.86 mW. Half of it is the clock pins of flip-flops that
are clocked in every cycle while their contents do not change, and a
quarter is the clock tree that drives them. The following table splits the
power by kind of cell (run 33).

.. begin generated table power_kinds_1_0

================== ========= ===== =====
Group              Instances    mW     %
================== ========= ===== =====
Flip-flops            12,531 10.45  50.1
Clock tree buffers     4,106  5.82  27.9
Clock gates               35  0.06   0.3
Other logic          744,654  3.12  14.9
Memory macros             13  1.41   6.8
Total                761,339 20.86 100.0
================== ========= ===== =====

.. end generated table power_kinds_1_0

The units' shares are given in the following table. Clock tree buffers are
not split by unit. Repair buffers carry no unit name and stand in a row of
their own.

.. begin generated table power_units_1_0

========================= ========== ============ ======== ======== ========
Unit                      Flip-flops Flip-flop mW Logic mW Macro mW Total mW
========================= ========== ============ ======== ======== ========
Chip write                     1,705         4.53     0.16     0.00     4.69
Chip buffer                      994         1.16     0.30     1.31     2.77
Noncoherent pass               3,226         1.91     0.52     0.10     2.52
Coherent pass                  3,072         1.19     0.69     0.00     1.88
Repair buffers, top level        240         0.03     1.34     0.00     1.37
Ingress FIFO                     200         0.42     0.02     0.00     0.44
Scheduler                        615         0.38     0.00     0.00     0.39
Ingress read side                 58         0.28     0.05     0.00     0.33
Remodulation                     554         0.24     0.09     0.00     0.32
Ingress write side                40         0.22     0.00     0.00     0.22
Configuration                    221         0.06     0.01     0.00     0.07
Output queue                   1,550         0.03     0.00     0.00     0.03
BIST                              56         0.00     0.00     0.00     0.00
========================= ========== ============ ======== ======== ========

.. end generated table power_units_1_0

The register groups that draw most are listed in the following table. A
flip-flop whose clock runs in every cycle draws about 2.4 uW, and one behind
a gate that is mostly shut draws a few tenths of that.

.. begin generated table power_registers_1_0

================================================= ========== ==== =======
Register group                                    Flip-flops   mW uW each
================================================= ========== ==== =======
``u_datapath.u_chip_write.g_queue.u_queue.entry``        864 2.13    2.47
``u_datapath.u_noncoherent.u_transpose.element``       1,408 0.85    0.60
``u_datapath.u_chip_buffer.capture``                     512 0.44    0.87
``u_fifo.entry``                                         200 0.42    2.12
``u_datapath.u_chip_write.position``                     168 0.41    2.44
``u_datapath.u_chip_write.symbol_chip``                  144 0.34    2.38
``u_datapath.u_chip_write.slot_remaining``                96 0.30    3.18
``u_datapath.u_chip_write.peak_bits``                     96 0.27    2.81
``u_datapath.u_chip_buffer.second_data``                 128 0.16    1.24
``u_datapath.u_coherent.u_transpose.element``          1,216 0.15    0.12
``u_ingress.input_data``                                  25 0.14    5.79
``u_datapath.u_chip_buffer.noncoherent_data``            128 0.13    0.99
================================================= ========== ==== =======

.. end generated table power_registers_1_0

.. begin generated table power_idle_1_0

Run 33: the idle check's own workload figure for standard cells is 15.79 mW and its idle figure 1.281 mW, a ratio of 0.081 (limit 0.15). The ratio reaches the limit once the workload figure falls to 8.54 mW.

.. end generated table power_idle_1_0

The chip write unit runs through the whole workload, because the ingress
stream never stops, and its 1,705 flip-flops draw 4.5 mW behind a unit gate
that is open in almost every cycle.

11.2 Fine clock gates
---------------------

Release 1.1 lowers the workload's power without a change of function, ports,
clocks, modes, memories, outline or cycle timing. Below the unit gates of
section 8, every group of registers that loads in few of its unit's cycles
has a gate of its own, and the data and mask inputs of the chip buffer banks
are held still between writes. Latency stays 257 cycles and the clear of 24
users 3,247 cycles, because no gate or hold adds a cycle to any path.

A fine gate drives a small group, so once the tree is built its clock pin
sits about 0.65 ns ahead of its registers at the slow corner. Its enable is
therefore taken from flip-flops through a short decode: a valid flag and a
registered pointer, a busy flag, or a read strobe registered once or twice.
Each gate opens on a condition that contains every load of its group,
including the loads of commands, clears and BIST, and the exact load stays
on the registers' own enable. A closed gate thus never hides a load. Where a
group has no load condition of its own (the transposes and some pipeline
registers), the gate opens on exactly the cycles in which the group loads,
from an enable registered one cycle ahead, and assertions compare the
registered enables with the writes. ``test_mode`` opens every fine gate
through its SCE pin, and the core reset opens every gate whose registers
have a reset, as for the unit gates.

Synthesis and placement time the fine gates' enables with 0.7 ns of setup
margin above the clock uncertainty, which stands for the gate's early clock
until the tree is built. After the tree the real arrival is timed.

The gates of the chip write unit are listed in the following table. The
open fraction is the share of core cycles of the workload in which the gate
passed an edge, counted in RTL simulation of the testbench's workload run
(75,383 core cycles), as are the figures of the two tables after it.

============================ ===== ============================ ===== =================================== ==============
Gate                         Count Registers                    Flops Enable (besides reset)              Open
============================ ===== ============================ ===== =================================== ==============
Bank queue entry             32    ``entry[e]`` of one queue    864   ``word_valid_q`` and ``tail == e``  11.9 to 12.6%
User row                     24    ``position``,                456   a word or a command of the user     2.0%
                                   ``symbol_chip``,
                                   ``peak_bits``,
                                   ``symbol_count``
Completion slot              4     the slot's user, start       160   slot busy, or a word with the slot  48.4% (slot 0),
                                   word, peak bits, counts            tail at the slot                    0.25% (1 to 3)
User table                   1     ``enabled``, open group,     48    a word, a command or a disable      48.9%
                                   guard
Completion                   1     completion fields            16    any slot busy                       0.24%
============================ ===== ============================ ===== =================================== ==============

The user row gates decode the registered user number of the word or
command, about five gate levels, so their enables arrive about 1.55 ns after
the clock against 0.7 to 1.0 ns for the others. Slot 0 is open in half the
cycles because the 24 aligned symbol ends return the slot tail to it. An
assertion holds the write counts of every free slot at zero, which the slot
gates rely on. Pointers, occupancies, flags and report registers (85
flip-flops) stay on the unit's clock.

The chip buffer's gates and held inputs are listed in the following table.
A read issued in cycle t returns its data in cycle t + 1, the bank's capture
word loads it at the end of that cycle, and the reader's read-out pair loads
the selected word one cycle later.

============================ ===== ========== ==================================== ================
Gate or input                Count Flops      Enable or hold                       Per 1,000 cycles
============================ ===== ========== ==================================== ================
Capture word                 8     64 each    bank read registered once, BIST read 32.3 open
                                              registered once, functional-input
                                              test
Noncoherent read-out pair    1     128        noncoherent grant registered twice   44.0 open
Second read-out pair         1     128        second reader valid registered twice 85.1 open
Held chip and lane           8     18 each    queue head valid of the bank         63.6 open
Bank data inputs (64)                         held pair, chip on the masked lane   3,911 to 510
                                              only                                 toggles
Bank mask inputs (64)                         held pair                            568 to 81 toggles
============================ ===== ========== ==================================== ================

BIST compares a bank's read data through its capture word, and March LR
reads through the BIST ports, so the registered BIST read strobe opens all
eight capture gates. Each bank keeps the chip and lane of its last write in
the held pair, which loads on the write grant. While a write waits in the
bank's queue the data and mask inputs take the queue head, and otherwise the
held pair. Only the lane that the mask selects carries the chip, and the
three other lanes are 0, which leaves the memory contents as before. The
hold is taken ahead of the memory wrapper's test selection from the
functional queue head, never from ``test_mode`` or the guarded enable, so
scan still sets every data and mask pin (section 9.1). Addresses are 0
between accesses and enables are high only in the access cycle, so they are
not held. The energy and gain memories' inputs move little while their
memory is idle and are not held either.

The gates in the datapath and the ingress FIFO are listed in the following
table, with the share of the unit's gated clock edges that each passed
(``ing_clk`` edges for the FIFO).

=============================== ===== =============================== ===== =====
Gate                            Count Registers                       Flops Open
=============================== ===== =============================== ===== =====
Noncoherent transpose element   64    ``element`` (one each)          1,408 8.9%
Coherent transpose row          8     ``element`` (one row each)      1,216 1.1%
Coherent ``combined``           1     ``combined``                    64    17.6%
Coherent ``even_half``          1     ``even_half``                   64    8.8%
Coherent first transform        1     ``u_first.second_level_q``      144   8.8%
Coherent second transform       1     ``u_second.second_level_q``     168   8.8%
Coherent spectrum               1     ``spectrum_q``                  176   8.8%
Dual-max group maxima           1     ``group_max_q``                 132   8.8%
Dual-max best values            1     ``best_zero``, ``best_one``     264   8.8%
Dual-max soft bits              1     ``difference``, ``result_soft`` 59    7.7%
Remodulation gain word          8     ``gains[s]``                    256   1.4%
Remodulation step               1     step and estimate registers     64    11.1%
FIFO entry                      8     ``entry[i]``                    200   7.1%
=============================== ===== =============================== ===== =====

The noncoherent transpose now writes vector p of a fill into row p or column
p, alternating from fill to fill, and in the same cycle reads row p or
column p of the previous fill, so only eight elements load at a time where
all 64 shifted before. The coherent transpose never takes a fill while it
holds one, so it writes rows and reads columns. Both open their gates one
cycle ahead from the next cycle's input valid, phase and direction. Each
FIFO entry gate sits behind the storage gate and opens on the registered
write address. The noncoherent pass's own pipeline loads in 71% of its
cycles, and the coherent products and sums in 70%, so they have no fine
gates.

11.3 Release 1.1
----------------

Release 1.1 draws 13.86 mW in the workload, against 20.86 mW, a cut of
33.6%. Flip-flops fall from 10.45 to 5.63 mW and the clock tree from 5.82 to
4.25 mW, although the tree has 6,254 buffers against 4,106, since most of
them now stand behind gates that are mostly shut. The following table
splits the power by kind of cell (run 41).

.. begin generated table power_kinds_1_1

================== ========= ===== =====
Group              Instances    mW     %
================== ========= ===== =====
Flip-flops            12,868  5.63  40.6
Clock tree buffers     6,254  4.25  30.6
Clock gates              212  0.23   1.7
Other logic          730,041  2.93  21.1
Memory macros             13  0.82   5.9
Total                749,388 13.86 100.0
================== ========= ===== =====

.. end generated table power_kinds_1_1

The units' shares are given in the following table.

.. begin generated table power_units_1_1

========================= ========== ============ ======== ======== ========
Unit                      Flip-flops Flip-flop mW Logic mW Macro mW Total mW
========================= ========== ============ ======== ======== ========
Chip buffer                    1,149         1.07     0.29     0.72     2.08
Noncoherent pass               3,242         1.34     0.55     0.10     1.98
Chip write                     1,705         1.30     0.27     0.00     1.57
Coherent pass                  3,078         0.68     0.68     0.00     1.36
Repair buffers, top level        324         0.03     1.20     0.00     1.23
Scheduler                        615         0.38     0.00     0.00     0.38
Ingress read side                 58         0.29     0.05     0.00     0.35
Remodulation                     554         0.14     0.08     0.00     0.22
Ingress write side                40         0.21     0.00     0.00     0.21
Ingress FIFO                     200         0.11     0.03     0.00     0.13
Configuration                    221         0.06     0.01     0.00     0.07
Output queue                   1,550         0.03     0.00     0.00     0.03
BIST                              56         0.00     0.00     0.00     0.00
Spare cells                       76         0.00     0.00     0.00     0.00
========================= ========== ============ ======== ======== ========

.. end generated table power_units_1_1

The register groups that draw most are listed in the following table.

.. begin generated table power_registers_1_1

====================================================== ========== ==== =======
Register group                                         Flip-flops   mW uW each
====================================================== ========== ==== =======
``u_datapath.u_chip_write.g_queue.u_queue.entry``             864 0.46    0.53
``u_datapath.u_chip_buffer.capture``                          512 0.30    0.59
``u_datapath.u_noncoherent.u_transpose.element``            1,408 0.28    0.20
``u_datapath.u_chip_buffer.second_data``                      128 0.15    1.15
``u_ingress.write_data``                                       25 0.14    5.46
``u_datapath.u_noncoherent.bin_energy``                       224 0.13    0.58
``u_ingress_read.word``                                        24 0.11    4.72
``u_datapath.u_chip_write.arrival_data``                       24 0.11    4.51
``u_fifo.entry``                                              200 0.11    0.53
``u_datapath.u_chip_write.g_queue.u_queue.occupancy``          24 0.08    3.48
``u_ingress_read.g_write_gray_sync.u_sync.sync_stage``         16 0.08    5.06
``u_datapath.u_scheduler.ready_start_word``                   120 0.08    0.65
====================================================== ========== ==== =======

.. end generated table power_registers_1_1

The idle ratio rises from 0.081 to 0.103, still within 0.15, so idle was
not cut further (review P4).

The fine gates add a level of gate and buffers to much of the tree. The
mean clock arrival at the registers at the slow corner, from which the port
budgets count, is 4.14 ns in run 41 against 3.78 ns in release 1.0 (and
4.21 ns in run 35, the relaid release 1.0). The port registers' insertion
delay moves with it by more than 0.1 ns, which the timing models and the
integration notes give as an interface change (review P5).

.. begin generated table power_idle_1_1

Run 41: the idle check's own workload figure for standard cells is 11.02 mW and its idle figure 1.139 mW, a ratio of 0.103 (limit 0.15). The ratio reaches the limit once the workload figure falls to 7.59 mW.

.. end generated table power_idle_1_1

12. Release 1.2
===============

Release 1.2 makes the soft bits symmetric and adds a revision to the
identifier. Ports, clocks, modes, memories, the outline, cycle timing, BIST
and the test structures are those of release 1.1, and so is every register
other than ``ID``.

12.1 Soft-bit range
-------------------

A soft bit is ``v_i >>> SOFT_SHIFT`` saturated to -31 to +31. With the range
of -32 to +31 that releases 1.0 and 1.1 use, a strong decision for bit value
1 reaches a magnitude of 32 and one for bit value 0 only 31, so the decoder's
metrics favour bit value 1 at saturation. The soft bit for each shifted value
is given in the following table.

======================= ==================== ===========
Shifted value           Releases 1.0 and 1.1 Release 1.2
======================= ==================== ===========
above +31               +31                  +31
-31 to +31              the value            the value
-32                     -32                  -31
below -32               -32                  -31
======================= ==================== ===========

One saturator in the dual-max unit serves all six soft bits, one per cycle.
In release 1.1's netlist the change is that saturator's output with
``6'h20`` turned into ``6'h21``, a detection of ``6'h20`` and an OR into
bit 0, so it needs a few gates in one place.

12.2 Identifier
---------------

The ``ID`` register (address 0x00, read only) holds the block number and the
revision in the fields of the following table.

===== ============ =======================================
Bits  Field        Value
===== ============ =======================================
23:4  block number 0x0D300
3:0   revision     1 in releases 1.0 and 1.1, 2 in releases 1.2 and 1.3
===== ============ =======================================

The value read in each release is given in the following table. Releases 1.0
and 1.1 have the same function at the ports and read the same value.
Release 1.3 differs from release 1.2 only in when a BIST start is accepted
(section 14) and reads the same value.

======= ========== ==============
Release ``ID``     Soft-bit range
======= ========== ==============
1.0     0x0D3001   -32 to +31
1.1     0x0D3001   -32 to +31
1.2     0x0D3002   -31 to +31
1.3     0x0D3002   -31 to +31
======= ========== ==============

12.3 Metal-only change
----------------------

The base masks of release 1.1 exist, so release 1.2 reuses them and changes
only metal and via layers. The new gates are taken from the spare clusters
of section 9, and the change is made as an ECO on release 1.1's own layout.
A fresh layout of the same files would not do, because the new metal masks
must fit base masks that are already made.

At commit 9f4b73e, where release 1.2 was signed off, the tree held release
1.1's RTL, model, testbench, case files and scripts, so ``make`` rebuilt the
base database from them. The rebuilt base layers are compared with a
committed digest taken from release 1.1's layout, which holds every
instance's master, place and orientation with fillers, taps and spares
included, and the ECO stops before any change if the digest or the tool
versions differ. The metal change is then a script on that database. These
steps (``make eco-layout`` and ``signoff/demod_eco.toml``) stay in the tree
but run only at that commit and up to commit b457962, since the tree's RTL
now carries release 1.3's change (section 14).

The RTL, model, testbench and case changes form one patch,
``eco/demod_eco.patch``. ``make eco-source`` copies ``rtl``, ``tb``,
``tests``, ``model`` and ``design.json`` to ``build/eco/src``, applies the
patch there and writes ``build/eco/design.json`` with the copy's paths. That
design file sets the testbench define ``DEMOD_CASE_FOLDER`` to the copy's
case folder, since the testbench reads ``tests/cases`` from the project
root otherwise. The case files in the patch come from the patched model's
own generator. They differ from release 1.1's only where an expected soft
bit of -32 becomes -31, and in two case descriptions.

The patched testbench expects ``ID`` to read 0x0D3002 and fails on a soft
bit of -32 in any result word. The dual-max values of the ``full_scale``,
``weak`` and ``margins`` cases pass both ends of the range, and in the
``full_scale`` run each of these cases must give soft bits of both -31 and
+31.

The ``bist`` run of the patched testbench also starts BIST with the
integration notes' procedure, its first ``STATUS`` read in the ingress cycle
after the start, in each quarter of the core period, then behind one dropped
data word (of a disabled user and of user 30) and inside a stream of dropped
data words, and each of these BIST runs must end with ``bist_done``,
``bist_pass`` and every fail flag clear. A start behind an enabling write in
the ingress cycle before it must still be refused. In each quarter a start
must also be refused right behind a data word that the block writes and its
user's disabling write, and right behind a disabling write that removes a
symbol whose passes still run, and the next start, at least 1.5 us later,
must be accepted.

The soft-bit register is clocked behind a gate whose enable covers more
cycles than its load, so synthesis feeds it through a hold multiplexer. The
``6'h20`` detection must therefore sit on the saturator's output ahead of
that multiplexer, or be qualified by the load enable, and the identifier's
new terms must be qualified by the accepted read in the same way. A term
placed after the multiplexer would change a held value, which operation
never shows but an equivalence proof finds.

13. Release 2.0
===============

Release 2.0 is ``demod_compact``, release 1.2's block on a die of at most
80% of release 1.2's area (4,629,279 um2) at an aspect of 1.35 to 1.45, for
the chip's next revision. Function, registers, the identifier (0x0D3002),
modes, clocks, BIST, scan and the cycle timing are release 1.2's. The
requirements' outline of section 6 stays the target of level ``demod``,
which is still built and judged. The derivative departs from it on
purpose, as a level of its own with its own outline target.

13.1 Sources and build
----------------------

The derivative's RTL and testbench are the patched copy that ``make
eco-source`` writes, synthesized by the base's script (``make
eco-synth``), so its ``equiv`` and ``rtl`` checks prove it against release
1.2's RTL. Its layout is the flow variant ``compact``: ``flow/compact.mk``
includes the base's settings and changes those of the following table.
Release 1.1's RTL, scripts and settings are unchanged, and every new
setting of a shared script keeps the base's value when it is not set.

=========================  ============================  ==============================
Setting                    Base (releases 1.1 and 1.2)   Derivative
=========================  ============================  ==============================
Core (um)                  2,820.96 x 2,014.74           2,526.72 x 1,795.50
Die (um)                   2,840.16 x 2,037.42           2,545.92 x 1,818.18
Bank channels              233.76 um, open               86.64 um, open
West pair, energy column   one 40 um channel from edge   flush with the core edge
Die margin beside them     open                          closed to Metal2 to Metal5
Noncoherent padding        none                          one site each side
Routing reserve M2, M3     0.55, 0.35                    0.35, 0.30
Setup repair margin        0.15 ns                       0.05 ns
Capacitance margin         none                          20%
Pins                       placer, by interface region   release 1.2's order per edge
Threads                    8                             7
=========================  ============================  ==============================

The starting utilization is 66.4% with the frozen cell area of section 6
and 68.2% with the netlist's cells after scan, against 53%. The cells fill
about 61% of the free area at global placement, above the base's target
density of 0.60. The floorplan attempts that led to these settings, with
their global-route overflow and maps, are recorded in ``runs/r50_compact.rst``.

13.2 Floorplan
--------------

The arrangement of section 6 stays: banks 0 to 2 along the north edge with
their pins south, banks 3 to 5 along the south edge with their pins north,
the back-to-back pair at the west end of the middle band, the energy
memories in two facing pairs at the east end and the gain memory facing
remodulation. Three banks take 2,353.44 um, so the bank channels come to
86.64 um. They are under the width at which the macro script blocks a
channel, and the derivative leaves them to the logic.

The pair and the energy column sit flush with the core edge, since their
40 um edge channels overflowed on vertical tracks with nets that went round
them. The die margin beside them is closed to signal wiring, or global
routing takes it as a 9.6 um channel. The middle band is 2,527 um wide and
1,413 um high between the bank rows.

13.3 Pins, grid and test
------------------------

The pins keep release 1.2's edges and order along each edge, read from
release 1.2's abstract by ``scripts/pin_order.py``. ``flow/pins_ordered.tcl``
places each interface in its region of section 6, centred on the same
fraction of the edge as in release 1.2, and squeezes a group to a pitch of
two tracks where the region is short. The integration notes give the new
places.

The grid keeps section 7's structure. The six TopMetal1 trunks per rail sit
on the odd twelfths of the new core width, and the chip's taps move with
them (``signoff/demod_compact.toml``). The 76 spare clusters are placed
again on a grid over the new outline, clear of the macros, and the eight scan
chains are stitched again (1,568 and 1,569 flops). The clock tree keeps
its gating, and its insertion delay is given in the timing models and the
integration notes.

13.4 Power
----------

The derivative's wires lie closer together than release 1.2's, so their
capacitance rises by more than their length. The workload power was 14.11
mW against release 1.2's 13.86 mW, which is the derivative's goal. The
goal is open, with its reason in the pending list and the figures of each
attempt in the run record.

14. Release 1.3
===============

Release 1.3 is a new layout of release 1.2's design with the BIST start
rule mended. Ports, pin places, clocks, modes, memories, the outline, cycle
timing, the identifier (0x0D3002), BIST's own sequence and the test
structures are release 1.2's.

14.1 BIST start
---------------

A start is judged only on what lies ahead of it in ingress order
(interface specification, section 8). The configuration unit's start
condition no longer reads the ingress FIFO, since every word still in the
FIFO when the start is decoded lies behind it. The chip write unit's idle
flag counts a data word in its first input stage only if the word's user is
enabled in ``user_enabled``, which holds the commands that the word meets in
the next stage, and no disable-all is on its way. In the second stage it
counts the word only if the word is written (``word_active``). Data words
of disabled users and of users above 23 are dropped there and no longer
refuse a start.

14.2 Sources and layout
-----------------------

The tree's RTL carries the mend, and ``make eco-source`` applies release
1.2's patch to a copy of it as before. The main flow synthesizes and lays out
that copy, and ``signoff/demod.toml`` judges it with the patched testbench.
Release 1.1's function is no longer built. The pins are fixed at the places
of the committed abstract (``flow/pins_fixed.tcl``), so the new abstract's
pins equal release 1.2's. Slew is repaired with 10% to spare, and setup
repair aims 0.3 ns beyond zero, since sign-off reads the slow corner with
1.12 times the extracted capacitance and the enable paths into the block
clock gate came out 0.37 ns below the layout tool's figure. The layout reads
copies of the memories' abstracts in which the 18 inputs that give their
gate area on Metal3 alone give it on Metal2 too, so that the router's
antenna repair counts the Metal2 wire into such a pin as sign-off's check
does (``runs/r54_release13.rst``). ``flow/pins.tcl``, which placed the pins
in their interface regions up to release 1.2, stays as the source of those
places.

14.3 Test
---------

A scan capture pulses ``core_clk`` alone and then ``ing_clk`` alone, never
both in one pulse (integration notes, section 6.1). With both clocks from
one source and their rising edges in phase, a shared pulse would let a core
register take data that an ingress register launched in the same pulse,
across a difference of about 2 ns between the two trees that no mode times.
The project's scan capture simulation clocks the capture in the same way.
