.. ===========================================================================
.. r24_release_run.rst : whole make signoff of commit 67ee01a
.. ===========================================================================

=====================================================================
Runs B17, V17, BB7 and VB7: one whole make signoff of commit 67ee01a
=====================================================================

1. The run
==========

Commit ``67ee01a`` holds revision B's ECO without pin swaps, the sum of
its touched instances bounded by the specification's revision B limits,
and the target script run on both revisions with pending figures as
bounds (``r23_revision_b_again.rst``). The parts of ``make signoff`` had
run one by one on one build. Here the commit was cloned into a new
folder, ``build`` was made a link to an empty folder, and ``make
signoff`` was started once. It ran to its end and exited with status 0.
The steps and their times are listed below; the ends are the times
of each step's last file.

.. table:: Steps of the run (UTC, 25 December)

   ================================================= =========== ===========
   Step                                              Ended       Minutes
   ================================================= =========== ===========
   ``make all``: synthesis, both levels and          18:08       19
   revisions to GDS, views, hand-off folders,
   pictures
   B17, the bank's whole run (eight threads)         18:25       17
   floorplan checks of both levels                   18:25       0
   V17, the top's whole run (eight threads)          20:02       97
   scan shift, four-state and flat timing (FL13)     20:05       3
   target script at revision A                       20:05       0
   bad-input cases of the own checks                 20:08       3
   hand-off read-back, revision A, damaged folders   20:10       2
   BB7, the bank's whole run at revision B (four     20:37       27
   threads)
   VB7, the top's whole run at revision B (eight     22:10       93
   threads)
   flat timing (FL14), scan shift and target script  22:13       3
   at revision B
   hand-off read-back, revision B                    22:13       0
   ================================================= =========== ===========

The whole recipe took 264 minutes (17:49 to 22:13). No other job ran
on the machine's 15 cores while it ran.

2. Layouts
==========

``make all`` built both levels and both revisions again, the ECOs E7 and
E8 included. Each final DEF has the checksum of the one that the runs of
``r23_revision_b_again.rst`` judged. The ECO's hook counted 47 of 33,697
bank instances touched (0.14%) and 240 of 138,673 at the top (0.17%), as
E7 and E8 did. The pictures that ``make pictures`` drew again equal the
committed ones byte for byte.

.. table:: Final DEF checksums (first 12 digits)

   ===================== ============== ============== ===============
   Layout                Earlier build  This build     Judged by
   ===================== ============== ============== ===============
   R5, bank              c3453ab79756   c3453ab79756   B17
   T29, top              8a555dbdd987   8a555dbdd987   V17
   E7, bank, revision B  ec611583e7b5   ec611583e7b5   BB7
   E8, top, revision B   666297df77aa   666297df77aa   VB7
   ===================== ============== ============== ===============

3. Verdicts
===========

The verdict lines of the four runs are quoted below.

.. code-block:: text

   SIGNOFF PASS occ_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_validator: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS occ_bank_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_validator_revb: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare, because the locked limits are not
beside a clean checkout in a folder of its own. Each run compared its
figures with the record file and passed that check. Every figure of the
four reports equals that of B16, V16, BB6 and VB6 on the same layouts,
except the bench's simulation time, which is a wall-clock figure.

Excerpts of the reports (the items of ``report.json``):

.. code-block:: text

   B17   slack  setup/func/SS: 0.042373 ns, bank_id_q[1]$_DFF_P_/QN to u_lock_table.installed$_DFF_P_/D
         slack  hold/func/FF: 0.006859 ns, op_data[320] to op_data_q[320]$_DFF_P_/D
         ir     drop/VDD: 0.624 % (at most 1), drop/VSS: 0.566 % (at most 1)
         figures: ... power_mw=47.643 period_ns=1 setup_slack_ns=0.042373 hold_slack_ns=0.006859 ...
   V17   slack  setup/func/SS: 0.02542 ns, treq_data[40] to u_ingress.skid_entry_n[610]$_DFFE_PP_/D
         slack  min_period/func/SS: 0.030738 ns, u_bank0/clk
         slack  hold/func/FF: 0.011316 ns, u_response.g_slot[3].addr_q[123]$_DFF_P_/QN to u_response.g_slot[2].addr_q[161]$_DFF_P_/SI
         ir     drop/VDD: 0.91657 % (at most 1.5), drop/VSS: 1.0336 % (at most 1.5)
         figures: ... power_mw=435.4 period_ns=1 setup_slack_ns=0.02542 hold_slack_ns=0.011316 ...
   BB7   frozen ports, logic, clock_tree, pins, pin_order, outline: 0 changes each
         slack  setup/func/SS: 0.015919 ns, bank_id_q[1]$_DFF_P_/QN to u_op_queue.g_entry[10].u_entry_gate.u_cell/ENA
         slack  hold/func/FF: 0.006177 ns, op_data[320] to op_data_q[320]$_DFF_P_/D
         ir     drop/VDD: 0.64814 % (at most 1), drop/VSS: 0.58786 % (at most 1)
         goals  period_ns: 0.952 (at most 0.9524), cells_touched: 51 (at most 1347)
   VB7   frozen ports, logic, clock_tree, pins, pin_order, outline: 0 changes each
         slack  setup/func/SS: 0.012148 ns, mwr_ready to u_drain.gather_line[152]$_DFFE_PP_/D
         slack  min_period/func/SS: 0.006666 ns, u_bank0/clk
         slack  hold/func/FF: 0.011315 ns, u_response.g_slot[3].addr_q[123]$_DFF_P_/QN to u_response.g_slot[2].addr_q[161]$_DFF_P_/SI
         ir     drop/VDD: 0.96286 % (at most 1.5), drop/VSS: 1.0856 % (at most 1.5)
         goals  period_ns: 0.952 (at most 0.9524), cells_touched: 236 (at most 5546)
         figures: ... power_mw=452.18 period_ns=0.952 setup_slack_ns=0.012148 hold_slack_ns=0.011315 ...

