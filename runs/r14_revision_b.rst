.. ===========================================================================
.. r14_revision_b.rst : rebuild, the strip's M3 overflow, and revision B
.. ===========================================================================

=========================================================================
Runs R5, B7, T22, T23, E1 to E3, BB1, VB0 and VB1: revision B at 1.05 GHz
=========================================================================

1. Rebuild from a clean checkout
================================

The build folder was empty on a new machine. ``make all`` first stopped at
once, because the top's stages ask for the bank's fast view and GDS copy,
for which only the slow view had a rule. With that rule added (commit
``eaf743f``) one ``make all`` rebuilt both levels to GDS, the views and the
hand-off folder in about 10 minutes, from the same inputs as R4 and T21.
A first attempt with ``make -j2`` failed: the stock flow's make took the
job slots and ran fill before detailed routing had written its database.
The flow is run without ``-j``.

* R5, the bank: the same figures as R4.
* B7, the bank's whole sign-off run on R5 (``signoff run
  signoff/occ_bank.toml -j 4 --record``, 25 minutes): SIGNOFF PASS, 27
  passed, with the figures of B6 (setup +42.4 ps, hold +6.9 ps, 48.2 mW,
  31,707 cells, 5,455.4 um2); ``runs/signoff.csv`` was rewritten unchanged.
* T22, the top: the figures of T21, to the ps (final setup +43.3 ps and
  hold +14.7 ps by the flow, 22 tracks of first global-route overflow, no
  detailed-route violation, the same three bank pins taken by the slew
  pass with the same slews before and after).
* FL4, flat timing of T22 with R5: +30.7 ps setup and +13.1 ps hold at SS,
  +9.2 ps hold at FF, as FL3. Scan shift through all 4 bank chains and all
  40 top chains passes on the final netlists.

The hand-off folder ``build/handoff`` now holds the files of R5 and T22.
No whole sign-off run of the top was made on T22; V5 on T21 stands for
revision A.

2. The strip's M3 overflow
==========================

Cause. The 20 M3 edges that the first global route of T21 and T22 leaves
over capacity lie in columns at x = 228.6, 250.2, 283.3, 390.5, 433.8,
445.2 and 488.5 um, whose spacings are multiples of 10.8 um: the pitch of
the strip's M5 strap pairs. At each crossing of a strap with an M2 rail,
every 0.54 um, the stock connection from M2 to M5 sets a via stack whose
M3 pad spans the strap's width (a ``VIA23_1_14_36_36`` with 14 cuts and a
0.486 um M3 pad, then 9 cuts of V3 and 8 of V4), so each strap takes
about 13 M3 tracks out of the router's reach along its whole length. The
affected gcells show 7 M3 tracks against 11 or so elsewhere:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:7 usage:7 congestion:1
   bbox = (433.7700, 271.8900) - (434.3400, 272.4600)

Attempt T23 (a scratch copy of T22's inputs with ``-max_columns 2`` on the
M2 to M5 connection of the top grid, not committed). The M3 resource of
the first global route rose from 4,229,220 to 4,432,534 (4.8%), and its
overflow fell from 22 to 3 tracks (none on M3; two of the three are a
single net's one-track jog over a north bank, where no horizontal layer is
free). Detailed routing was clean and hold met (+12.3 ps), but the
placement and the tree that followed differed from T22's: hold repair
added 34,117 buffers against 25,771, input port paths picked up hold
buffers, and the final setup slack by the flow's timing fell from +43.3 to
+6.2 ps. The change was not taken: revision A is signed off on T21, and
revision B needs the setup slack of T21 (section 3). It is the fourth
attempt at the target of no overflow, and the first with a cause found;
the best figure stays 22 tracks on the signed-off layout (3 on T23).

A second finding. The repairs after the first global route reroute their
nets incrementally, and the congestion report that the stock flow writes
after them shows more edges over the adjusted capacity than the first
route: 427 for T22 (and T21), 202 for T23, all with free tracks. A fresh
global route of T22's repaired database with 100 rounds left 28 tracks
(20 on M3); one of T23's left 6. Detailed routing cleared all of them.
Earlier records gave only the first route's overflow.

3. Revision B
=============

