.. ===========================================================================
.. r46_eco.rst   Release 1.2 metal-only ECO, runs 46 to 49
.. ===========================================================================

==============================================
Runs 46 to 49: Release 1.2 Metal-Only ECO
==============================================

1. Base
=======

The ECO starts from release 1.1's layout as make rebuilds it from the tree.
Before it patches, ``make check-base`` holds the rebuilt base to the
committed digest of run 41's base layers (749,388 components: 103,918 logic
cells, 644,453 fillers, 16 antenna diodes, 13 macros and 988 spare cells
with their ties, sha256 ``0c39c2f1b11573b0...``) and the tools to the
versions of ``tools/README.rst``. It passed on run 41's build folder copied
into the working build, and on a second build folder in which make reran
every layout stage from synthesis (run 48). It failed on a copy of the
base with one cell moved by one site and on a version table with one
version changed (``make eco-bad-inputs``).

2. Slack Before the Patch
=========================

The endpoints that the patch feeds and the loads of the nets that it taps
were timed on the base with sign-off's database and parasitics of run 44
(``make eco-slack``). The following table gives the ``func`` mode, whose
figures equal ``bist``'s. In ``shift`` every setup slack is above 33 ns and
every hold slack equals ``func``'s. The last column is the patched layout of
run 48.

==================================================  ===========  ==========  ===========  ==========
Endpoint or load pin                                Setup, base  Hold, base  Setup, ECO   Hold, ECO
==================================================  ===========  ==========  ===========  ==========
``result_soft[30]`` D (bit 0 of the last soft bit)  3.958        0.165       3.376        0.207
``result_soft[31]`` D                               3.946        0.265       3.861        0.308
``result_soft[32]`` D                               3.954        0.270       3.846        0.318
``result_soft[33]`` D                               3.950        0.265       3.891        0.302
``result_soft[34]`` D                               3.954        0.262       3.860        0.308
``result_soft[35]`` D (sign)                        5.564        0.284       4.290        0.560
``reply_data[0]`` D                                 4.120        0.305       4.122        0.305
``reply_data[1]`` D                                 4.430        0.288       3.294        0.427
``difference_valid`` loads (worst)                  5.528        0.165       3.918        0.245
``u_config._0350_`` loads, inverted read (worst)    1.877        0.383       1.400        0.455
``decode_select[0]`` loads (worst)                  5.762        0.212       5.705        0.268
==================================================  ===========  ==========  ===========  ==========

Slack is in ns, setup at the slow corner and hold at the fast corner. The
patch took at most 1.14 ns of setup slack at a patched endpoint and added
hold slack everywhere, since it only lengthens data paths and loads nets.
The worst slack of the block is unchanged (section 5).

The nearest spare clusters to the patched cells, measured between cell
origins, are given in the following table.

==========================================  ==========================  ====================
Cell                                        Nearest clusters (um)       Used cluster (um)
==========================================  ==========================  ====================
``result_soft[30]`` to ``[34]`` registers   69 (12 to 35), 57 (179)     69 (12 to 35)
``result_soft[35]`` register and D driver   70 (52), 60 (345)           69 (657)
``difference_valid`` register               69 (25), 57 (180)           69 (25)
``reply_data[1]`` register                  51 (185), 59 (220)          51 (185)
``decode_select[0]`` register               51 (175), 60 (230)          51 (175)
``u_config._0800_`` (ID bit-0 term)         51 (58)                     51 (58)
==========================================  ==========================  ====================

Cluster 69 holds the soft-bit patch and cluster 51 the identifier's. The
identifier's cells lie up to 211 um away, beyond the plan's reach of about
140 um for drive-strength 1 cells, and the sign bit's register is 657 um
from cluster 69, because the placer put it beside the output queue. The
slack above covers both wires, so no buffer was used.

3. Patch
========

