.. ===========================================================================
.. r38_power_recovery.rst   Power recovery of release 1.1, runs 38 to 41
.. ===========================================================================

==================================================
Runs 38 to 41: Power Recovery of Release 1.1
==================================================

1. Cause
========

Release 1.0 draws 20.86 mW in the sustained workload (run 33). Sign-off's
per-instance power shows half of it in flip-flops that are clocked in every
cycle while their contents do not change, and a quarter in the clock tree
that drives them (specification section 11.1). The chip write unit alone,
clocked through the whole workload because the ingress stream never stops,
drew 4.5 mW. The target of release 1.1 is at most 15.6 mW, 25% less.

2. Changes
==========

Fine clock gates below the unit gates (specification section 11.2): 62 in
the chip write unit (queue entries, user rows, completion slots), one per
bank for the capture words and two for the read-out pairs in the chip
buffer, 64 per-element gates in the noncoherent transpose, which is now
written by address, 8 row gates in the coherent transpose, and gates on the
coherent pass's later stages, the dual-max, the remodulation gains and each
FIFO entry. The banks' data and mask inputs are held between writes ahead
of the test selection. 76 spare cell clusters were added. The layouts were
judged by sign-off's own checks run on their own.

3. Runs
=======

========  ==========================================  =========  ========  ========  ==========
Run       Change                                      Power      Setup     Hold      Verdict
========  ==========================================  =========  ========  ========  ==========
33        release 1.0                                 20.86 mW   +0.239    +0.074    pass
38        gates of chip write, chip buffer, datapath  14.61 mW   -0.317    +0.025    slack fails
39        as 38, dec_ready margin, spare cells        14.80 mW   +0.263    +0.076    rtl, mutants
40        as 39, FIFO entries packed                  13.86 mW   +0.342    +0.016    mutants
========  ==========================================  =========  ========  ========  ==========

Setup is the worst of every mode at the slow corner, hold the worst at the
fast corner, in ns, from sign-off's slack check.

Run 38 missed setup by 0.317 ns on 14 paths from ``dec_ready`` to the output
queue. Port budgets count from the mean clock arrival at the registers,
which the gated tree moved 0.8 ns later (3.78 ns in run 33, 4.60 ns in run
39), while the output queue's clock stayed early, and the routed layout read
this path 0.4 ns worse than repair after the tree did.

.. code-block:: text

   FAIL  slack        58 of 60 items passed, 819 s
           fail setup/func/slow_1p08V_125C: -0.31651 ns (at least 0), dec_ready to u_output_queue.dec_data[28]$_DFFE_PN0P_/D; 14 of 27513 endpoints miss, by 2.094 ns in all

The layout now times ``dec_ready`` with 0.5 ns more input delay than
sign-off does, and run 39 met setup by 0.263 ns.

Run 39 could not run the ``rtl`` check: the FIFO entries, each with a
clock gate of its own, read in Yosys as a memory of eight write clocks
(``$mem_v2``), which the check's reading cannot model, and the mutant
check's prover failed on the same cell. The entries are now a packed array.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 156 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Run 40 passed every check that it ran but the mutant score of the all
draw: 24 of 30 caught (80%) against 85%, where release 1.0 caught 26. The
``rtl`` check passed (7 of 7 items), and so did bench, coverage,
structure, crossings, equiv, gatesim, macros, slack, electrical, power,
clocks, constraints, routing and goals.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1938 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
           note: survivor 3 (all): rtl/demod_transpose.sv:82: u_datapath.u_noncoherent.u_transpose.holding stuck at 0 in '(shift && phase == 3'd7) ? in_valid : holding'
           note: survivor 15 (all): rtl/demod_bank_queue.sv:51: u_datapath.u_chip_write.g_queue[3].u_queue.entry[98] stuck at 0 in 'entry[index] <= push_entry;'
           note: survivor 23 (all): rtl/demod_clock_gate.sv:12: u_datapath.u_coherent.u_dual_max.u_best_gate.clk inverted at pin CLK

Three of the six survivors come from the fine gates. Survivor 3 only
shuts the transpose's array gate in drain cycles, in which the array is
now read and not written, so no output changes. Survivor 15 clears a bit
of a queue entry's hold path, which the entry's gate now clocks only while
a word may be pushed to it, and corrupts a waiting entry only when its
queue is full as a word arrives. Survivor 23 loads the dual-max's best
values half a cycle early, and they are read cycles later. The testbench
is locked and may not look inside the design, so none of these can get a
better test there, and the design is not changed to remove a mutant. The
item stands open in ``tb/pending``, which the lock allows during this
release. Survivors 5, 14 and 26 are release 1.0's.

4. Result
=========

Run 40 draws 13.86 mW, 33.6% below release 1.0 and within the target of
15.6 mW. The idle check passes at 0.103 (1.139 of 11.021 mW). Latency (257
cycles) and the clear of 24 users (3,247 cycles) are unchanged. The mean
clock arrival at the registers is 4.14 ns at the slow corner, against 3.78
ns in release 1.0, which the timing models carry as an interface change.