Revision B runs ``clk`` at 1.05 GHz (952 ps), with the I/O shares of
revision A, by a timing ECO on each level's routed database after
revision A's repair. ``eco/revb/clock_period.patch`` changes the period
in copies of both functional SDC files; RTL, bench, the other constraints
and every script of revision A stay as they are. The ECO holds every clock
net and the cell that drives it, rebuilds no logic and copies no register,
and counts the instances that it adds, removes, resizes or moves. Each
level has its own sign-off configuration (``signoff/occ_bank_revb.toml``,
``signoff/occ_validator_revb.toml``) with revision A's limits and bumps, a
[frozen] table (ports, logic, clock tree, pins, pin order and outline
against revision A's final DEF) and goals of its own (period at most
0.9524 ns; in the bank each kind of change within 4% of its instances).

Bank. At 952 ps the routed bank missed setup by 17.2 ps on 3 endpoints
(the lock table's ``installed`` register and the op queue's entry gates).

* E1 (trial): the repair met setup with 8 resized cells and 2 pin swaps,
  and then padded 1,444 ends that met hold narrowly with 1,003 buffers at
  the hold margin of revision A (8 ps): 1,032 of 33,697 instances touched
  (3.06%). Hold does not depend on the period, so the ECO's hold margin
  was set just under zero, which repairs only ends that the ECO breaks.
* E2 (commit ``414017d``): 8 resized (3 up, 3 down, 2 threshold swaps) and
  25 moved by legalization, 4 of them both, none added or removed: 29 of
  33,697 instances touched (0.09%). Flow: setup +5.9 ps, hold +8.2 ps.
* BB1, the whole sign-off run of revision B's bank (``signoff run
  signoff/occ_bank_revb.toml -j 4 --record``): SIGNOFF PASS, 29 passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   figures: ... power_mw=50.003 period_ns=0.952 setup_slack_ns=0.012283 hold_slack_ns=0.006177 ...
   SIGNOFF PASS occ_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's frozen figures equal the ECO's count: cells added 0, removed 0,
resized 8, moved 25, nets rerouted 137.

Top. With the bank views of E2, the routed top missed setup by 3.4 ps on
5 endpoints (the ingress's hash stage).

* E3: the limit repair resized 15 cells and the setup repair 12 (9 of them
  threshold swaps) with one pin swap; later rounds gained nothing and were
  undone. 4 added, 27 resized and 27 moved (4 of them both): 54 of
  131,444 instances touched (0.04%).
  Flow: setup +5.9 ps, hold +14.7 ps.
* VB0 (``--only frozen,slack,electrical``, its own folder): frozen 6 of 6,
  electrical 13 of 13 and slack 42 of 42 pass, with setup +12.0 ps and
  hold +14.3 ps.
* Flat timing of E3 with E2, with revision B's constraints at the top:
  setup +5.8 ps and hold +12.4 ps at SS, hold +9.2 ps at FF (functional
  mode); the shift mode meets at both corners. Scan shift through all 4
  bank chains and all 40 top chains passes on revision B's netlists.

VB1, the whole sign-off run of revision B's top (``signoff run
signoff/occ_validator_revb.toml -j 8 --record`` on E3 after BB1, about 94
minutes): SIGNOFF PASS, 30 checks passed, none pending.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 534 s
   PASS  electrical   13 of 13 items passed, 996 s
         slew/func/SS: 0 pins over; worst u_bank3/op_data[260] 0.2654 ns (at most 0.2749)
   PASS  slack        42 of 42 items passed, 1005 s
         setup/func/SS: 0.011966 ns, u_ingress.skid_entry_n[111]$_DFFE_PP_/QN to u_ingress.hash_need_lock[19]$_DFF_P_/D
         hold/func/FF: 0.014273 ns, u_response.trsp_data_n[30]$_DFF_P_/QN to u_response.trsp_data_n[120]$_DFF_P_/SI
         min_period/func/SS: 0.005819 ns, u_bank0/clk
   PASS  ir           2 of 2 items passed, 1733 s
         drop/VDD: 0.91586 % (at most 1.5), 6.41 mV at u_bank0 (195.156, 185.577)
         drop/VSS: 0.98814 % (at most 1.5), 6.92 mV at u_bank5 (492.372, 57.753)
   PASS  drc          3 of 3 items passed, 5418 s
   PASS  levels       1 of 1 items passed
         occ_bank: build/signoff/occ_bank_revb/report.json says PASS
   PASS  goals        2 of 2 items passed
   figures: ... power_mw=462.84 period_ns=0.952 setup_slack_ns=0.011966 hold_slack_ns=0.014273 ...
   SIGNOFF PASS occ_validator_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off's frozen figures equal the ECO's count: cells added 4, removed 0,
