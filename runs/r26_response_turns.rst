.. ===========================================================================
.. r26_response_turns.rst : turns of the response port, and the whole run
..                          of the bench that checks them
.. ===========================================================================

==============================================================
Runs M3, M4, B18, V18, BB8 and VB8: turns of the response port
==============================================================

1. The fault
============

In ``occ_response``, one register, ``prefer_status``, chooses between a
waiting status flit and a waiting read flit. It is cleared when a status
flit is loaded into the port register and set when a stamp or data flit
is. A fault that never sets it (the constant 1 of that assignment made 0)
gives every read flit priority over every status flit, so that a status
flit waits until no read flit is left. Section 7.3 of the interface
specification says that status and read flits alternate when both wait,
so the fault breaks a stated rule at the ports of ``occ_validator``.

The bench of ``35fa45a`` passed with the fault in place. Every response
flit was compared with the reference model, which allows any order of
status and read flits at flit boundaries, and no part of the bench
compared the order with the rule of alternation. The RTL is unchanged.

2. The new check
================

Commit ``ec5443d`` adds a part at the end of the bench's run ``reads``,
done twice:

* ``trsp_ready`` is held low. An eight-line read batch (one line in each
  bank) and four one-line write batches are sent, the read first in one
  pass and last in the other, 100 cycles apart. After the last flit is
  accepted the bench waits 200 cycles more, far beyond the decision
  latency of section 7.2, so that every status flit and the read's stamp
  wait at the port.
* The bench checks that the flit held at the port through the stall is
  the read's stamp in the first pass and a status flit in the second.
* ``trsp_ready`` then stays high. Until the last of the four status flits
  has passed, a read flit (stamp or data) that follows another read flit
  fails the run. At the end all four status flits must have passed, and
  at least three read flits must have passed while a status flit waited,
  so that the check cannot pass on a stream that never put the two kinds
  side by side.

The check was seen to fail on the faulty RTL and to pass on the unchanged
RTL, under both the project's simulator and the sign-off command's bench
check:

.. table:: Runs of the new part

   ============================= ==================== ============================================
   Run                           RTL                  Result
   ============================= ==================== ============================================
   simulator, run ``reads``,     unchanged            pass; orders ``TSDSDSDSDDDDD`` and
   seed 1                                             ``STSDSDSDDDDDD`` (T stamp, D data,
                                                      S status)
   simulator, run ``reads``,     fault                fails at the second flit after the stall
   seed 1                                             (order ``TD``), and at each read flit
                                                      after it while the status flits wait
   simulator, run ``reads``,     fault                passes
   seed 1, bench of ``35fa45a``
   M4: sign-off command with     fault, on a scratch  bench 15 of 16 items; run ``reads`` fails
   ``--only`` lock, design and   copy of ``ec5443d``  as above, the other eleven runs pass
   bench
   M3: sign-off command with     unchanged            PASS: bench 16 of 16, coverage 3 of 3,
   ``--only`` lock, design,                           mutants 2 of 2 items
   bench, coverage and mutants
   ============================= ==================== ============================================

M3 ran on the working tree with the content of ``ec5443d``. Its mutant
draw is the sign-off command's own and did not include this fault; its six
survivors are the six listed before (9, 16, 22, 90, 96 and 97), and CI on
a clean clone of ``ec5443d`` printed the same verdicts and survivors.

3. The whole run
================

Since the bench runs again in sign-off's gate-level check, on the
synthesized and the final netlists, commit ``ec5443d`` was
cloned into a new folder, ``build`` was made a link to an empty folder,
and ``make signoff`` was started once, as in ``r24_release_run.rst``. It
ran to its end and exited with status 0. The ends below are the times of
each step's last file.

