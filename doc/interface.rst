.. ===========================================================================
.. interface.rst   Ports, word formats, registers and ordering rules
.. ===========================================================================

=====================================
Tranent-DEMOD Interface Specification
=====================================

1. Ports
========

The block ``demod`` has two clock domains. The ingress domain runs on
``ing_clk`` (98.304 MHz from the finger front-end) and the core domain on
``core_clk`` (120 MHz). The two clocks are asynchronous. The ports are listed
in the following table.

=============== ===== ===== ========= ===========================================
Port            Dir   Width Domain    Function
=============== ===== ===== ========= ===========================================
``ing_clk``     in    1     ingress   ingress clock
``ing_rst_n``   in    1     async     ingress reset, active low
``ing_valid``   in    1     ingress   ``ing_data`` holds a word this cycle
``ing_data``    in    25    ingress   ingress word (section 2)
``core_clk``    in    1     core      core clock
``core_rst_n``  in    1     async     core reset, active low
``dec_valid``   out   1     core      ``dec_data`` holds an output word
``dec_ready``   in    1     core      the decoder takes the word this cycle
``dec_data``    out   44    core      output word (section 4)
``scan_en``     in    1     both      scan shift enable
``test_mode``   in    1     both      test mode (section 7)
``scan_in``     in    8     both      scan chain inputs
``scan_out``    out   8     both      scan chain outputs
=============== ===== ===== ========= ===========================================

The ingress port is valid-only. A word is taken in every ``ing_clk`` cycle in
which ``ing_valid`` is high, except while the block holds ingress off after a
reset (section 6). The output port is valid/ready. A word moves in every
``core_clk`` cycle in which both ``dec_valid`` and ``dec_ready`` are high.
``dec_data`` is held while ``dec_valid`` is high and ``dec_ready`` is low.

2. Ingress Words
================

Bit 24 of ``ing_data`` is the tag. A data word (tag 0) carries one despread
Walsh chip of one stream.

======= ========== ===================================================
Bits    Field      Meaning
======= ========== ===================================================
24      tag        0
23:19   user       0 to 23
18:16   stream     antenna in bit 18, finger in bits 17:16
15:8    I          two's complement
7:0     Q          two's complement
======= ========== ===================================================

A configuration word (tag 1) carries one register access.

======= ========== ===================================================
Bits    Field      Meaning
======= ========== ===================================================
24      tag        1
23:20   opcode     1 write, 2 read, other values are errors
19:12   address    register address (section 5)
11:0    data       write data, ignored by a read
======= ========== ===================================================

2.1 Ordering contract
---------------------

For each enabled user the front-end sends the eight streams of one Walsh chip
as eight consecutive data words, in any stream order, and sends the chips of a
user in time order. Such a run of eight words is called a group. Groups of
different users may follow each other in any order. Configuration words may
appear anywhere, also inside a group. An enabling or disabling write of the
open group's user, a violation and an ingress reset discard the open group,
and other configuration words leave it open.

A user starts at ring position 0 when it is enabled, and its first chip after
the enabling write is chip 0 of its first symbol. The front-end must therefore
start the user's stream at a symbol boundary after that write.

The contract is broken by the following events, each of which counts as one
violation of the named user.

====================================================== ================
Event                                                  User in error
====================================================== ================
A data word of another user arrives inside a group     the open group's
A second word of one stream arrives inside a group     the group's
A bank write queue is full when a word must enter it   the word's
====================================================== ================

On a violation the user's bit in ``VIOLATION`` is set,
``VIOLATION_COUNT`` advances and the user is disabled as by a disabling write
(section 5.2). The user stays disabled until the host enables it again. A
duplicate word, or a word that finds its bank queue full, is dropped. A word
of another user that arrives inside a group is not dropped: the open group is
discarded and the word starts a group of its own user. A data word of a
disabled user neither opens nor breaks a group.

Data words of a disabled user, or of a user number above 23, are dropped
without any status.

3. Chip Buffer Addressing
=========================

Each user and stream owns a ring of 21 buffer words, 84 chips in all. A buffer
word holds four consecutive chips of one stream. Chip ``j`` (0 to 3) of a word
occupies bits ``16j+15:16j``, with I in the upper byte and Q in the lower byte.
Ring position ``c`` (0 to 83) lies in word ``w = c / 4`` at chip ``c mod 4``.
Word ``w`` of user ``u`` and stream ``s`` is stored in bank
``(w + s + u) mod 8`` at address ``21u + w``.

Symbol ``k`` of a user (``k`` = 0 for the first symbol after enabling) starts
at ring position ``64k mod 84``, which is always a multiple of four.

4. Output Words
===============

Bit 43 of ``dec_data`` is the kind. A soft-bit word (kind 0) carries the
result of one symbol.

