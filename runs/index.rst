.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

=========================================
OCC commit validator: implementation runs
=========================================

Each run that decided something has a record in this folder. The table
below lists every run with the stage it reached and its main figures.
Slack is at the slow corner in the ``func`` mode, in ps. Cells are the
level's own standard cells, and area is the cell area without macros.
Overflow and DRC count are left blank for runs that stopped before global
or detailed routing.

.. table:: Runs

   ===== ======== ============== ========== ====== ====== ====== ========= ===== ======== ===========================
   Run   Commit   Level          Stage      WNS    TNS    Hold   Overflow  DRC   Cells    Area (um2)
   ===== ======== ============== ========== ====== ====== ====== ========= ===== ======== ===========================
   S1    454d1f4  occ_bank       synthesis  +5     0                              22,887   4,064.8
   P1    454d1f4  occ_bank       placement  +48.3  0                              26,177
   T1    07c325a  occ_validator  synthesis  -7                                    57,142   9,537.6 (with estimates)
   T2    0b74573  occ_validator  synthesis  +3                                    41,664
   ===== ======== ============== ========== ====== ====== ====== ========= ===== ======== ===========================

The records:

* ``r01_lock_depth.rst``: first synthesis of each level and the choice of
  ``LOCK_DEPTH``.
* ``r02_top_size.rst``: the top's first synthesis above its size limit and
  the leaner top that followed.
* ``r03_bank_placement.rst``: the bank's first floorplan and placement.
