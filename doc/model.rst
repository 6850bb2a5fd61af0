.. ===========================================================================
.. model.rst   Reference model and testbench cases
.. ===========================================================================

==================================================
Tranent-DEMOD Reference Model and Testbench Cases
==================================================

1. Reference Model
==================

The reference model (``model/demod_model.py``) computes the datapath of the
Tranent-DEMOD Block Specification, section 3, bit for bit with Python
integers. It needs only the standard library. A symbol passes through the
64-point transform in natural Sylvester order, the peak-based energy shift,
the saturating accumulation, the decision with ties to the lowest index, the
remodulation, the gain filter with its direct load on the first symbol, the
conjugate weighting and combining with the arithmetic shift by 10, the second
transform, the dual-max and the shift with 6-bit saturation. The result is
packed into the output word of the Tranent-DEMOD Interface Specification,
section 4.

The block model (class ``Block``) takes the ingress words and resets of a
case in time order. It keeps the registers, the open group of the ingress
contract and, for every user, the enable, the chip count, the symbol number,
the gains and the gain-loaded flag. A symbol is computed when its last group
is complete. The model keeps no pass timing, so it does not decide by itself
whether a disable or a reset comes before a result has left.

The floating-point reference (``model/float_reference.py``) takes the
decision from the unscaled energies in double precision, without shift or
saturation. The case generator stops if the bit-exact decision of a full-scale
case differs from it, so a wrapped sum that was copied into both the model
and the RTL is still found.

2. Readings of the Interface
============================

The model takes the readings in the following table where the interface
specification leaves a choice.

=============================================== ==============================
Situation                                       Model
=============================================== ==============================
Data word of another user inside a group        The open group is discarded
                                                with its user. The arriving
                                                word starts a group of its
                                                own user.
Word of a disabled user inside a group          Dropped before the group
                                                check, so the group stays
                                                open.
Margin guard removes the first symbol of a call The next computed symbol
                                                loads the gains directly,
                                                because the flag is set by
                                                the first gain write.
Configuration word within 400 ns after a reset  Taken or dropped. The cases
                                                place none there except the
                                                access in the first cycle,
                                                which must be dropped.
=============================================== ==============================

3. Case Files
=============

Each case is a folder ``tests/cases/<case>/`` written by
``model/make_cases.py`` with a fixed seed. The hex files are read with
``$readmemh``. The first line of ``events.hex`` and ``expected.hex`` is the
number of lines that follow. Every folder has a ``README.rst`` that says what
the case holds, which finding it serves, which results are optional, what
each marker expects and what the registers hold after the case.

An event of ``events.hex`` is a 64-bit value with the fields in the following
table. An event happens at ingress cycle ``320 t + offset`` after the start of
the case.

======== ======== ===========================================================
Bits     Field    Meaning
======== ======== ===========================================================
63:48    offset   ingress cycle within the chip period (0 to 319)
47:32    t        chip period
31:28    kind     event kind (next table)
24:0     value    ingress word (kind 0) or marker number (kind 6)
======== ======== ===========================================================

The event kinds are listed in the following table.

==== ===========================================================================
Kind Event
==== ===========================================================================
0    ``ing_valid`` high for one ingress cycle with ``ing_data`` = value
1    ingress reset alone, 200 ns
2    core reset alone, 200 ns
3    both resets together, 200 ns
4    ``dec_ready`` low until kind 5
5    ``dec_ready`` high
6    marker: the testbench runs its own action with the number in the value
15   end of case: the testbench waits for the output to drain and checks
==== ===========================================================================

A line of ``expected.hex`` is a 48-bit value. Bits 43:0 are the exact
``dec_data`` word and bit 44 is set where the word may be missing. Words of
one user must appear in the listed order, and every soft-bit word that the
block sends must match a listed one. Reply words are not listed.
``params.hex`` holds four 32-bit lines: ``GAIN_SHIFT`` and ``SOFT_SHIFT``,
which the testbench writes before the first event, the bitmap of the users
that the case enables, and the number of chip periods up to the end event.

A result is left out where a disable or reset certainly removes it, and
marked optional where it may. The generator bounds the time at which a
result can leave. The earliest is set by the buffer reads: 64 core cycles for
the noncoherent pass of each symbol and 128 for remodulation and the
coherent pass, one symbol after the other. The latest is the latency limit of
300 core cycles, plus 200 for each symbol ahead, which keeps an aligned group
of 24 users within the clear limit of 5,000. A removal that acts before the
earliest time removes the result. One that acts before the latest makes it
optional. The generator also stops if a write of ``GAIN_SHIFT`` or
``SOFT_SHIFT`` falls between the completion of a symbol and its latest time,
because the registers are sampled when the passes start.

4. Cases
========

The cases are listed in the following table, with the chip periods that each
spans and its expected results (optional ones in parentheses). A chip period
is 320 ingress cycles, and a symbol 64 chip periods.

============ ======= ===== ======= ====== ======= ============================================
Case         Finding Users Periods Events Results Content
============ ======= ===== ======= ====== ======= ============================================
workload     R3      24    193     36,889 72      three aligned symbols at the chip rate
weak         R1      4     129     4,101  8       word 37 at plus or minus 1 and 2
staggered            24    152     24,601 48      starts in 24 chip periods
worst_order  R2      24    129     24,601 48      back-to-back words in the densest bank order
full_scale   R1      18    129     18,451 36      full scale with the float check
margins              24    193     36,889 72      one-LSB ties and Q ties on every lane
config               6     193     9,227  18      shift writes between symbols
violation    R2, R5  8     129     8,203  13      three violations and restarts
reenable     R9      24    130     24,603 47      disable of a queued user
backpressure R6      24    193     36,892 72 (16) ``dec_ready`` low for two symbols
resets       R5, R8  8     283     17,095 26 (6)  three resets in mid-traffic
idle         R13     0     16      1      0       no user enabled
============ ======= ===== ======= ====== ======= ============================================

The twelve cases span 1,869 chip periods, about 730,000 core cycles.

5. Regeneration and Self-Test
=============================

The cases are generated, and the model checked, with the following commands
from the top of the checkout. The generator takes case names to write only
those.

.. code-block:: sh

   python3 model/make_cases.py
   python3 model/test_model.py

The self-test compares the transform with a direct product by the Sylvester
matrix, checks that the accumulator never saturates for any peak from 0 to
128, that the full-scale cases agree with the floating-point decision and
that a 16-bit wrapped sum or a shift up to four bits short is caught by them,
that the weak symbols decide word 37 where a fixed shift of 15 decides word 0,
the widths of every intermediate value, the gain filter, the word packing,
the ingress contract, and that the committed cases equal a fresh generation
byte for byte. It prints the number of passed and failed tests and exits
non-zero on a failure.
