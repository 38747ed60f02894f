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
or detailed routing.

.. table:: Runs

   === ======= ============= ========= ===== ==== ===== ======== === ====== ==========
   Run Commit  Level         Stage     WNS   TNS  Hold  Overflow DRC Cells  Area (um2)
   === ======= ============= ========= ===== ==== ===== ======== === ====== ==========
   S1  454d1f4 occ_bank      synthesis +5    0                       22,887 4,064.8
   P1  454d1f4 occ_bank      placement +48.3 0                       26,177
   G1  bef195e occ_bank      global rt +57.1 0    +10.0 1 edge              5,643
   G2  bef195e occ_bank      global rt +36.4 0    +10.1 3 edges             5,483
   G3  bef195e occ_bank      global rt +23.5 0    +10.2 1 edge              5,417
   G4  bef195e occ_bank      global rt +24.7 0    +11.0 0                   5,445
   R1  bef195e occ_bank      GDS       +32.2 0    +4.1  0        0   31,503 5,445.2
   F1  bef195e occ_bank      sign-off  +51.5 0    +5.0  0        0   31,503 5,445.2
   R2  9f40d07 occ_bank      GDS       +48.3 0    +9.5  0        0   31,028 5,417.3
   F2  9f40d07 occ_bank      sign-off  +51.1 0    +8.3  0        0   31,028 5,417.3
   F3  88dd894 occ_bank      sign-off  +51.1 0    +8.3  0        0   31,028 5,417.3
   T1  07c325a occ_validator synthesis -7                            57,142 9,537.6
   T2  0b74573 occ_validator synthesis +3                            41,664
   T3  5e52e4e occ_validator synthesis -18                           41,610 8,338.3
   T4  b9a8fab occ_validator placement -2.2  -2.2 +20.0 3,763        75,450 12,760.5
   T5  b9a8fab occ_validator placement +44.9 0    +7.3  36,741       76,206 13,142.0
   T6  b9a8fab occ_validator placement +37.6 0    +22.4 32           74,857 13,028.4
   T7  5e52e4e occ_validator placement +49.4 0    +22.5 293          74,450 13,045.4
   === ======= ============= ========= ===== ==== ===== ======== === ====== ==========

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
