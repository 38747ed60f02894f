.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

=========================================
OCC commit validator: implementation runs
=========================================

Each run that decided something has a record in this folder. The table
below lists every run with the stage it reached and its main figures.
The commit is the tree that the run built from. Runs G1 to F1 ran on the
RTL of ``bef195e`` with intermediate layout scripts, which their records
describe; R2 and F2 match commit ``9f40d07``. Slack is at the slow corner
in the ``func`` mode, in ps, and hold is at the worst corner. Cells are the
level's own standard cells, and area is the cell area without macros.
Overflow and DRC count are left blank for runs that stopped before global
or detailed routing. T8 ran the trunk of ``b9a8fab`` with early stage
scripts, and its figures are those after the tree's repair. T14 to T17 ran
on intermediate states of the scripts that ``1ad42c3`` holds
(``r11_top_signoff.rst``). A flow figure of "met" means no negative slack
by the flow's own timing. V1 was stopped in DRC, so it wrote no report and
its figures are those that it printed. V2 ran twenty checks with
``--only`` on the layout of T18, without DRC, LVS, gate-level simulation,
mutants and goals. Bench run B1 (RTL of ``8f40ee9``, ``--only bench``)
and the flat timing run FL1 (layouts T18 and R4) are not layout runs and
have no row, nor has FL2 (layouts T20 and R4). V3 ran ``--only power,ir``
on T19. V4 is the top's first whole sign-off run that ended. B6 is the
bank's whole run on its GDS file as streamed again from R4 (the bank's
inputs in ``a0d447a`` are those of ``1ad42c3``), and V5 the
top's whole run after it, the first to end in SIGNOFF PASS; FL3 (T21 and
R4) is a flat timing run and has no row. B9, V9, BB3 and VB3 are the whole runs of
both levels and revisions on the same layouts (R5, T29, E2, E6) with the
outline in the limits as a goal on die area; r17 counts the added cells
of T29 and makes no layout. B10, V10, BB4 and VB4 are the release run of
``22ce539`` from a clean checkout, on layouts equal to R5, T29, E2 and E6,
and FL6 and FL7 its flat timing runs at revisions A and B
(``r18_release_run.rst``). B11, V11, BB5 and VB5 are the release run of
``faa8c46``, one whole ``make signoff`` from a clean checkout, on the
same layouts, and FL8 and FL9 its flat timing runs
(``r20_release_run.rst``). R6 to R8 are bank layouts, and T30 the top on R7, made on scratch copies of
``6f9a4d7`` and ``a3653a9`` with changes to the bank's clock tree scripts
that are not committed (``r19_bank_skew.rst``), judged only by sign-off
runs with ``--only``; their rows give the flow's figures. R9 is the
bank's tree evened out by ECO on R5's routed database (``aa5976f``), B12
a run of nine checks with ``--only`` on it, and V12 a run of
``--only slack,clocks,electrical`` on T29 with R9's views; FL10 (T29 and
R9) has no row (``r21_bank_clock_balance.rst``). B13, the bench check of
the four configurations with ``--only bench`` on ``4ba471a``, is not a
layout run and has no row (``r22_one_bank_rate.rst``). E7 and E8 are
revision B's ECO again on R5 and T29 with no pin swaps, BB6 and VB6 their
whole runs, B14 and B16 the bank's whole runs on R5 after the bench's
change (B14 failed its record check on power alone), and V16 the top's
whole run on T29, which recorded the top's power on the new workload; B15 and V15 ran ``--only power,ir`` and have no row,
nor have FL11 and FL12, the flat timing runs of revisions B and A
(``r23_revision_b_again.rst``). B17, V17, BB7 and VB7 are one whole
``make signoff`` of ``67ee01a`` from a clean checkout, on layouts equal
to R5, T29, E7 and E8, and FL13 and FL14 its flat timing runs at
revisions A and B (``r24_release_run.rst``). The scratch simulation of
the register access bound after ``reg_rst_n`` is not a layout or sign-off
run and has no row (``r25_register_bound_after_reset.rst``). M3 (the
new bench part with coverage and mutants, ``--only``) and M4 (the bench
on a scratch copy with a response port fault put in by hand) are bench
runs without rows; B18, V18, BB8 and VB8 are one whole ``make signoff``
of ``ec5443d`` from a clean checkout, on layouts equal to R5, T29, E7 and
E8, and FL15 and FL16 its flat timing runs at revisions A and B
(``r26_response_turns.rst``). R5 and T22 are R4 and T21 built
again from a clean checkout on another machine (commit ``eaf743f``, whose
flow inputs are those of ``24e97b9``), and B7 the bank's whole run on R5;
FL4 (T22 and R5) has no row. T23 is a scratch copy of T22 with one change
to the top grid's vias, not committed (``r14_revision_b.rst``), and T24 a
scratch copy of T22 from its tree on, with the grid built again before
global routing, not committed (``r15_route_demand.rst``). E1 to E3
are revision B's timing ECOs at 952 ps (E1 a trial of the bank with
revision A's hold margin in place of the committed one, E2 the
bank, E3 the top), BB1 and VB1 their whole sign-off runs, and VB0 a run of
``--only frozen,slack,electrical`` on E3; their slack is at 952 ps. T25
to T29 are the top on the RTL of ``b0c82c5`` (the drain change after the
freeze), T25 with the old grid and T26 with the new one, not committed,
and T27, T28 and T29 the layouts of ``ed5b4a1``, ``e102229`` and
``a69f88b``; B8 and BB2 are the bank's whole runs on the new bench, E4 to
E6 revision B's ECO on T27 to T29, V6 and V7 the top's whole runs on T27
and T28, stopped after checks had failed, and V8 and VB2 the top's whole
runs on T29 and E6 (``r16_drain_turns.rst``); FL5 (T29 and R5) is a flat
timing run and has no row.