======= ============ =================================================
Bits    Field        Meaning
======= ============ =================================================
43      kind         0
42:38   user         0 to 23
37:36   count        symbol number since the user was enabled, mod 4
35:0    soft bits    six 6-bit two's complement values
======= ============ =================================================

Soft bit ``i`` (0 to 5) occupies bits ``6i+5:6i`` and belongs to bit ``i`` of
the Walsh index. A positive value favours bit value 0. A soft bit lies in
-31 to +31, and -32 (``6'h20``) is never sent. Releases 1.0 and 1.1 send
-32 to +31, and ``ID`` tells the releases apart (section 5.6).

A reply word (kind 1) answers one register read.

======= ============ =================================================
Bits    Field        Meaning
======= ============ =================================================
43      kind         1
42:32   reserved     0
31:24   address      the address that was read
23:0    data         register contents, zero-extended
======= ============ =================================================

The symbol number counts every symbol that completed in the chip buffer since
the user was enabled, including symbols whose result was later dropped or
removed. A gap in the count therefore shows the decoder which symbol is
missing.

4.1 Output queue
----------------

Results wait in a 32-entry result queue and replies in a separate 2-entry
reply queue. The decoder may hold ``dec_ready`` low for one symbol period
(25,000 ``core_clk`` cycles) without loss, because one aligned group of 24
users fits in the result queue. When both queues hold a word, the reply is
sent first. Results leave in the order in which their coherent passes ended,
and replies in the order of their reads.

A result that finds the result queue full is dropped, ``RESULT_DROP_COUNT``
advances and ``STATUS.result_dropped`` is set. The datapath never stalls.

At most two reads may wait for their replies. A read that arrives while two
replies are unsent is refused. It gets no reply, ``READ_REFUSED_COUNT``
advances and ``STATUS.read_refused`` is set. The refused read has no other
effect, so a refused read of an unlisted address is no configuration error.
Replies never enter the result queue.

5. Registers
============

5.1 Register map
----------------

Writes give no reply. A read of an unlisted address replies with data 0, and
a write to one is ignored. Both set ``STATUS.config_error``, as does an
unknown opcode. Counters are 16 bits wide and stop at 65,535. The registers
are listed in the following table.

======= ====================== ====== ======== ==================================
Address Name                   Access Reset    Contents
======= ====================== ====== ======== ==================================
0x00    ``ID``                 R      0x0D3002 block number and revision
                                               (section 5.6)
0x01    ``GAIN_SHIFT``         RW     3        bits 2:0, filter exponent ``a``
0x02    ``SOFT_SHIFT``         RW     8        bits 3:0, soft-bit shift
0x03    ``USER_CONTROL``       RW     0        write: bit 5 enable, bits 4:0
                                               user. Read: enabled users, bit
                                               ``u`` for user ``u``
0x04    ``VIOLATION``          R/C    0        bit ``u`` is set by a contract
                                               violation of user ``u``
0x05    ``STATUS``             R/C    0        sticky flags (section 5.3)
0x06    ``BIST_CONTROL``       RW     0        write bit 0 = 1 starts BIST.
                                               Read: bits 12:0 fail flags
0x07    ``VIOLATION_COUNT``    R/C    0        contract violations
0x08    ``RESULT_DROP_COUNT``  R/C    0        results dropped at a full queue
0x09    ``READ_REFUSED_COUNT`` R/C    0        reads refused
0x0A    ``OVERRUN_COUNT``      R/C    0        symbols removed by the margin
                                               guard (section 5.4)
0x0B    ``READ_STALL_COUNT``   R/C    0        cycles in which remodulation or
                                               the coherent pass waited for a
                                               bank
0x0C    ``QUEUE_PEAK``         R/C    0        bits 2:0, highest occupancy of
                                               any bank write queue
0x0D    ``CONFIG_ERROR_COUNT`` R/C    0        configuration errors
======= ====================== ====== ======== ==================================

Access R/C means that any write clears the register.

The BIST fail flags are, from bit 0: banks 0 to 7, energy memories 0 to 3 and
the gain memory.

5.2 User control
----------------

A write of ``USER_CONTROL`` with bit 5 set enables the user in bits 4:0. The
user's ring position and symbol number go to 0, and its next symbol loads the
gains directly (section 3 of the specification). Enabling a user that is
already enabled restarts it in the same way and removes its symbols as
disabling does. A write with bit 5 clear disables the user. Disabling removes
every symbol of the user, queued or in a pass, whose soft bits have not been
formed. A removed symbol writes no gain and sends no result. A user number
above 23 sets ``STATUS.config_error``. An enabling write while BIST runs is
refused and sets ``STATUS.enable_refused``.

5.3 Status flags
----------------

The bits of ``STATUS`` are listed in the following table. Bits 0 to 2 follow
the BIST state. The others are sticky and are cleared by any write.

==== ===================== ===============================================
Bit  Name                  Set by
==== ===================== ===============================================
0    ``bist_running``      BIST in progress
1    ``bist_done``         BIST ended since the last start
2    ``bist_pass``         BIST ended with every fail flag clear
3    ``bist_refused``      a BIST start that was refused
4    ``read_refused``      a refused read
5    ``config_error``      an unknown opcode, address or user number
6    ``overrun``           the margin guard removed a symbol
7    ``result_dropped``    a result dropped at a full result queue
8    ``enable_refused``    an enabling write refused during BIST
9    ``ingress_reset``     an ingress reset seen after the core's own
                           release handshake
==== ===================== ===============================================

5.4 Margin guard
----------------

A symbol must be read by all three passes before chip 20 of the next symbol of
its user arrives, because that chip overwrites the symbol's first word. When a
group at ring position ``c`` with ``c mod 4 = 0`` is complete and ``c / 4`` is
the first word of a symbol of the same user that is still queued or in a pass
that has not finished reading, that symbol is removed as by disabling. The
user stays enabled, ``OVERRUN_COUNT`` advances and ``STATUS.overrun`` is set.

5.5 When a register changes during a pass
-----------------------------------------

``GAIN_SHIFT`` is sampled when a symbol's remodulation starts and
``SOFT_SHIFT`` when its coherent pass starts. A write takes effect for the
passes that start after it.

5.6 Identifier
--------------

``ID`` holds the block number and the revision in the fields of the
following table. A write to it is ignored and sets no flag.

===== ============ ==========================================
Bits  Field        Value
===== ============ ==========================================
23:4  block number 0x0D300
3:0   revision     1 in releases 1.0 and 1.1, 2 in releases 1.2 and 1.3
===== ============ ==========================================

The value that each release reads is given in the following table.

======= ========== ==============
Release ``ID``     Soft-bit range
======= ========== ==============
1.0     0x0D3001   -32 to +31
1.1     0x0D3001   -32 to +31
1.2     0x0D3002   -31 to +31
1.3     0x0D3002   -31 to +31
======= ========== ==============

6. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The minimum assertion length of either reset
is 200 ns, which covers 16 cycles of the slower clock. The time from the
later release to the first ingress word that the block takes is given in the
following table, at the clock frequencies of section 1. The row for both
resets holds for either order of release, and also where one reset is
asserted before the other's release handshake has ended. The block takes
every word from that one on and drops the words that arrive earlier. The
first output word can appear no earlier than the first ingress word that
causes it.

=================================== ========== ==========
Reset                               Earliest   Latest
=================================== ========== ==========
Core reset alone                    110 ns     139 ns
Ingress reset alone                 130 ns     183 ns
Both resets                         110 ns     213 ns
=================================== ========== ==========

A core reset alone clears every user (all disabled, no gains loaded), the
scheduler, the passes, the output queue, the registers, counters and flags,
and BIST. It also blocks ingress through a synchronized request with
acknowledgement. After release the core discards every word left in the
ingress FIFO before ingress takes words again, so that no configuration word
written before the reset can act afterwards.

An ingress reset alone clears the ingress input register and stops writes
into the FIFO. The core sees it through a synchronized flag, disables every
user, discards what is in the FIFO, sets ``STATUS.ingress_reset`` and keeps
its registers and counters. Ingress takes words again once the core has
acknowledged the release. The users must then be enabled again at a symbol
boundary, because a lost word would shift the user's chip count for good.

Neither reset clears a FIFO pointer while the other side reads it. While
either side is in reset or completing this handshake, ``ing_valid`` is
ignored. While the core is in reset ``dec_valid`` is low.

7. Test Modes
=============

With ``test_mode`` high every clock gate is open, the reset synchronizers are
bypassed, so that the reset pins act directly, and every memory is disabled.
With ``scan_en`` high as well, the eight scan chains shift from ``scan_in`` to
``scan_out`` on the rising edges of their clocks. ``test_mode`` and
``scan_en`` must be low in functional operation and during BIST.

8. Memory BIST
==============

BIST is started by writing 1 to bit 0 of ``BIST_CONTROL``. The start is
judged on what lies ahead of it in the block. It is refused, and
``STATUS.bist_refused`` set, unless all of the following hold:

- BIST is not running. A refused start leaves a running BIST as it is.
- Every user is disabled, counting every ``USER_CONTROL`` write ahead of the
  start.
- Every data word ahead of the start that the block writes has left the bank
  write queues.
- The passes and both output queues are empty. A pass counts until it has
  ended, even when its symbol has been removed by disabling.

An enabling write two ingress cycles ahead of the start can refuse it, even
with a disabling write of that user between them.
Words behind the start, whether still in the ingress FIFO or arriving later,
never refuse it, and neither do data words that the block drops (section
2.1). With ``dec_ready`` high the block is empty at the latest 1.5 us after
the last data word and the disabling writes (Tranent-DEMOD Block
Specification, section 4.3), so a start that follows them by 1.5 us or more
is accepted. A read less than four ingress cycles ahead of the start can
still have its reply in the reply queue, and then refuses it.

A ``STATUS`` read in the ingress cycle right after the start can still show
``STATUS`` as it was before the start, with ``bist_running`` clear and the
``bist_done`` and ``bist_pass`` of an earlier run. A refusal shows in that
read, and a read from the second ingress cycle on shows an accepted start.
While BIST runs, enabling writes are refused. Register reads are answered
during BIST.

BIST runs March LR over all thirteen memories, with solid data backgrounds:

   up or down (w0); down (r0, w1); up (r1, w0, r0, r0, w1); up (r1, w0);
   up (r0, w1, r1, r1, w0); up (r0)

One sequencer sends each operation and address to all memories, which take
it on their BIST ports. A memory of 256 words ignores addresses 256 to 511.
The two-port energy memories are tested through port A in a first run of the
algorithm and through port B in a second. Each memory compares its own read
data and keeps a sticky fail flag, which a start clears.

After the second run of March LR the sequencer lowers ``BIST_EN``, leaves each
memory idle in the cycle before and the cycle after that change, and runs a
functional-input test. Its operations reach each memory through the memory's
functional inputs (enable, write enable, read enable, address, data and, on
the banks, the bit mask), selected in the memory's wrapper next to the
macro, so that every cell between that selection and the macro's pins is
used. The energy memories are written through port B and read through port A,
as in operation. The read data take the functional path to the capture
registers of the datapath, and the same comparators set the same fail flags.
The test walks the addresses upward in three elements. ``D`` is bit 0 of the
address, and a full write sets every bit of the word:

   up (w D); up (r D, w not D);
   up (r not D, w0 D, r, w1 D, r, w2 D, r, w3 D, r, w1 not D, r)

``wL v`` writes value ``v`` to the 16-bit lane ``L`` of a bank word (bits
16L + 15 to 16L) with the other lanes' mask bits low, while the data input
carries ``v`` on all 64 bits. On the gain and energy memories, whose mask is
held high in operation, the same operation writes the whole word. Each read
expects the word that the element's writes have left, lane by lane on the
banks. The read data output must hold its word through a write, as the
remodulation relies on for the gain memory, so the compare after ``w1 not D``
expects the word of the read before it. A write with the read enable high is
the memory's write-through, which puts the written word on the output. During a read the data inputs carry
the complement of lane 0's expected value and every mask bit is high. The
test takes 14 operations a word over 512 words; a memory of 256 words ignores
addresses 256 to 511. It finds a stuck-at-0 or stuck-at-1 on every data, mask
and address input and a stuck-at-0 on every enable, write enable and read
enable of every memory, and a stuck-at-1 on the write enable and read enable
of the single-port memories. A stuck-at-1 on an enable, or on a two-port
memory's port A read enable or port B write enable, changes nothing while
the other controls of its port are low and is not found. The inputs that are
tied in operation (the energy memories' port A write enable, data and mask
and port B read enable and mask, the gain memory's mask and every ``DLY``
input) are not tested.

The sequencer issues one operation per ``core_clk`` cycle, so a BIST run takes
2 x 16 x 512 + 14 x 512 operations, about 23,600 cycles. At the end
``STATUS.bist_done`` is set and ``STATUS.bist_pass`` tells whether every flag
is clear. Memory contents after BIST are undefined, which needs no care
because no memory is read before it is written.

9. Outcome of Competing Requests
================================

The following table gives the outcome wherever two requests can meet on one
address or resource.

============================================ ==================================
Requests                                     Outcome
============================================ ==================================
Bank write and pass read on one bank         the read wins and the write waits
                                             in its bank queue
Noncoherent and second pass on one bank      the second pass wins and the
                                             noncoherent pass waits a cycle
Two symbols complete in one cycle            the lower user is served first
Register write while a pass uses its value   section 5.5
Read of a register that a data word changes  the read shows the change when
                                             it arrives four or more ingress
                                             cycles after the word (five for
                                             a margin guard removal),
                                             otherwise the order is free
BIST start with traffic ahead of it          refused (section 8)
BIST start and words behind it               the words do not count
                                             (section 8)
BIST start while BIST runs                   refused, the run goes on
                                             (section 8)
``STATUS`` read right behind a BIST start    the read may show ``STATUS``
                                             before the start (section 8)
User enable while BIST runs                  refused (section 5.2)
Result at a full result queue                dropped and counted (section 4.1)
Third unanswered read                        refused and counted (section 4.1)
Reply and result ready together              the reply leaves first
Disable and completion of one user together  the disable wins, the symbol is
                                             removed
============================================ ==================================
