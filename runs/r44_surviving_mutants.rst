.. ===========================================================================
.. r44_surviving_mutants.rst   Release 1.1's surviving mutants, runs 44, 45
.. ===========================================================================

==================================================
Runs 44 and 45: Release 1.1's Surviving Mutants
==================================================

1. Cause
========

Release 1.1's release run (run 41) passed every check but the mutant score
of the all draw, 24 of 30 caught (80%) against at least 85%. Six mutants
survive the testbench's twelve runs, which are locked:

====  =========================================================  ==============
No.   Mutant                                                     Port effect
====  =========================================================  ==============
3     the noncoherent transpose's ``holding`` stuck at 0 in      none
      ``holding_next``, which opens only the array clock gate
5     ``ready_peak_bits`` of the scheduler never reset           none
14    ``output_is_reply`` of the output queue never reset        none
15    bit 17 of bank queue 3's entry 0 cleared on its hold path  only with a
                                                                 full queue
23    the dual-max gate ``u_best_gate`` clocked on the falling   none
      edge
26    first stage of the gain memory's delayed reset copy        none
      stuck at 1
====  =========================================================  ==============

Mutant 3 keeps the array clock closed in drain cycles, which write no
element, since the element gates open only on rows and columns registered
from the next cycle's input. Mutants 5 and 14 act only before a register's
first write, and neither register is read before it. Mutant 23 loads the
dual-max maxima half a cycle early with the same inputs. That shows only if
the next symbol's first group arrives in the cycle of the last soft-bit
read, six cycles after the last group, and the scheduler starts a coherent
pass only once remodulation has read the previous symbol, so the shortest
gap seen in the workload and worst-order runs was 84 cycles. Mutant 26 keeps
the gain memory's delayed reset copy from clearing its BIST enable, which
the next clock edge in reset clears anyway from the dropped select. Mutant 15
changes a word written to bank 3 only when that bank's write queue holds
four entries with its tail at entry 0 and a further word arrives. Under the
ingress contract a queue holds two entries at most, and no locked case
breaks the contract that way.

So five of the six change no output, and no testbench at the ports can
catch more than 25 of the 30.

2. What the Check Allows
========================