.. table:: Runs

   === ======= ============= ========== ===== ======= ===== ======== === ======= ==========
   Run Commit  Level         Stage      WNS   TNS     Hold  Overflow DRC Cells   Area (um2)
   === ======= ============= ========== ===== ======= ===== ======== === ======= ==========
   S1  454d1f4 occ_bank      synthesis  +5    0                          22,887  4,064.8
   P1  454d1f4 occ_bank      placement  +48.3 0                          26,177
   G1  bef195e occ_bank      global rt  +57.1 0       +10.0 1 edge               5,643
   G2  bef195e occ_bank      global rt  +36.4 0       +10.1 3 edges              5,483
   G3  bef195e occ_bank      global rt  +23.5 0       +10.2 1 edge               5,417
   G4  bef195e occ_bank      global rt  +24.7 0       +11.0 0                    5,445
   R1  bef195e occ_bank      GDS        +32.2 0       +4.1  0        0   31,503  5,445.2
   F1  bef195e occ_bank      sign-off   +51.5 0       +5.0  0        0   31,503  5,445.2
   R2  9f40d07 occ_bank      GDS        +48.3 0       +9.5  0        0   31,028  5,417.3
   F2  9f40d07 occ_bank      sign-off   +51.1 0       +8.3  0        0   31,028  5,417.3
   F3  88dd894 occ_bank      sign-off   +51.1 0       +8.3  0        0   31,028  5,417.3
   T1  07c325a occ_validator synthesis  -7                               57,142  9,537.6
   T2  0b74573 occ_validator synthesis  +3                               41,664
   T3  5e52e4e occ_validator synthesis  -18                              41,610  8,338.3
   T4  b9a8fab occ_validator placement  -2.2  -2.2    +20.0 3,763        75,450  12,760.5
   T5  b9a8fab occ_validator placement  +44.9 0       +7.3  36,741       76,206  13,142.0
   T6  b9a8fab occ_validator placement  +37.6 0       +22.4 32           74,857  13,028.4
   T7  5e52e4e occ_validator placement  +49.4 0       +22.5 293          74,450  13,045.4
   T8  b9a8fab occ_validator clock tree -190  -29,606 -274
   T9  27bf943 occ_validator GDS        -18.8 -574    -1.4  56       0
   T10 27bf943 occ_validator GDS        -21.8 -2,519  +11.3 2        0
   T11 8f40ee9 occ_validator global rt  -138  -221    -25.7 439
   T12 f27d11b occ_validator GDS        0     0       +3.7  4        0   113,403 16,922.0
   R3  8750f0e occ_bank      GDS        met   0       +11.0 0        0
   F4  8750f0e occ_bank      sign-off   +27.3 0       +9.6  0        0   32,633  5,522.7
   T13 8750f0e occ_validator GDS        met   0       +3.2  118      0   103,127 15,920.3
   V1  8750f0e occ_validator sign-off   met           -0.9           n/a
   R4  1ad42c3 occ_bank      GDS        met   0       +8.2  0        0
   T14 1ad42c3 occ_validator GDS        met   0       +3.3  6        0   105,460 16,049.7
   T15 1ad42c3 occ_validator GDS        met   0       +8.1  2        0   126,844 18,048.9
   T16 1ad42c3 occ_validator GDS        met   0       +12.1 2        0   123,695 17,651.0
   T17 1ad42c3 occ_validator GDS        met   0       +10.7 5        0   127,009 17,855.7
   T18 6169c3c occ_validator GDS        met   0       +10.7 5        0   127,009 17,855.7
   V2  6169c3c occ_validator sign-off   met   0       met   5
   F5  1ad42c3 occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   T19 a76d73e occ_validator GDS        met   0       +13.1 25       0   130,659 18,172.7
   V3  a76d73e occ_validator sign-off
   T20 cb8a835 occ_validator GDS        met   0       +13.1 19       0   129,527 18,114.4
   V4  cb8a835 occ_validator sign-off   +30.5 0       +13.6 19       0   129,527 18,114.4
   B6  a0d447a occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   T21 24e97b9 occ_validator GDS        met   0       +14.7 22       0   124,747 17,745.1
   V5  24e97b9 occ_validator sign-off   +44.0 0       +14.3 22       0   124,747 17,745.1
   R5  eaf743f occ_bank      GDS        met   0       +8.2  0        0   31,707
   B7  eaf743f occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   T22 eaf743f occ_validator GDS        met   0       +14.7 22       0   124,747
   T23 eaf743f occ_validator GDS        met   0       +12.3 3        0   132,035
   T24 d70097b occ_validator GDS        met   0       +11.9 2        0   124,799
   E1  414017d occ_bank      ECO        +5.5  0       +11.4              32,710
   E2  414017d occ_bank      ECO        +5.9  0       +8.2           0   31,707
   BB1 a3bb71a occ_bank      sign-off   +12.3 0       +6.2  0        0   31,707  5,455.4
   E3  414017d occ_validator ECO        +5.9  0       +14.7          0   124,751
   VB0 a3bb71a occ_validator sign-off   +12.0         +14.3              124,751
   VB1 a3bb71a occ_validator sign-off   +12.0 0       +14.3 22       0   124,751 17,747
   B8  b0c82c5 occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   T25 b0c82c5 occ_validator GDS        met   0       +14.3 14       0   130,962
   T26 b0c82c5 occ_validator GDS        met   0       +12.3 1        0   128,199
   T27 ed5b4a1 occ_validator GDS        met   0       +12.3 1        0   128,199
   E4  ed5b4a1 occ_validator ECO        +6.4  0       +12.3          0   128,200
   BB2 ed5b4a1 occ_bank      sign-off   +12.3 0       +6.2  0        0   31,707  5,455.4
   V6  ed5b4a1 occ_validator sign-off                       1        n/a 128,199
   T28 e102229 occ_validator GDS        met   0       +13.9 3        0   125,577
   E5  e102229 occ_validator ECO        +6.4  0       +13.9          0   125,580
   V7  e102229 occ_validator sign-off   met   0       met   3        n/a 125,577
   T29 a69f88b occ_validator GDS        met   0       +11.5 3        0   131,976
   E6  a69f88b occ_validator ECO        +5.5  0       +11.5          0   131,999
   V8  a69f88b occ_validator sign-off   +25.4 0       +11.3 3        0   131,976 18,305
   VB2 a69f88b occ_validator sign-off   +11.3 0       +11.3 3        0   131,999 18,309
   B9  9c1198d occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   V9  dc234b3 occ_validator sign-off   +25.4 0       +11.3 3        0   131,976 18,305
   BB3 dc234b3 occ_bank      sign-off   +12.3 0       +6.2  0        0   31,707  5,455.4
   VB3 dc234b3 occ_validator sign-off   +11.3 0       +11.3 3        0   131,999 18,309
   B10 22ce539 occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   V10 22ce539 occ_validator sign-off   +25.4 0       +11.3 3        0   131,976 18,305
   BB4 22ce539 occ_bank      sign-off   +12.3 0       +6.2  0        0   31,707  5,455.4
   VB4 22ce539 occ_validator sign-off   +11.3 0       +11.3 3        0   131,999 18,309
   B11 faa8c46 occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   V11 faa8c46 occ_validator sign-off   +25.4 0       +11.3 3        0   131,976 18,305
   BB5 faa8c46 occ_bank      sign-off   +12.3 0       +6.2  0        0   31,707  5,455.4
   VB5 faa8c46 occ_validator sign-off   +11.3 0       +11.3 3        0   131,999 18,309
   R6  6f9a4d7 occ_bank      GDS        +36.7 0       +9.5  0            31,828
   R7  6f9a4d7 occ_bank      GDS        +34.1 0       +11.6 0            32,709
   R8  6f9a4d7 occ_bank      GDS        +37.0 0       +11.5 0            32,833
   T30 a3653a9 occ_validator GDS        +5.6  0       +13.8 3        0   131,675
   R9  aa5976f occ_bank      GDS        met   0       +6.2  0        0   31,707
   B12 aa5976f occ_bank      sign-off   +44.1 0       +5.7  0        0   31,707  5,455.5
   V12 aa5976f occ_validator sign-off   +25.4 0       +11.3              131,976
   B14 4ba471a occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   E7  da0c834 occ_bank      ECO        +6.7  0       +8.2           0   31,707
   E8  da0c834 occ_validator ECO        +5.2  0       +11.5          0   131,994
   BB6 947fded occ_bank      sign-off   +15.9 0       +6.2  0        0   31,707  5,455.5
   VB6 947fded occ_validator sign-off   +12.1 0       +11.3 3        0   131,994 18,308
   B16 947fded occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   V16 947fded occ_validator sign-off   +25.4 0       +11.3 3        0   131,976 18,305
   B17 67ee01a occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   V17 67ee01a occ_validator sign-off   +25.4 0       +11.3 3        0   131,976 18,305
   BB7 67ee01a occ_bank      sign-off   +15.9 0       +6.2  0        0   31,707  5,455.5
   VB7 67ee01a occ_validator sign-off   +12.1 0       +11.3 3        0   131,994 18,308
   B18 ec5443d occ_bank      sign-off   +42.4 0       +6.9  0        0   31,707  5,455.4
   V18 ec5443d occ_validator sign-off   +25.4 0       +11.3 3        0   131,976 18,305
   BB8 ec5443d occ_bank      sign-off   +15.9 0       +6.2  0        0   31,707  5,455.5
   VB8 ec5443d occ_validator sign-off   +12.1 0       +11.3 3        0   131,994 18,308
   === ======= ============= ========== ===== ======= ===== ======== === ======= ==========