resized 27, moved 27, nets rerouted 173. The power of 462.8 mW holds the
eight banks' 50.0 mW each from BB1. The smallest margin of the run is the
banks' minimum period at their clock pins, 5.8 ps at SS: the bank's slow
view gives the clock pin a minimum period of 946.2 ps, the period less the
slack of the bank's own worst internal path by the flow's timing (969.3 ps
in revision A's view). Sign-off judged that path inside the bank at
+12.3 ps in BB1.

Targets script on VB1, BB1 and the flat run of E3 with E2: SLVT share 0%
in the bank, 9.46% at the top, 3.12% in all; drops of the bank (0.65%
VDD, 0.59% VSS), of the top (0.92%, 0.99%) and both added (1.56%, 1.58%)
pass. The bank's tree skew (35.3 ps) and the skew over every register of
both levels (71.7 ps at SS, 42.5 ps at FF) miss their 30 ps, as in
revision A, since the ECO leaves both trees as they were.

4. Rebuild check and the bank's surviving mutants
=================================================

A clean clone of ``b108055`` built with one ``make all`` (11 minutes 53
seconds) gave both levels of both revisions again: the final DEF files,
the final netlists and the Liberty views equal those of R5, T22, E2 and E3
byte for byte. The GDS files differ in their bytes, as every stream does
(``README.rst``), so a level's sign-off run after a rebuild judges its
new GDS file.

The bank's own mutant draw (B7 and BB1) left four mutants alive, which no
record had answered: 5 (the clock of one staging slot's address gate
inverted), 21 (the owner compare of lock entry 19 stuck at 1), 26 (the
write flag of lock entry 28 set by a second read-set lookup of the own
stripe) and 97 (the drain's choice between its own and the south buffer's
line inverted). The bench's contention run now ends with a part that
puts a stripe locked by an undecided batch into each of lock entries 0 to
29 of every bank, behind fillers whose lines wait on ``mwr_``, and sends a
second writer of that stripe right behind the first. The interface
specification (section 7.3) allows the second batch either outcome that
close behind, so the bench takes both, and its model checks that a commit
sees the first batch's result. A second part locks stripes twice in one read set behind the same
fillers, and checks that the batch commits, the versions stay and the
locks end at the decision. A first version of the whole part ran as a
thirteenth bench run, which CI's design check refused (at most 12), and a
first version asserted stripe held for the second writer, which is more
than the specification promises; both were changed. On a copy of the RTL
with mutant 21 written in by hand, the contention run fails (``status tag
18fa: word 0 is 22, expected 23``), and passes with the bench before the
change. With one doubled stripe a batch, the doubled read went to entries
26, 27 and 29 of bank 0 but never to 28, where mutant 26 lies: the lock
table offers its next two free entries from pointers that it fills ahead,
so the entry that a lookup takes follows the filler count only roughly.
With three doubled stripes a batch (commit ``da42a6c``) the doubled reads
reached 30 of the 32 entries of every bank (all but 27 and 30, seen by a
print in a scratch copy of the RTL), and a hand-written copy of mutant 26
in entry 28 fails the run (``read tag 1d21 line 0 (stripe 3360): stamp
56, expected 0``).

The bank's mutant run on the changed bench (``signoff run
signoff/occ_bank.toml -j 4 --only bench,coverage,mutants``, commit
``da42a6c``) catches 29 of 30 of its whole draw (27 in BB1) and 19 of 20
of its control draw: numbers 21 and 26 are caught, and 5 and 97 survive.
They have no answer yet. The first reading of 5 is that the address
register behind that gate takes its value half a cycle early and is read
only cycles later; of 97, that it changes only the order of a bank's own
lines and the south buffer's lines on ``mwr_``, which are of different
stripes. Neither was shown.

Not run: a whole sign-off run of the top on T22 (V5 on T21 stands for
revision A), and any layout with T23's via change beyond its own flow.
