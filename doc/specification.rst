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
and the soft bit is ``v_i >>> SOFT_SHIFT`` saturated to -32 to 31.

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
so with both passes reading a bank is free at least one cycle in two, and a
waiting write is served within two cycles. Two entries are enough, and four
leave a margin for a noncoherent pass that waits on a conflict.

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
