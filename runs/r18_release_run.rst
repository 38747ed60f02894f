.. ===========================================================================
.. r18_release_run.rst : sign-off of commit 22ce539 from a clean checkout
.. ===========================================================================

==============================================================
Runs B10, V10, BB4 and VB4: the release run of commit 22ce539
==============================================================

1. The run
==========

Commit ``22ce539`` holds the hand-off folders with their read-back, the
integration datasheet and every layout script of R5, T29, E2 and E6. It
was cloned into a new folder, ``build`` was made a link to an empty
folder, and ``make signoff`` was started once, with eight threads for each
whole sign-off run but revision B's bank (four). The steps and their
times are listed below.

.. table:: Steps of the release run (UTC, 24 December)

   ================================================= =========== ===========
   Step                                              Ended       Minutes
   ================================================= =========== ===========
   ``make all``: both levels and revisions to GDS,   15:37       16
   views, hand-off folders, pictures
   B10, the bank's whole run                         15:55       18
   floorplan checks of both levels                   15:56       1
   V10, the top's whole run                          17:35       99
   scan shift, four-state and flat timing checks     17:39       4
   target script (``checks/targets_check.py``)       17:39       0
   bad-input cases of the own checks                 17:51       4
   hand-off read-back, revision A, damaged folders   17:52       1
   BB4, the bank's whole run at revision B           18:21       29
   VB4, the top's whole run at revision B            19:58       97
   flat timing and scan shift at revision B          20:01       3
   hand-off read-back, revision B                    20:01       1
   ================================================= =========== ===========

``make signoff`` stopped at the target script. The script exits with
status 1 on any missed target, and two targets that ``signoff/pending``
lists as open were missed as before: the bank's tree skew (35.3 ps) and
the skew across the levels (78.6 ps at SS, 43.3 ps at FF), against 30 ps.
The recipe had not been run whole before, so the fault had not shown. The
rest of the recipe was then run in the same checkout, unchanged, in its
own order: ``make check-cases``, ``make handoff-readback
handoff-readback-fail-case``, ``make revb-signoff`` and ``make
handoff-readback-revb``. Commit ``279f029`` gives the target script the
pending list, so that a listed miss prints ``OPEN`` and the recipe goes
on. So this run is not one whole ``make signoff``, and a run of the
mended recipe from a clean checkout is still to be made.

2. Layouts
==========

The clean build made the same layouts as before. The final DEF of each
level and revision has the checksum of the one that B9, V9, BB3 and VB3
judged, and so have both synthesized netlists. Global routing of the top
again left 3 tracks of overflow. The GDS files differ in their checksums,
because each stream is written anew, and these runs judged the new files.

.. table:: Final DEF checksums (first 12 digits)

   ===================== ============== ============== ===============
   Layout                Earlier build  Release build  Judged by
   ===================== ============== ============== ===============
   R5, bank              c3453ab79756   c3453ab79756   B10
   T29, top              8a555dbdd987   8a555dbdd987   V10
   E2, bank, revision B  3300d6670a63   3300d6670a63   BB4
   E6, top, revision B   b00df79e8154   b00df79e8154   VB4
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
working tree, whose ``signoff`` folder equals that of ``22ce539``, ends in
LOCK PASS (0 of 2 locked files missing or changed).

The figures are listed below, with those of the earlier runs on the same
layouts.

.. table:: Figures of the release run

   ================================ ============== ============== ==============
   Figure                           B10            V10            Earlier
   ================================ ============== ============== ==============
   Setup, ``func``, SS (ps)         +42.4          +25.4          B9, V9 equal
   Hold, ``func``, FF (ps)          +6.9           +11.3          B9, V9 equal
   Setup, ``shift``, SS (ps)        +3,197.1       +2,932.3       B9, V9 equal
   Drop, VDD / VSS (%)              0.624 / 0.566  1.256 / 1.214  B9, V9 equal
   Power, typical (mW)              49.0           459.0          B9, V9 equal
   Die (um2)                        15,950.1       252,888.5      B9, V9 equal
   Tree skew (ps)                   35.3           46.5           B9, V9 equal
   Port register skew (ps)          8.5            20.0           B9, V9 equal
   Worst slew against limit (ns)    0.197 / 0.32   0.242 / 0.276  B9, V9 equal
   DRC, LVS, routing                clean          clean          B9, V9 equal
   ================================ ============== ============== ==============

The figures of revision B are listed below in the same way.

.. table:: Figures of the release run, revision B

   ================================ ============== ============== ==============
   Figure                           BB4            VB4            Earlier
   ================================ ============== ============== ==============
   Setup, ``func``, SS (ps)         +12.3          +11.3          BB3, VB3 equal
   Hold, ``func``, FF (ps)          +6.2           +11.3          BB3, VB3 equal
   Drop, VDD / VSS (%)              0.648 / 0.588  1.320 / 1.275  BB3, VB3 equal
   Power, typical (mW)              50.8           477.0          BB3, VB3 equal
   Frozen to revision A             0 changes      0 changes      BB3, VB3 equal
   DRC, LVS, routing                clean          clean          BB3, VB3 equal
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
   flat timing, A (FL6)         +29.5 ps setup at SS, +6.1 ps hold (worst corner)
   flat timing, B (FL7)         +5.8 ps setup at SS, +7.3 ps hold (worst corner)
   scan shift, revision B       bank and top pass, as at revision A
   flat timing, bad inputs      3 cases, each rejected
   targets                      6 passed, 2 failed (the listed skew targets)
   bad-input cases              floorplan and targets, 0 cases amiss
   hand-off read-back, A and B  both levels pass
   hand-off read-back, damaged  4 cases, each failed as expected
   ============================ ================================================

5. Hand-off read-back
=====================

The read-back of each hand-off folder against the sign-off run of the same
GDS gave the functional-mode slack below (ps). Every session found no
unconstrained endpoint, and every difference lies within the tolerance of
20 ps or 5% of the sign-off slack. The ``shift`` sessions differ by up to
126 ps on the top's 2.9 ns of setup slack, within 146.6 ps.

.. table:: Read-back against sign-off, ``func``

   ============== ================= ================= =================
   Level          Setup SS          Hold FF           Run
   ============== ================= ================= =================
   bank, A        30.8 / 42.4       4.9 / 6.9         B10
   top, A         23.8 / 25.4       11.5 / 11.3       V10
   bank, B        5.9 / 12.3        4.9 / 6.2         BB4
   top, B         6.4 / 11.3        11.5 / 11.3       VB4
   ============== ================= ================= =================

Each pair gives the read-back first and sign-off second. The hand-off SPEF
is the flow's extraction and sign-off extracts its own, and the two take
another port register as the reference of the port budgets.

6. Not checked
==============

* ``make signoff`` was not run whole, as section 1 gives. The mended
  recipe was run whole from a clean checkout of ``faa8c46`` afterwards
  (``r20_release_run.rst``).
* The lock check was not applicable in the clean checkout (section 3).
* Sign-off's release bars (``--release``) were run on the bank's R5 alone,
  from the working tree before ``22ce539`` with the same bank inputs: 29
  checks passed, SIGNOFF PASS. The top and revision B were not run with
  them.
* The figures of the memories rest on their typical views, and the
  memories are empty cells in every GDS file.