``flow/eco_patch.tcl`` reconnects 30 spare pins of 11 cells and two pins of
existing cells. Every other cell of the base stays as it was.

=========================================  ==========================================================
Spare cells                                Use
=========================================  ==========================================================
69: ``u_nor_0``, ``u_nor_1``, ``u_nand_0``  bits 4 to 1 of the loaded value all zero, from the D nets
    and ``u_inv_0``                         of ``result_soft[31]`` to ``[34]``
69: ``u_nand_1``, ``u_inv_1``               ``difference_valid`` and bit 5 (D net of ``[35]``)
69: ``u_and_or``                            OR into bit 0, output to ``result_soft[30]`` D
51: ``u_inv_0``, ``u_nand_0``               accepted read (from ``u_config._0350_``) and
                                            ``decode_select[0]``
51: ``u_inv_1``, ``u_nand_1``               OR into reply bit 1, output to ``reply_data[1]`` D
51: ``u_tie_0``                             ties ``u_config._0800_`` B1, ID's bit-0 term, low
=========================================  ==========================================================

The first patch (runs 46 and 47) cleared reply bit 0 at the register's D
pin on an accepted ID read. Sign-off's ``equiv`` check of run 47 failed on
``u_config.reply_data[0]``: with ``decode_select[0]`` set together with
another select, a state that the decoder never makes but that the
register-by-register proof allows, the cleared bit also hides the other
register's bit 0, while the RTL only drops ID's own term. The revised
patch moves ``decode_select[0]`` off B1 of ``u_config._0800_``, the a21oi
through which ID's bit 0 alone enters the bit-0 OR tree, onto cluster 51's
free tie-low net. Bit 1 keeps its OR at the D pin, which an OR of the
select into bit 1 equals in every state.

28 nets are routed again: the 11 new nets, the 15 existing nets whose pins
changed (the tapped D nets, ``difference_valid``, ``u_config._0350_``,
``u_config._0552_``, ``decode_select[0]`` and its buffered copy
``net3368``, and the touched tie nets), and ``net4562``, whose Metal2 wire
covered the Y pin of cluster 69's first inverter (DRT-0073). The spare
outputs' own 11 nets lost their only pin and were removed. The patch nets
were routed in a scratch session that held the other 105,719 nets as
special wiring, on Metal2 to Metal4 with Metal1 for pin access, with no
router violation and no antenna violation, and spliced into the patched
DEF. The masks that change are Metal1 to Metal4 and Via1 to Via3.

4. Checks of the Patch
======================

The results of the sign-off checks that judge the patch are given in the
following table.

=========================  =====  =====================================================
Check                      Run    Result
=========================  =====  =====================================================
``frozen``                 46     13 of 13: ports, clock tree, placement, base layers,
                                  pins, pin order, outline, Via4 to TopMetal2 unchanged.
                                  0 cells added, removed, resized or moved, 30 nets
                                  rerouted (first patch)
``frozen``                 48     13 of 13, the same items. 0 cells added, removed,
                                  resized or moved, 28 nets rerouted (revised patch)
``antenna``                48     PASS
``equiv``                  47     FAIL, ``u_config.reply_data[0]`` (first patch)
``equiv``                  48     PASS, 6 of 6 (revised patch)
``rtl``                    48     PASS, 7 of 7
``gatesim``                47     PASS, 24 of 24
``slack``                  46     PASS, 60 of 60
``antenna``, ``routing``   46     PASS
``lvs``                    47     PASS, 12 of 12
``drc``                    47     PASS, 3 of 3 (main rules)
``mutants``                47     PASS: all 26 of 30 (25 by the patched bench alone),
                                  control 18 of 20
``record``                 47     FAIL, no figures of ``demod_eco`` recorded yet
=========================  =====  =====================================================

