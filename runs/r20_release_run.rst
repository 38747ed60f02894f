.. ===========================================================================
.. r20_release_run.rst : whole make signoff of commit faa8c46
.. ===========================================================================

================================================================
Runs B11, V11, BB5 and VB5: the release run of commit faa8c46
================================================================

1. The run
==========

Commit ``faa8c46`` is ``22ce539`` with the mended recipe of ``279f029``
(the target script takes ``signoff/pending``), the flat comparison keys of
``bcd74d4`` and documents. Its layout scripts, constraints, RTL and bench
are those of ``22ce539``. It was cloned into a new folder, ``build`` was
made a link to an empty folder, and ``make signoff`` was started once. It
ran to its end and exited with status 0. The steps and their times are
listed below.

.. table:: Steps of the release run (UTC, 24 and 25 December)

   ================================================= =========== ===========
   Step                                              Ended       Minutes
   ================================================= =========== ===========
   ``make all``: both levels and revisions to GDS,   20:44       15
   views, hand-off folders, pictures
   B11, the bank's whole run                         21:04       19
   floorplan checks of both levels                   21:04       0
   V11, the top's whole run                          22:42       98
   scan shift, four-state and flat timing checks     22:45       3
   target script (``checks/targets_check.py``)       22:45       0
   bad-input cases of the own checks                 22:47       2
   hand-off read-back, revision A, damaged folders   22:50       3
   BB5, the bank's whole run at revision B           23:15       25
   VB5, the top's whole run at revision B            00:55       100
   flat timing and scan shift at revision B          00:58       3
   hand-off read-back, revision B                    00:58       1
   ================================================= =========== ===========

The whole recipe took 269 minutes (20:29 to 00:59). The bank's runs used
four or eight threads and the top's eight. Other jobs of four threads
ran beside it from 20:50 to 23:19 (``r21_bank_clock_balance.rst``) and
CI's test command from 23:21 to 23:35, on a machine with 15 cores.

2. Layouts
==========

The clean build made the same layouts as the earlier builds. The final DEF
of each level and revision has the checksum of the one that B10, V10, BB4
and VB4 judged. The GDS files differ in their checksums, because each
stream is written anew, and these runs judged the new files.

.. table:: Final DEF checksums (first 12 digits)

   ===================== ============== ============== ===============
   Layout                Earlier build  Release build  Judged by
   ===================== ============== ============== ===============
   R5, bank              c3453ab79756   c3453ab79756   B11
   T29, top              8a555dbdd987   8a555dbdd987   V11
   E2, bank, revision B  3300d6670a63   3300d6670a63   BB5
   E6, top, revision B   b00df79e8154   b00df79e8154   VB5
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
beside a clean checkout in a folder of its own. ``signoff lock`` on the
working tree, whose ``signoff`` folder holds the release's files and one
more configuration, ends in LOCK PASS (0 of 2 locked files missing or
changed).

The figures are listed below with those of the runs of ``22ce539``.

.. table:: Figures of the release run

   ================================ ============== ============== ==============
   Figure                           B11            V11            Earlier
   ================================ ============== ============== ==============
   Setup, ``func``, SS (ps)         +42.4          +25.4          B10, V10 equal
   Hold, ``func``, FF (ps)          +6.9           +11.3          B10, V10 equal
   Setup, ``shift``, SS (ps)        +3,197.1       +2,932.3       B10, V10 equal
   Drop, VDD / VSS (%)              0.624 / 0.566  1.256 / 1.214  B10, V10 equal
   Power, typical (mW)              49.0           459.0          B10, V10 equal
   Die (um2)                        15,950.1       252,888.5      B10, V10 equal
   Tree skew (ps)                   35.3           46.5           B10, V10 equal
   Worst slew against limit (ns)    0.197 / 0.32   0.242 / 0.276  B10, V10 equal
   DRC, LVS, routing                clean          clean          B10, V10 equal
   ================================ ============== ============== ==============

The figures of revision B are listed below in the same way.

.. table:: Figures of the release run, revision B

   ================================ ============== ============== ==============
   Figure                           BB5            VB5            Earlier
   ================================ ============== ============== ==============
   Setup, ``func``, SS (ps)         +12.3          +11.3          BB4, VB4 equal
   Hold, ``func``, FF (ps)          +6.2           +11.3          BB4, VB4 equal
   Drop, VDD / VSS (%)              0.648 / 0.588  1.320 / 1.275  BB4, VB4 equal
   Power, typical (mW)              50.8           477.0          BB4, VB4 equal
   DRC, LVS, routing, frozen        clean, pass    clean, pass    BB4, VB4 equal
   ================================ ============== ============== ==============

4. Own checks
=============

The project's own checks gave the results below.

.. table:: Own checks of the release run

   ============================ ================================================
   Check                        Result
   ============================ ================================================
   floorplan, bank / top        17 of 17 / 21 of 21 items pass
   scan shift, bank             4 chains, 17,839 bits in 6,679 shifts, pass
   scan shift, top              40 chains, 245,839 bits in 8,413 shifts, pass
   scan shift, bad input        refused as expected
   four-state, RTL and netlists 0 errors in 9,469 checks, three runs
   four-state, bad input        1,240 errors, failed as expected
   flat timing, A (FL8)         +29.5 ps setup at SS, +6.1 ps hold (worst corner)
   flat timing, B (FL9)         +5.8 ps setup at SS, +7.3 ps hold (worst corner)
   scan shift, revision B       bank and top pass, as at revision A
   flat timing, bad inputs      3 cases, each rejected
   targets                      6 passed, 0 failed, 2 open and listed as pending
   bad-input cases              floorplan and targets, 0 cases amiss
   hand-off read-back, A and B  both levels pass
   hand-off read-back, damaged  4 cases, each failed as expected
   ============================ ================================================

The target script printed:

.. code-block:: text

   PASS slvt_bank 0.00% <=28.00%
   PASS slvt_top 11.93% <=28.00%
   PASS slvt_all 4.08% <=28.00%
   PASS ir_bank VDD:0.624%,VSS:0.566% <=1.000%
   PASS ir_top VDD:1.256%,VSS:1.214% <=1.500%
   PASS ir_total VDD:1.880%,VSS:1.780% <=2.500%
   OPEN clk_skew_bank 35.3ps <=30.0ps
   OPEN clk_skew_across slow:78.6ps,fast:43.3ps <=30.0ps
   6 passed, 0 failed, 2 open and listed as pending, 8 without a stated target

5. Hand-off read-back
=====================

The read-back of each hand-off folder against the sign-off run of the same
GDS gave the functional-mode slack below (ps), equal to that of the
release run of ``22ce539`` (``r18_release_run.rst``). Every session found
no unconstrained endpoint, and every difference lies within the tolerance
of 20 ps or 5% of the sign-off slack.

.. table:: Read-back against sign-off, ``func``

   ============== ================= ================= =================
   Level          Setup SS          Hold FF           Run
   ============== ================= ================= =================
   bank, A        30.8 / 42.4       4.9 / 6.9         B11
   top, A         23.8 / 25.4       11.5 / 11.3       V11
   bank, B        5.9 / 12.3        4.9 / 6.2         BB5
   top, B         6.4 / 11.3        11.5 / 11.3       VB5
   ============== ================= ================= =================

Each pair gives the read-back first and sign-off second.

6. Not checked
==============

* The lock check was not applicable in the clean checkout (section 3).
* Sign-off's release bars (``--release``) were run on the bank's R5 alone
  (29 checks passed, SIGNOFF PASS). The top and revision B were not run
  with them.
* The figures of the memories rest on their typical views, and the
  memories are empty cells in every GDS file.