The records:

* ``r01_lock_depth.rst``: first synthesis of each level and the choice of
  ``LOCK_DEPTH``.
* ``r02_top_size.rst``: the top's first synthesis above its size limit and
  the leaner top that followed.
* ``r03_bank_placement.rst``: the bank's first floorplan and placement.
* ``r04_bank_clock_tree.rst``: the bank's clock tree, hold cells and the
  overflow in front of the staging memories.
* ``r05_bank_signoff.rst``: the bank routed to GDS, its views and its first
  whole sign-off run.
* ``r06_top_synthesis_scan.rst``: the top synthesized by the flow with the
  bank as a black box, scan at the top and its first placement.
* ``r07_top_strip.rst``: the overflow at the mouth of the channel between
  the rows, and the strip sized for its measured demand.
* ``r08_mutants.rst``: mutant scores at both levels and the checks that
  answered the survivors.
* ``r09_bank_signed_off.rst``: the bank's whole sign-off run with the
  current bench, SIGNOFF PASS.
* ``r10_top_clock_route.rst``: the top's clock tree, routing and repair on
  the routes, and the load on the south banks' outputs.
* ``r11_top_signoff.rst``: the bank's sign-off run F4, the top's first
  whole sign-off run V1, and the fixes of its misses in T14 to T18.