Run 47 ended ``SIGNOFF FAIL demod_eco (not signed off): 29 passed; failed:
equiv, rtl, record; not applicable: levels, faults``. Its DRC, LVS, gate
simulations and mutant check hold for the revised patch only as far as a
change of three nets goes, so the release run judges them again. Run 48's
recording checks (bench, size, placement, routing, power, slack,
exceptions, constrained and goals) wrote the ECO's figures into
``runs/signoff.csv``: 13.86 mW of workload power, latency 257 and clear
3,247 cycles as in release 1.1, setup +0.342 ns and hold +0.018 ns.

The survivors of the all draw are 5, 14, 23 and 26, which change no output
at the ports (``r44_surviving_mutants``), and 15, the hold path of bank
queue 3's entry 0, which only the bank queue testbench catches. At a
release only the design's own bench counts, so the score there is 25 of 30
(83.3%) against 85%.

5. Worst Paths
==============

The worst paths of the patched layout are release 1.1's (run 46), as the
following table shows.

=======  ===================================================================  ==========
Mode     Path                                                                 Slack (ns)
=======  ===================================================================  ==========
func     setup, slow: ``u_noncoherent.u_transpose.out_index[2]`` to            +0.342
         ``u_noncoherent.u_second_i.second_level_q[11]``
bist     setup, slow: as func                                                 +0.342
shift    setup, slow: ``core_rst_n`` to ``u_chip_buffer.capture[105]``         +0.618
         (recovery)
all      hold, fast: ``scan_in[7]`` to ``u_noncoherent.magnitude_q[55]/SCD``   +0.016
=======  ===================================================================  ==========

6. Release Run
==============

Run 49 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 9f4b73e with an empty build folder. Make rebuilt release 1.1's base
from synthesis, and its DEF equals run 41's byte for byte. ``make
check-base`` passed, and the patched DEF equals run 48's. Before it, the
patched bench's ``violation`` run gained the six full bank 3 queue cases of
the bank queue testbench, which catch mutant 15 with the design's own
bench (commit 0399cad). The two sign-off runs ended as follows.

.. code-block:: text

   SIGNOFF FAIL demod (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  frozen       13 of 13 items passed, 678 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  rtl          7 of 7 items passed, 1432 s
   PASS  gatesim      24 of 24 items passed, 1153 s
   PASS  mutants      2 of 2 items passed, 2398 s
   PASS  drc          3 of 3 items passed, 3114 s
   PASS  lvs          12 of 12 items passed, 2233 s
   SIGNOFF PASS demod_eco: 31 passed; not applicable: lock, levels, faults

Release 1.1's base fails the mutant bar as in run 41, so that release stays
not signed off. The ECO passed every check under the release bars:
``frozen`` with no cell added, removed, resized or moved and 28 nets
rerouted, the all draw 26 of 30 (86.7%) and the control draw 18 of 20 by
the patched bench alone (survivors 5, 14, 23 and 26, which change no port,
and 99 and 110), setup +0.342 ns and hold +0.018 ns, workload power 13.86
mW, static drop 0.15% on VDD and 0.19% on VSS. ``lock`` is not applicable in
a clone without the locked files beside it.

The project's checks passed on both layouts (7 pass each, clock slew not
applicable). On the ECO, electromigration is at most 17.5% of the DC limit,
the idle ratio 0.103, and the scan capture differs from the base's record
only in the registers that the patch feeds: 57 bits of ``result_soft[30]``,
1 of ``reply_data[0]`` and 2 of ``reply_data[1]`` over 256 patterns, with
0 of 3,006,720 other known bits changed. The spare check passed with 30
spare pins used and every other spare tied. The views' checks and the
supply currents passed: the workload draws 9.22 mA at the slow corner and
10.88 mA at the fast corner, idle 0.95 and 1.06 mA, as in release 1.1. The
ECO's abstract equals release 1.1's, and its timing models equal the
committed ones in ``views/eco`` (``rebuilt``, 5 of 5). The abstract and
timing-model checks of both sets of views passed. The whole run took 161
minutes.