.. table:: Steps of the run (UTC, 26 December)

   ================================================= =========== ===========
   Step                                              Ended       Minutes
   ================================================= =========== ===========
   ``make all``: synthesis, both levels and          18:32       18
   revisions to GDS, views, hand-off folders,
   pictures
   B18, the bank's whole run (eight threads)         18:50       18
   floorplan checks of both levels                   18:50       0
   V18, the top's whole run (eight threads)          20:40       110
   scan shift and four-state                         20:41       1
   flat timing (FL15)                                20:44       3
   target script at revision A, bad-input cases of   20:49       5
   the own checks, hand-off read-back at revision A
   BB8, the bank's whole run at revision B (four     21:20       31
   threads)
   VB8, the top's whole run at revision B (eight     23:05       105      
   threads)
   flat timing (FL16), scan shift, target script     23:09       4        
   and hand-off read-back at revision B
   ================================================= =========== ===========

The whole recipe took 294 minutes (18:14 to 23:09). CI ran on a second
clean clone of the same commit during ``make all`` (section 2), and no
other job ran after 18:30.

4. Layouts and verdicts
=======================

``make all`` built both levels and both revisions again. Each final DEF
has the checksum of the one that B17, V17, BB7 and VB7 judged, the ECO's
hook counted 47 of 33,697 bank instances touched (0.14%) and 240 of
138,673 at the top (0.17%), and the pictures that ``make pictures`` drew
equal the committed ones byte for byte.

.. table:: Final DEF checksums (first 12 digits)

   ===================== ============== ===============
   Layout                This build     Judged by
   ===================== ============== ===============
   R5, bank              c3453ab79756   B18
   T29, top              8a555dbdd987   V18
   E7, bank, revision B  ec611583e7b5   BB8
   E8, top, revision B   666297df77aa   VB8
   ===================== ============== ===============

.. code-block:: text

   SIGNOFF PASS occ_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_validator: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS occ_bank_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS occ_validator_revb: 30 passed; not applicable: lock, antenna, rebuilt, faults

The gate-level check ran every bench run of the top, ``reads`` with the
new part among them, on the top's synthesized and final netlists, each
from three random starts and from all ones (24 of 24 items in V18 and in
VB8). The lock check had nothing to compare, because
the locked limits are not beside a clean checkout. Each run's record
check compared its figures with the committed record file and passed.
Excerpts of the reports, each equal to the same figure of B17, V17, BB7
and VB7:

.. code-block:: text

   B18   slack  setup/func/SS: 0.042373 ns, bank_id_q[1]$_DFF_P_/QN to u_lock_table.installed$_DFF_P_/D
         slack  hold/func/FF: 0.006859 ns, op_data[320] to op_data_q[320]$_DFF_P_/D
         ir     drop/VDD: 0.624 % (at most 1), drop/VSS: 0.566 % (at most 1)
         mutants: 2 of 2 items; survivors 5 and 97 of the bank's draw
   V18   slack  setup/func/SS: 0.02542 ns, treq_data[40] to u_ingress.skid_entry_n[610]$_DFFE_PP_/D
         slack  min_period/func/SS: 0.030738 ns, u_bank0/clk
         slack  hold/func/FF: 0.011316 ns, u_response.g_slot[3].addr_q[123]$_DFF_P_/QN to u_response.g_slot[2].addr_q[161]$_DFF_P_/SI
         ir     drop/VDD: 0.91657 % (at most 1.5), drop/VSS: 1.0336 % (at most 1.5)
         gatesim: synth/test=reads and final/test=reads: passes from seed1, seed2, seed3, ones
         figures: ... power_mw=435.4 period_ns=1 setup_slack_ns=0.02542 hold_slack_ns=0.011316 ...
   BB8   frozen ports, logic, clock_tree, pins, pin_order, outline: 0 changes each
         slack  setup/func/SS: 0.015919 ns, bank_id_q[1]$_DFF_P_/QN to u_op_queue.g_entry[10].u_entry_gate.u_cell/ENA
         slack  hold/func/FF: 0.006177 ns, op_data[320] to op_data_q[320]$_DFF_P_/D
         ir     drop/VDD: 0.64814 % (at most 1), drop/VSS: 0.58786 % (at most 1)
         goals  period_ns: 0.952 (at most 0.9524), cells_touched: 51 (at most 1347)
   VB8   frozen ports, logic, clock_tree, pins, pin_order, outline: 0 changes each
         slack  setup/func/SS: 0.012148 ns, mwr_ready to u_drain.gather_line[152]$_DFFE_PP_/D
         slack  min_period/func/SS: 0.006666 ns, u_bank0/clk
         slack  hold/func/FF: 0.011315 ns, u_response.g_slot[3].addr_q[123]$_DFF_P_/QN to u_response.g_slot[2].addr_q[161]$_DFF_P_/SI
         ir     drop/VDD: 0.96286 % (at most 1.5), drop/VSS: 1.0856 % (at most 1.5)
         goals  period_ns: 0.952 (at most 0.9524), cells_touched: 236 (at most 5546)
         gatesim: synth/test=reads and final/test=reads: passes from seed1, seed2, seed3, ones
         figures: ... power_mw=452.18 period_ns=0.952 setup_slack_ns=0.012148 hold_slack_ns=0.011315 ...