* ``r12_top_grid.rst``: the top's grid for the banks' drop (T20), and the
  whole sign-off run V4.
* ``r13_top_strip_grid.rst``: the bank's run B6 on its current GDS, the
  strip's drop and the banks' input slew (T21), and the whole sign-off run
  V5, SIGNOFF PASS.
* ``r14_revision_b.rst``: both levels built again from a clean checkout
  (R5, B7, T22), the cause of the strip's M3 overflow and a fourth attempt
  at it (T23), and revision B at 1.05 GHz by timing ECO (E1 to E3, BB1,
  VB0, VB1).
* ``r15_route_demand.rst``: demand maps of the top's global route (T22), a
  fifth attempt at no overflow (T24), and the bank's two mutants that no
  test can kill.
* ``r16_drain_turns.rst``: the drain's east column, which a random bank
  order held to 9.12 cycles a batch, the top laid out again with the new
  grid (T25 to T29), revision B's ECO (E4 to E6), and the whole sign-off
  runs B8, BB2, V6 to V8 and VB2.
* ``r17_added_cells.rst``: the top's added cells of T29 counted by cause,
  the clock arrival at each bank copy, and the change that would remove
  each large class of hold buffers.
* ``r18_release_run.rst``: the release run of ``22ce539`` from a clean
  checkout (B10, V10, BB4, VB4), its own checks and the hand-off read-back.