4. Own checks
=============

.. table:: Own checks of the run

   ============================ ================================================
   Check                        Result
   ============================ ================================================
   floorplan, bank / top        17 of 17 / 21 of 21 items pass
   scan shift, bank             4 chains, 17,839 bits in 6,679 shifts, pass
   scan shift, top              40 chains, 245,839 bits in 8,413 shifts, pass
   scan shift, bad inputs       a stage out of shift and a cut chain, each
                                refused
   four-state, RTL and netlists 0 errors in 9,469 checks, three runs
   four-state, bad input        1,240 errors, failed as expected
   flat timing, A (FL13)        +29.5 ps setup at SS, +6.1 ps hold at SS,
                                +9.2 ps hold at FF
   flat timing, bad inputs      3 cases, each rejected
   targets, revision A          6 passed, 0 failed, 2 open and listed as pending
   bad-input cases              floorplan and targets, 0 cases amiss
   hand-off read-back, A        both levels pass
   hand-off read-back, damaged  4 cases, each failed as expected
   flat timing, B (FL14)        +6.7 ps setup at SS, +5.5 ps hold at SS,
                                +9.2 ps hold at FF
   scan shift, revision B       bank and top pass, as at revision A
   targets, revision B          8 passed, 0 failed, 2 open and listed as pending
   hand-off read-back, B        both levels pass
   ============================ ================================================

The target script printed at revision A:

.. code-block:: text

   PASS slvt_bank 0.00% <=28.00%
   PASS slvt_top 11.93% <=28.00%
   PASS slvt_all 4.08% <=28.00%
   PASS ir_bank VDD:0.624%,VSS:0.566% <=1.000%
   PASS ir_top VDD:0.917%,VSS:1.034% <=1.500%
   PASS ir_total VDD:1.541%,VSS:1.600% <=2.500%
   OPEN clk_skew_bank 35.3ps <=30.0ps
   OPEN clk_skew_across slow:78.6ps,fast:43.3ps <=30.0ps
   revision A: 6 passed, 0 failed, 2 open and listed as pending, 8 without a stated target

and at revision B:

.. code-block:: text

   PASS slvt_bank 0.00% <=28.00%
   PASS slvt_top 11.94% <=28.00%
   PASS slvt_all 4.09% <=28.00%
   PASS ir_bank VDD:0.648%,VSS:0.588% <=1.000%
   PASS ir_top VDD:0.963%,VSS:1.086% <=1.500%
   PASS ir_total VDD:1.611%,VSS:1.673% <=2.500%
   OPEN clk_skew_bank 35.3ps <=30.0ps
   OPEN clk_skew_across slow:78.6ps,fast:43.3ps <=30.0ps
   PASS eco_touched_bank 47(0.14%),swaps:0 <=1347,swaps:0
     eco_touched_bank: added 0, removed 0, resized 9, moved 42, pins rewired 0, pins swapped 0
   PASS eco_touched_top 240(0.17%),swaps:0 <=5546,swaps:0
     eco_touched_top: added 18, removed 0, resized 177, moved 41, pins rewired 13, pins swapped 0
   revision B: 8 passed, 0 failed, 2 open and listed as pending, 8 without a stated target

5. What the run does not show
=============================

* The design is not signed off: the bank's tree skew (35.3 ps), the skew
  across the levels (78.6 ps at SS, 43.3 ps at FF) and the top's global
  route (3 tracks of overflow) stay missed, each listed in
  ``signoff/pending``. The target script passes them as open only because
  their figures are no worse than the pending rows'.
* The lock check did not compare (see above). ``signoff lock`` on the
  working tree, whose limit files equal those of ``67ee01a``, ends in LOCK
  PASS (0 of 4 locked files missing or changed).
* Sign-off's release bars (``--release``) were not run.
* The power and drop figures rest on the bench's present workload, whose
  one-bank streams lower the activity (``r23_revision_b_again.rst``).