5. Own checks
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
   flat timing, A (FL15)        +29.5 ps setup at SS, +6.1 ps hold at SS,
                                +9.2 ps hold at FF
   flat timing, bad inputs      3 cases, each rejected
   targets, revision A          6 passed, 0 failed, 2 open and listed as pending
   bad-input cases              floorplan and targets, 0 cases amiss
   hand-off read-back, A        both levels pass
   hand-off read-back, damaged  4 cases, each failed as expected
   flat timing, B (FL16)        +6.7 ps setup at SS, +5.5 ps hold at SS,
                                +9.2 ps hold at FF
   scan shift, revision B       bank and top pass, as at revision A
   targets, revision B          8 passed, 0 failed, 2 open and listed as pending
   hand-off read-back, B        both levels pass
   ============================ ================================================

The target script printed the same lines as in ``r24_release_run.rst``
at both revisions, the two skew targets open at 35.3 ps and at 78.6 ps
(SS) and 43.3 ps (FF):

.. code-block:: text

   revision A
   OPEN clk_skew_bank 35.3ps <=30.0ps
   OPEN clk_skew_across slow:78.6ps,fast:43.3ps <=30.0ps
   revision A: 6 passed, 0 failed, 2 open and listed as pending, 8 without a stated target
   revision B
   OPEN clk_skew_bank 35.3ps <=30.0ps
   OPEN clk_skew_across slow:78.6ps,fast:43.3ps <=30.0ps
   PASS eco_touched_bank 47(0.14%),swaps:0 <=1347,swaps:0
   PASS eco_touched_top 240(0.17%),swaps:0 <=5546,swaps:0
   revision B: 8 passed, 0 failed, 2 open and listed as pending, 8 without a stated target

6. What these runs do not show
==============================

* The new part judges the port's turns only in the two directed passes
  of run ``reads``: four status flits beside one eight-line read batch,
  with ``trsp_ready`` high in every cycle after the stall. No check watches
  the turns in the random runs, where the bench cannot tell from the
  ports alone whether a status flit waits.
* Sign-off's mutant draw is its own, and no run here draws this fault;
  the fault was put in by hand, in M4 only.
* The design is not signed off: the bank's tree skew (35.3 ps), the skew
  across the levels (78.6 ps at SS, 43.3 ps at FF) and the top's global
  route (3 tracks of overflow) stay missed, each listed in
  ``signoff/pending``.
* The lock check did not compare in the clean checkout. ``signoff lock``
  on the working tree, whose limit files equal those of ``ec5443d``, ends
  in LOCK PASS (0 of 4 locked files missing or changed). Sign-off's
  release bars (``--release``) were not run.