* ``r19_bank_skew.rst``: the cause of the bank's tree skew at sign-off,
  three bank layouts on a scratch copy (R6 to R8), of which R7 reaches
  25.8 ps, and the top laid out on R7 (T30).
* ``r20_release_run.rst``: the release run of ``faa8c46``, one whole
  ``make signoff`` from a clean checkout (B11, V11, BB5, VB5), its own
  checks and the hand-off read-back.
* ``r21_bank_clock_balance.rst``: the bank's tree evened out by ECO on
  R5's routed database (R9), 26.2 ps at sign-off (B12), and the top of T29
  timed on it (V12, FL10).
* ``r22_one_bank_rate.rst``: the one-bank rate of each row of banks, the
  workload run's new measurement of it (B13), and the register access
  bound.
* ``r23_revision_b_again.rst``: revision B's ECO again with no pin swaps
  (E7, E8), its whole runs with the locked revision B limits (BB6, VB6),
  revision A's runs on the new workload (B14 to B16, V15, V16), and the
  own checks of both revisions.
* ``r24_release_run.rst``: one whole ``make signoff`` of ``67ee01a`` from a
  clean checkout (B17, V17, BB7, VB7), its own checks at both revisions and
  the hand-off read-back.
* ``r25_register_bound_after_reset.rst``: the register access bound in the
  first two ``reg_clk`` cycles after ``reg_rst_n`` ends, from a scratch
  simulation of the register port.
* ``r26_response_turns.rst``: the bench's check of the response port's
  turns between status and read flits, seen to fail on a port that never
  prefers status (M3, M4), and one whole ``make signoff`` of ``ec5443d``
  from a clean checkout (B18, V18, BB8, VB8).
