.. ===========================================================================
.. design_review.rst   Findings against the plan and their coverage
.. ===========================================================================

=============================
Tranent-DEMOD Design Review
=============================

1. Findings
===========

The plan was reviewed before design work against the requirements, by working
concrete cases through it. A second set of cases (S) was raised later against
the same plan, a third (C) against the block clock gate, which changed the
clock architecture, a fourth (D) against the functional-input test of BIST,
which changed the test architecture, a fifth (E) against the scan
observation of the memory inputs and the ``BIST_EN`` change across a core
reset, a sixth (A and P) against the plan of release 1.1's power recovery,
a seventh (F) against its RTL change, by a reviewer given only the
specification and the change, an eighth (M) against the plan of release
1.2's metal-only change on release 1.1's base, a ninth (D) against the
plan of release 2.0, the derivative on a smaller outline, and a tenth (B)
against release 1.2 as released, which led to release 1.3. Each finding is listed in the following table with its failing case,
severity, the fix taken and the test or run that covers it. The status
column gives the state at the commit that last changed this file.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Eight streams of I = 91 on one index sum to 66,248, which wraps to 712
       in a 16-bit field, so a noise bin wins the decision.
     - blocks a requirement
     - Per-stream energy shifted before accumulation so that eight streams
       stay below 2^16, saturating accumulator.
     - run ``full_scale`` with cases checked against the floating-point
       reference, accumulator carry-out assertion
     - closed
   * - R2
     - A stream-major word order sends 24 consecutive writes to one bank
       while the bank is free half the time, with no queue depth given.
     - blocks a requirement
     - Bank index ``(w + s + u) mod 8``, consecutive group contract, bank
       queues of four entries derived in the specification (section 4.2),
       overflow counted as a violation.
     - runs ``worst_order`` (peak occupancy, no drop) and ``violation``
     - closed
   * - R3
     - 80 + 94 cycles per user in the second reader give 4,260 cycles for an
       aligned group, and read stalls could pass 5,000.
     - costs margin
     - Three symbols in flight, two-entry decision queue, remodulation starts
       when the coherent reads end, noncoherent pass yields on a conflict.
     - ``FIGURE clear_cycles`` in run ``workload``, ``READ_STALL_COUNT`` read
       as zero
     - closed
   * - R4
     - At W = 16 the noncoherent pass needs eight energy reads and writes per
       cycle against four.
     - minor
     - Only W = 8 is built. The rule for W = 16 is kept in the specification.
     - elaboration at W = 8 only
     - not built
   * - R5
     - One lost ingress word shifts a user's chip count for good and only a
       sticky bit shows it.
     - blocks a requirement
     - An ingress reset disables every user and a violation disables its
       user until the host enables it again.
     - runs ``resets`` and ``violation``
     - closed
   * - R6
     - With ``dec_ready`` low across an aligned group the queue drops results
       without trace and a register read stalls the FIFO.
     - blocks a requirement
     - Two reply entries apart from the 32 result entries, 2-bit symbol
       count, drop counter.
     - run ``backpressure``
     - closed
   * - R7
     - BIST can start while an aligned group is still in the passes, and an
       enable during BIST is lost.
     - blocks a requirement
     - Start only with the block empty, enables refused during BIST, guard
       cycles around ``BIST_EN``, ``BIST_CLK`` on the ``CLK`` net.
     - run ``bist``, guard-cycle assertion in the memory wrappers
     - closed
   * - R8
     - An ingress reset that clears the write pointer while the core runs
       lets the core read stale entries.
     - blocks a requirement
     - No pointer clears while the other side reads it unannounced.
       Synchronized hold flags with acknowledgement, flush on the core side.
     - run ``resets`` with the reset edge swept across a core period
     - closed
   * - R9
     - A user disabled while its symbol waits and enabled again sends the old
       symbol as the new call's first word.
     - minor
     - Disabling removes queued and in-flight work of the user.
     - run ``reenable``
     - closed
   * - R10
     - Two symbols completing in one cycle have no service order.
     - minor
     - Lowest user first. Completions leave the bank queues in group order,
       at most one a cycle, so two can never meet in one cycle.
     - none possible at the ports; the rule stays in the specification
     - closed
   * - R11
     - TopMetal1 bars along an edge short the other net's straps.
     - blocks a requirement
     - Full-height TopMetal1 trunks ending at the taps, three per net.
     - grid, IR and LVS checks of the sign-off run, electromigration script
     - closed
   * - R12
     - A smaller netlist would make the outline narrower than a row of three
       banks.
     - minor
     - Core width floor of 2,440 um, ratio free within 1.3 to 1.5.
     - floorplan check in CI
     - closed
   * - R13
     - Idle power depends on logic outside the unit gates.
     - risk
     - Unit gates opened by registered flags, a gate for the scheduler and a
       block gate high in the core tree that stops every core register and
       memory clock outside the FIFO read side (specification section 8).
     - idle power script on the runs ``idle`` and ``workload``: 36.4 % of
       full load on run 9, 8.0 % on run 14 with sign-off's parasitics, and
       the idle run's check that the memory clocks stop
     - closed
   * - S1
     - Walsh word 37 sent with I and Q of plus or minus 1 gives bin energies
       of 8,192, which a fixed shift of 15 turns into zero, so word 0 is
       decided.
     - blocks a requirement
     - Energy shift derived from each symbol's peak chip magnitude, common to
       the eight streams (specification section 3.1).
     - run ``full_scale`` (weak cases), model self-test
     - closed
   * - S2
     - An enabling word left in the ingress FIFO acts after a core reset and
       frames a user three chips late.
     - blocks a requirement
     - A core reset blocks ingress through a synchronized flag with
       acknowledgement, and the core flushes the FIFO after release.
     - run ``resets``
     - closed
   * - S3
     - A stuck hold buffer on a functional input of a memory is seen by
       neither scan (memories disabled) nor BIST (BIST port set).
     - blocks a requirement
     - After March LR, BIST writes and reads every memory through its
       functional inputs, selected in the memory wrapper next to the macro
       (interface specification section 8), and hold repair keeps behind
       that selection (D2). The logic ahead of it and the select lines are
       observed by scan: each wrapper captures the parity of groups of its
       memory's functional pins, taken behind the selection and its hold
       cells (specification section 9.1).
     - run ``bist_fault`` (one stuck pin at a time on each memory kind), the
       stuck-at check of the test's algorithm in ``make model-test``, the
       memory selection check (each observed pin carries its parity input),
       the scan capture of the project's scan check (fails on a stuck-at
       planted ahead of the selection) and the test-mode probes (``make
       bench-probes``: parity of the pins against the observation
       registers)
     - closed
   * - S4
     - A third register read during a long decoder stall has no defined
       outcome.
     - minor
     - At most two unanswered reads, a third is refused with a sticky flag
       and a counter, replies never use result entries.
     - run ``config``
     - closed
   * - C1
     - The block gate's enable is one endpoint fed from 173 flip-flops
       across the die through up to 16 levels of logic, against the early
       clock at the gate.
     - risk
     - None needed. The path is timed as a clock-gating check.
     - sign-off slack in every mode and corner: the gate's enable is not
       among the worst paths of runs 13 and 14
     - closed
   * - C2
     - The specification placed the block gate next to the clock root,
       which no script does.
     - minor
     - Specification section 8 says that the placer puts it between its
       requests and its loads, near the middle of the die.
     - layout of run 13 (gate at 1,272 x 1,074 um)
     - closed
   * - C3
     - The specification gave 35 flip-flops outside the block gate, where
       the FIFO word register adds 25 behind a gate of its own.
     - minor
     - Both counts given in specification section 8.
     - none needed
     - closed
   * - D1
     - The gain memory's read enable stuck at 1 overwrites the held read
       word at each commit write, which breaks remodulation, while every
       compare of the functional-input test followed a read, so BIST passed.
     - blocks a requirement
     - A compare after the last write of the third element expects the word
       of the read before it (interface specification section 8).
     - run ``bist_fault`` (read enable stuck at 1), stuck-at check of the
       algorithm in ``make model-test``
     - closed
   * - D2
     - Hold repair put a buffer ahead of the selection on an energy memory's
       data input, where neither BIST nor scan uses it.
     - blocks a requirement
     - The cells ahead of the selection and their nets are left as they are
       during timing repair, so hold buffers go behind it.
     - memory selection check among the project's checks (fails on the
       first layout of the test and on its bad input)
     - closed
   * - D3
     - The interface specification claimed that a two-port memory's port B
       write enable stuck at 1 is found, which it cannot be.
     - minor
     - The claim lists it as not found, and the algorithm check takes the
       same list.
     - stuck-at check of the algorithm in ``make model-test``
     - closed
   * - D4
     - A core reset during March LR clears ``BIST_EN`` and the BIST enables
       in the same instant, against the memory's rule of an idle cycle on
       each side of a ``BIST_EN`` change.
     - risk
     - The enables drop at the reset's assertion, and ``BIST_EN`` follows at
       the next core clock edge, with a delayed copy of the reset clearing it
       after two edges (specification section 9).
     - run ``bist``: a core reset in each element of March LR and of the
       functional-input test with the memory models' guard check armed as
       an error, then a workload
     - closed
   * - E1
     - Timing repair rebuilt the logic behind the selection, so that 412
       pins and their parity inputs hung on separate driver chains and the
       layout step that moves the inputs stopped the flow.
     - blocks a requirement
     - The chain drivers and the parity cells are held during each repair,
       with their nets free for hold buffers.
     - layout runs 25 to 28 (every observed pin tapped), memory selection
       check
     - closed
   * - E2
     - Moving a register's parity input onto the pin's net left the delay
       cells of its own hold repair without a load, and the doubled loads
       broke the slew and fanout limits.
     - risk
     - An input moves with the delay cells in front of it; cells left
       without a load go; a pin net over the fanout limit gets a buffer for
       each four pins with their inputs; the parity cells are placed by
       their pins, and neighbouring pins take neighbouring inputs.
     - sign-off's slack and electrical checks on the layouts of runs 25 to
       28
     - closed
   * - E3
     - The delayed reset copy ran only while the compare gate was open, so
       it still read low at the first BIST after a reset, and a reset in
       that BIST's first guard cycle cleared ``BIST_EN`` at once.
     - risk
     - The gate and the clock request stay open until the copy has seen the
       reset's release.
     - run ``bist``
     - closed
   * - E4
     - The delayed reset copy was an unwrapped two-stage synchronizer of an
       asynchronously asserted reset, and in test mode a scan register took
       part in ``BIST_EN``'s reset.
     - minor
     - The copy is the block's synchronizer module, and test mode resets
       ``BIST_EN`` from the reset alone.
     - crossing check of sign-off, run ``bist``
     - closed
   * - E5
     - The BIST test value drives an even number of pins in every data
       group, so a stuck-at on it changed no parity.
     - minor
     - The first data pin of each memory joins its address group
       (specification section 9.1).
     - test-mode probes (``make bench-probes``), scan capture of the scan
       check
     - closed
   * - E6
     - Nothing checked that each parity input sits on its pin's net.
     - risk
     - The memory selection check counts the parity inputs on every observed
       pin's net.
     - memory selection check and its bad input ``observe_ahead``
     - closed
   * - E7
     - The observation registers' clock is constant in ``func`` and
       ``bist``, which sign-off could report as unclocked.
     - risk
     - Sign-off's timing did leave them unclocked in every mode, and 86
       scan inputs behind them unconstrained (run 29). The registers now run
       on the wrapper's clock and load only in test mode, so every mode
       clocks them and the mode's case analysis holds the parity path off.
     - sign-off's constrained and slack checks
     - closed
   * - E8
     - The parity trees switch in operation with the memory inputs, which
       adds to the workload power.
     - minor
     - None: the idle limit counts standard-cell power with no user active,
       when the memory inputs are still, and the workload has no limit of
       its own. The grid's drop and electromigration are judged at the new
       workload.
     - sign-off's power and ir checks, the project's idle and
       electromigration checks
     - closed
   * - E9
     - The specification's sections 6 and 9 did not give the new cells and
       chain lengths.
     - minor
     - Both sections give them.
     - none needed
     - closed
   * - E10
     - A register pattern of the layout step matched no scan register.
     - minor
     - The step finds the observation registers by name.
     - layout run 25
     - closed
   * - E11
     - A buffer that repair puts between the selected enable and the access
       guard's gate is seen by neither scan nor BIST.
     - minor
     - None: listed as a residual of the test (specification section 9.1).
     - none
     - open, accepted
   * - E12
     - Control mutant 102 (the tail completion slot's user rewritten in
       every cycle) survives because no run fills all four completion slots
       of the chip write unit, and the bench cannot fill them.
     - minor
     - A k-induction proof shows at most one busy slot under the ingress
       contract and at most three with violations and waits of four cycles
       or less, so the fourth slot serves no case that the proof reaches.
       The specification keeps the four slots (section 4.2), since the
       frozen design stays and waits of five or six cycles are not proved.
     - ``make formal`` (the tightened bound ends unproved), bench check that
       the four slots are never all busy (``make bench-checks``)
     - open, accepted
   * - A1
     - The transposes and the output queue are at their minimum size and
       flip-flops are about half the cell area, so a 20% area cut has no
       source.
     - minor
     - Release 1.1 recovers power, not area.
     - none (scope)
     - closed
   * - A2
     - With the macros fixed, the reachable area cut shrinks the die by only
       4 to 7%.
     - minor
     - As A1: outline and macros unchanged.
     - sign-off's goals (die area)
     - closed
   * - A3
     - A transpose written in one direction or a shared squarer adds 56 to 64
       cycles of latency against 43 of room.
     - blocks a requirement
     - No gate or hold adds a cycle; the transposes keep their cycle timing
       (specification section 11.2).
     - ``FIGURE latency_cycles`` 257 and ``FIGURE clear_cycles`` 3,247 in the
       workload run
     - closed (run 40)
   * - A4
     - Gate enables launch from flip-flops at 3.4 to 4.0 ns of insertion
       delay, which synthesis with ideal clocks does not see.
     - costs margin
     - Slack is taken from the routed layout at the slow corner.
     - sign-off's slack in every mode and corner
     - closed (run 40)
   * - A5
     - Spare flip-flops with tied inputs would be unclocked plain flip-flops
       outside the scan chains.
     - blocks a requirement
     - Spare flip-flops are scan flip-flops in the chains, behind a gate
       opened by test mode or the synchronized core reset.
     - CI's placed constraint check, scan shift and capture, spare cell check
     - closed (run 40)
   * - P1
     - A gate that only ``test_mode`` opens leaves its flip-flops unclocked
       in ``func`` and ``bist``.
     - blocks a requirement
     - The spare gate's enable holds the synchronized core reset as well.
     - sign-off's timing (no unclocked register), scan checks
     - closed (run 40)
   * - P2
     - A fine gate's clock pin sits 0.6 to 0.7 ns ahead of its registers, so
       an enable decided late in the cycle fails once the tree is built.
     - blocks a requirement
     - Each fine gate opens on a registered superset of its load; synthesis
       and placement carry 0.7 ns of setup margin on the fine gates.
     - clock-gating checks in sign-off's timing at the slow corner
     - closed (run 40)
   * - P3
     - Capture gates opened only by the functional read strobe stay shut
       through March LR, and every bank fails BIST.
     - blocks a requirement
     - The registered BIST read strobe opens every capture gate.
     - bench runs ``bist`` and ``bist_fault``; the ``bist`` run fails with
       the BIST term removed
     - closed
   * - P4
     - The idle ratio fails once the idle check's full-load figure falls
       below about 8.5 mW.
     - blocks a requirement
     - The idle check runs on each layout of the change.
     - the idle check
     - closed (run 40)
   * - P5
     - A changed tree moves the port registers' insertion delay that the chip
       times the interface from.
     - costs the chip margin
     - Insertion delay held within 0.1 ns of release 1.0's, or stated as an
       interface change.
     - timing-model check, insertion table of the integration notes
     - closed, stated as an interface change
   * - P6
     - A bus held still behind the selection freezes the scan observation of
       the memory inputs.
     - blocks a requirement
     - Bank data and mask are held ahead of the selection, keyed on the
       functional queue head.
     - ``make bench-probes`` (observation registers equal their pins'
       parity), scan capture, memory selection check
     - closed (run 40)
   * - F1
     - The completion fields load on ``slot_done`` while their gate opens on
       any busy slot; a done slot with no busy slot would be missed.
     - blocks a requirement
     - None needed: ``slot_done`` is the head slot's busy flag with its
       counts at zero, so it implies a busy slot.
     - RTL definition of ``slot_done``; bench runs with contract violations
     - closed
   * - F2
     - The idle ratio loses most of its margin as the workload figure falls.
     - costs margin
     - As P4.
     - the idle check
     - closed (run 40)
   * - F3
     - The transposes' read multiplexers add cells and logic levels on the
       decision path.
     - costs margin
     - Judged at placement and sign-off.
     - synthesis cell count, sign-off's slack
     - closed (run 40)
   * - F4
     - If a wrapper registered the BIST accesses, the capture word would load
       one cycle early in March LR.
     - blocks a requirement
     - None needed: the BIST enables reach the macro pins without a register.
     - bench runs ``bist`` and ``bist_fault``
     - closed
   * - F5
     - The coherent transpose leaves its direction registers undriven.
     - minor
     - Tied to 0 where the transpose has rows only.
     - synthesis, sign-off's structure check
     - closed
   * - F6
     - Only the transposes assert that their gates pass exactly their loads.
     - minor
     - None yet: the other groups rest on the bench runs and the proof of
       sign-off's rtl check.
     - bench runs, rtl check
     - open, accepted
   * - F7
     - Section 9.1 still described the bank data pins as copies of the chip
       word.
     - minor
     - Section 9.1 reworded: a chip bit reaches one pin of each lane.
     - memory selection check, scan capture
     - closed
   * - M1
     - A base rebuilt with other tools or a changed legalization moves
       cells, and ``[frozen]`` then compares the patch with that drifted
       rebuild while the new metal masks no longer fit the existing base
       masks.
     - breaks every die
     - A committed digest of release 1.1's base layers (every component's
       master, place, orientation and status, fillers and spares included,
       run 41), and the ECO stage runs ``make check-base`` on the rebuilt
       base and the tool versions before it patches.
     - ``make check-base``, seen failing on a base with one cell moved one
       site and on a changed tool version (``make eco-bad-inputs``)
     - closed
   * - M2
     - An OR of the detection on the hold multiplexer's output turns a held
       ``6'h20`` into ``6'h21``, which the register-by-register proofs and
       scan find although operation never holds that value.
     - blocks sign-off
     - The detection reads the D nets of bits 31 to 35, is qualified by
       ``difference_valid`` (the load), and feeds bit 30's D pin. The
       identifier's terms are qualified by the accepted read.
     - sign-off's ``equiv`` and ``rtl`` checks of the ECO configuration
       (run 48; run 47 failed ``equiv`` on a first patch that cleared ID's
       bit 0 at the reply register)
     - closed (run 48)
   * - M3
     - The detailed router run on the patched database also moves
       neighbouring nets and clock trunks, which breaks ``[frozen]`` and
       shifts clock arrivals where fast-corner hold has 16 ps.
     - blocks ``[frozen]``, costs hold
     - Only the patch nets are routed, in a scratch session that holds
       every other net as special wiring, and their wiring is spliced into
       the patched DEF. The patch layers are Metal1 to Metal4 with Via1 to
       Via3. ``[frozen]`` holds Via4 to TopMetal2.
     - sign-off's ``frozen`` check (13 of 13 items in runs 46 and 48),
       slack in every mode at both corners
     - closed (run 48)
   * - M4
     - RTL changed in place would leave CI and the early checks judging a
       fresh layout of the new RTL, and an export of the tree could not
       build the base.
     - blocks a requirement
     - Release 1.1's RTL, scripts, testbench and cases stayed in the tree
       up to commit b457962. The ECO's RTL, model, bench and case changes
       are one patch that make applies to a copy, with a sign-off
       configuration of its own. Release 1.3 lays out that copy.
     - ``make signoff`` judges both configurations (run 49), ``signoff
       lock`` passes
     - closed (run 49)
   * - M5
     - The register that takes the soft bits next never sees bit 5 of the
       last soft bit, so one detection there misses saturated values.
     - blocks the fallback
     - The slack at all six soft-bit register inputs was read on the base
       before the patch was written (at least 3.9 ns at the slow corner),
       so the fallback was not needed.
     - slack table of the ECO record (``runs/r46_eco.rst``)
     - closed
   * - D1
     - The derivative's outline gives a starting utilization of 66.4%,
       while the requirements' outline and the floorplan check hold 53%.
     - blocks a requirement
     - The requirements' outline stays the target of level ``demod``,
       whose floorplan check keeps 53%. ``demod_compact`` is a level of its
       own, with its die area and aspect as goals of its configuration and
       its own targets in ``check_floorplan.py --level demod_compact``.
     - ``make compact-floorplan-bad-inputs``: each level's check fails on
       the other's layout, and the derivative's on a bank turned or moved
       (run 53)
     - closed
   * - D2
     - The base digest covers the components only, so a grid or wiring
       change made through a shared flow script moves no cell and passes
       ``check-base``.
     - breaks the frozen base
     - The digest hashes every section of release 1.1's DEF (pins, grid,
       nets with their wiring, rows, tracks and the rest), taken from run
       41's layout, which the clean build of run 49 repeated byte for byte.
     - ``make eco-bad-inputs`` (a moved Metal5 strap and a moved wire fail
       the new digest and pass the old one); ``make check-base`` passes on
       the base that the derivative's flow changes left in place
     - closed
   * - D3
     - The named congestion levers act only at the edges of the middle
       band, and no fallback is set.
     - leaves closure without a move
     - Four floorplan attempts, each read at global route: open bank
       channels, padding, routing reserve, pair and energy column flush
       with the core edge, the die margin beside them closed. Overflow fell
       from 7,009 to 667 tracks with timing met, and the height fallback
       was not needed.
     - runs 50 and 51 (``runs/r50_compact.rst``, maps in ``runs/images``)
     - closed
   * - D4
     - A second layout, proof and early run in CI pass its time limit.
     - breaks CI's budget
     - CI's flow stage (placement, constraint and floorplan checks, the
       equivalence proof, the early run) ran on the derivative alone. While
       the derivative is deferred it runs on release 1.3's main flow, and
       CI judges one configuration.
     - CI from a clean clone with an empty home folder: 26 minutes on
       commit 6e472b2 with the derivative's stage, 12 minutes on
       commit f3610e5 without it
     - open while the derivative is deferred
   * - D5
     - The pin placer orders pins by where their logic lands, so the
       derivative's pins would leave release 1.2's order.
     - breaks the chip's bus wiring
     - ``flow/pins_ordered.tcl`` places every pin in release 1.2's order
       along its edge, read from ``views/demod.lef``, and the view check
       compares the order of the derivative's abstract and DEF with it.
     - ``make compact-check-layout`` and ``make
       compact-pin-order-bad-inputs`` (two pins swapped fail) (run 53)
     - closed
   * - B1
     - The integration notes' BIST procedure, its STATUS read in the
       ingress cycle after the start, is refused in 11 of 12 clock phases,
       and a start right behind a dropped data word or inside a stream of
       them is refused, so BIST never ends.
     - blocks a requirement
     - The start is judged only on traffic ahead of it: the FIFO term is
       gone, and the chip write unit's input stages count a data word only
       if it is written. The documents give the rule, the time until a
       start is accepted and the stale STATUS right after a start.
     - the patched bench's ``bist`` run (procedure in four quarters of the
       core period, a dropped word ahead, a stream of dropped words,
       refusals behind an enabling write, a written data word and a running
       pass), failing 15 checks on the RTL before the mend; run 59
     - closed
   * - B2
     - In test both clocks come from one source, and a capture pulse of
       both lets a core register take data that an ingress register
       launched in the same pulse, across about 2 ns of tree difference,
       while the crossing exceptions untime that hold path in every mode.
     - breaks wafer test
     - A capture pulses ``core_clk`` and then ``ing_clk``, never both
       (integration notes, section 6.1), and the exceptions' reason names
       each mode's.
     - the scan capture check with one clock per pulse, which fails on a
       shared pulse and on a tied ingress flop (``make check-scan``,
       run 59)
     - closed
   * - B3
     - The corner supply currents handed to the chip come from the idle
       check's simulation, 14.5% below sign-off's workload power, so the
       fast corner's figure lies below the typical workload current.
     - misleads the chip's budget
     - The corners take sign-off's own workload activity in sign-off's
       power analysis, and the typical figure must lie within 1% of
       sign-off's power.
     - ``make power-corners`` (fails on a sign-off report with 5% more
       power, ``make checks-bad-inputs``), run 59
     - closed

The review of the block gate also simulated the 12 bench runs in lockstep
against a copy of the block with the block gate held open, comparing the
outputs, the unit flags and two configuration counters in every core cycle.
It found no difference, and the comparison failed within 87 cycles of the
``config`` run when the configuration's clock request was left out of the
gate's enable. That lockstep simulation was a one-off and is not kept in the
repository.
