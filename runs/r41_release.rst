.. ===========================================================================
.. r41_release.rst   Release run of demod 1.1, and run 42
.. ===========================================================================

======================================
Run 41: Release Run of demod 1.1
======================================

1. Setup
========

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
f4cc139 with an empty build folder. It synthesized the RTL with the fine
clock gates, the held bank inputs and the spare cells, ran the flow to GDS,
wrote the hand-off views, ran the whole sign-off configuration under the
release bars with eight jobs, and then the project's checks, the supply
currents at the slow and fast corners and the checks of the views. The DEF
and the views of the clean build equal those of run 40, and
``runs/signoff.csv`` holds run 40's figures, recorded by a run of the
recording checks on that layout. The build to the views took 5 minutes and the rest 81.

2. Result
=========

The sign-off run failed the mutant score of the all draw under the release
bars, which leave nothing open, and passed every other check. ``lock`` is
not applicable in a clone without the locked files beside it.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   FAIL  mutants      1 of 2 items passed, 2546 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  lvs          12 of 12 items passed, 2520 s
   PASS  drc          3 of 3 items passed, 3335 s
   PASS  rtl          7 of 7 items passed, 1515 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL demod (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

The survivors are those of run 40 (``r38_power_recovery``). The project's
checks passed (7 pass, clock slew not applicable, the scan response
comparison not applicable since a clean build only records), and so did
the abstract and timing-model checks of the views. The worst slack of each
mode and corner is given in the following table.

=======  ============  =============  ============
Mode     Corner        Setup (ns)     Hold (ns)
=======  ============  =============  ============
func     slow          0.342          0.126
func     fast          2.955          0.016
shift    slow          0.618          0.126
shift    fast          5.285          0.016
bist     slow          0.342          0.126
bist     fast          2.955          0.016
=======  ============  =============  ============

The workload draws 13.86 mW at the typical corner (20.86 mW in run 33). The
static drop is 1.83 mV (0.15%) on VDD and 2.25 mV (0.19%) on VSS, and the
worst grid element carries 17.5% of its DC limit at 1.25 times the
currents. The idle check's ratio is 0.103 (1.139 of 11.021 mW).

3. Worst Paths
==============

The worst setup path of each mode at the slow corner and the worst hold
path at the fast corner are given in the following table, against those of
release 1.0 (run 33).

=======  ===================================================================  ==========  ==========
Mode     Path                                                                 Run 33      Run 41
=======  ===================================================================  ==========  ==========
func     setup, slow: ``dec_ready`` to ``u_output_queue.output_word[36]``      +0.239
func     setup, slow: ``u_noncoherent.u_transpose.out_index[2]`` to                       +0.342
         ``u_noncoherent.u_second_i.second_level_q[11]``
func     setup, slow, next: bank 5 read data to ``capture[5][45]``             +0.242
bist     setup, slow: as func                                                 +0.239      +0.342
shift    setup, slow: ``core_rst_n`` to ``u_chip_buffer.capture[105]``                    +0.618
         (recovery)
all      hold, fast: ``low_sum[0][2]`` to ``bin_energy[0][10]``                +0.074
all      hold, fast: ``scan_in[7]`` to ``u_noncoherent.magnitude_q[55]/SCD``              +0.016
=======  ===================================================================  ==========  ==========

The worst setup path now starts at the noncoherent transpose's read index,
whose three flip-flops select each output bit from a row or a column (review
F3), and the worst hold path is a scan input at the fast corner. A few lines
of each report of run 41 follow.

.. code-block:: text

   Startpoint: u_datapath.u_noncoherent.u_transpose.out_index[2]$_DFF_PN0_
   Endpoint: u_datapath.u_noncoherent.u_second_i.second_level_q[11]$_DFF_PN0_
                              -0.2500   11.9817   clock uncertainty
                              -0.3484   11.9064   library setup time
                                        11.9064   data required time
                                       -11.5643   data arrival time
                                         0.3422   slack (MET)

   Startpoint: core_rst_n (input port)
   Endpoint: u_datapath.u_chip_buffer.capture[105]$_DFF_PN0_
                                         8.1200   data required time
                                        -7.5021   data arrival time
                                         0.6179   slack (MET)

   Startpoint: scan_in[7] (input port clocked by core_clk)
   Endpoint: u_datapath.u_noncoherent.magnitude_q[55]$_DFF_PN0_
                               0.0500    1.8223   clock uncertainty
                              -0.0879    1.7344   library hold time
                                         1.7344   data required time
                                        -1.7504   data arrival time
                                         0.0160   slack (MET)

The release 1.0 paths are named from run 33's reports; their report lines
were not kept with that release.

4. Run 42
=========

Run 42 is a second ``signoff run --only rtl`` on the build of run 37
(commit 7bb6b97, release 1.0's RTL with the renamed registers), with four
jobs and an output folder of its own, beside run 41. It passed on the same
40,178 compare points as runs 35 to 37, with 449 of them on random cycles
against 540 there: the proof settled more points within its budget, and
the pairing of registers by name was the same.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 742 s
           note: not a full proof: 449 of 40178 compare points rest on 20000 random cycles