The mutant check replaces a mutant whose proof shows that it changes no
output, and sets aside one whose change stays on idle memory pins. On this
block (77,838 logic cells, 12,548 registers) the proofs of survivors 3, 5,
14, 15 and 26 ended without a verdict within their limit of 20 s of CPU
time, and the set-aside search of 3, 5 and 15 within 30 s. The
configuration's ``patience`` (3) is said to multiply every tool's time-out,
but a copy of the configuration with ``patience = 30`` gave the proofs the
same 20 s (``prlimit --cpu=20`` in each proof's command), so that route was
dropped and the copy discarded.

The bench may have twelve runs, and the design file holds twelve. The
locked bench defines two more, ``bist_reset`` and ``test_mode``, which the
``bist`` and ``config`` runs already contain. Twelve other argument sets of
the locked bench (``bist_reset``, ``test_mode``, ``resets`` with seeds 1 to
3, ``staggered`` with seeds 1 and 2, ``config``, ``workload`` and
``full_scale`` with seed 1, ``bist_fault`` on the 512x64 and two-port
memories) were run on run 41's mutant build with each survivor and with no
mutant. All 108 runs passed but one, control survivor 110 under the
``bist_fault`` run on the 512x64 memory. None catches a survivor of the all
draw.

3. Own Tests
============

Each survivor now has a test of the project's own, run in CI beside
sign-off, which may not look inside the design:

====  ==================================================  ====================
No.   Test                                                Target
====  ==================================================  ====================
3     the transpose's assertion that the array clock      ``make bench-checks``
      runs exactly in shifting cycles
5     bound check, written before read                    ``make bench-checks``
14    bound check, written before read                    ``make bench-checks``
15    second testbench, which fills bank 3's queue with   ``make bench-queue``
      its tail on each of the four entries while a
      further word arrives and compares the results with
      those of the same traffic alone; bound check that
      an occupied entry is held until its pop
23    test-mode probe counting gate output edges only     ``make bench-probes``
      with a rising clock edge
26    bound check that every synchronizer's output is     ``make bench-checks``
      its input delayed by its stage count, and 0 in
      reset
====  ==================================================  ====================

Each new check failed on a copy of the RTL with its mutant applied by hand:

.. code-block:: text

   23  ...u_dual_max.u_best_gate.u_probe: 0 output edges for 64 clock edges in test mode with the block idle
   26  ...u_gain.u_check.u_reset_seen.u_tb_checks: synchronizer output is 1, its input 2 edges before was 0
   15  ...g_queue[3].u_queue.u_tb_checks: occupied entry 3 changed from 0020010 to 0000010 before its pop
   3   assertion array_clock_matches_shift failed (576 times in the workload run)

The copies are not kept. On the clean RTL, ``make bench-probes`` passed
(212 gates) and ``make bench-checks`` passed its three runs.

The bank queue testbench first filled the queue with its tail at entry 3
only, and sign-off's mutant run 44 showed that survivor 15 sits in entry 0
(sign-off names it by its place in the whole array, ``entry[98]``, and its
netlist clocks it by ``g_entry[0]``'s gate). Early words from three users,
each disabled at once, now move the waiting word on by one entry each, and
six cases fill the queue with the tail at entries 3, 3, 0, 0, 1 and 2. Each
case reaches the full queue at a single gap, in idle ingress cycles, between
its two users' traffic and user 5's group. The gaps were found by sweeps of
2,562 and 3,003 settings, because bank 3 is read up to six cycles in a row
only while the noncoherent pass reads a symbol that wraps round the ring. A
change of the clock periods or of the passes' timing makes a case miss the
full queue, and the bench then fails rather than passing untested. The
resets now start high and fall after 1 ns, since with random starts (seed
2) an RTL assertion fired before the first reset had acted. The bench
passed in both simulators (Verilator with seeds 1, 2, 3, 4 and 7), with
every case full:

.. code-block:: text

   case 2 filled: bank 3 write queue full with W's chip 3 at the head and the tail at entry 0 (bank 3 words 197 to 200), and a stray word passed before user 12 was refused
   case 4 filled: bank 3 write queue full with W's chip 3 at the head and the tail at entry 1 (bank 3 words 198 to 201), and a stray word passed before user 12 was refused
   case 5 filled: bank 3 write queue full with W's chip 3 at the head and the tail at entry 2 (bank 3 words 199 to 202), and a stray word passed before user 12 was refused
   queue bench: 6 of 6 cases filled the bank 3 queue
   BENCH PASS

Copies of the RTL with the hold bit lost in each entry of bank 3's queue
failed the cases of that entry, and so did sign-off's own mutated netlist
of run 44 with survivor 15 selected:

.. code-block:: text

   BENCH FAIL 185794.128 ns: case 2 filled: user 5 count 0 gives 0x147e081f7df, 0x147df7e081f alone
   BENCH FAIL 247839.402 ns: case 3 filled: user 5 count 0 gives 0x147e081f7df, 0x147df7e081f alone

4. Runs 44 and 45
=================

Run 44 is ``make signoff`` without ``--release`` of commit 1d891a8 on run
41's layout, whose inputs the flow's stamps found unchanged. The mutant
check now counts the bank queue testbench, then with its two cases at entry
3 only, and the score stayed at 24 of 30. Every other check passed, and so
did the project's checks, the supply currents and the view checks:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2891 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: tool: ...]
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF OPEN demod (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults
   checks: 7 pass, not applicable: check-clock-slew

Run 45 is the mutant check alone from a clean clone of commit 8318f6b, with
the six cases. Survivor 15 is caught, and the score outside a release is 25
of 30. At a release the locked testbench alone counts, which stays at 24:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 778 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
           note: all: 80.0% by the design's own bench alone, which is what binds at a release

The control draw passed in both runs, 18 of 20 (90%, at least 70%).

The scores of the three runs are given in the following table.

============================  ========  ========  ========
Mutants caught                Run 41    Run 44    Run 45
============================  ========  ========  ========
All, locked testbench         24 of 30  24 of 30  24 of 30
All, both testbenches         --        24 of 30  25 of 30
Control                       18 of 20  18 of 20  18 of 20
============================  ========  ========  ========

5. Not Closed
=============

Release 1.1 is not signed off. Under ``--release`` only the locked
testbench counts, and with five survivors that change no output its score
cannot reach the bar on this draw. The design and the draw are not changed
to remove a mutant. The item stays open in ``tb/pending`` with a reason
that starts with "tool:", and the project's own tests above stand in.
