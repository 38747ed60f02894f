.. ===========================================================================
.. r09_bank_signed_off.rst : bank sign-off pass
.. ===========================================================================

==============================
Run F3: the bank is signed off
==============================

Run F2 had failed only ``coverage`` and ``mutants``, both judged on the
bench of its day. With the bench of ``ad5c12b`` the whole run was made
again on the same layout (R2), from commit ``88dd894``, with ``--record``.
No stage of the layout was rebuilt, because no input's content had
changed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.051072 hold_slack_ns=0.008288 power_mw=48.007
   SIGNOFF PASS occ_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Not applicable, as the command printed: ``antenna`` (ASAP7 has no antenna
rules), ``frozen`` (no ECO yet), ``levels`` (the bank holds no hardened
block), ``goals`` and ``faults`` (none listed for the bank) and ``record``
(the figures were written to ``runs/signoff.csv``). The memories have
typical views only, so their timing, power and IR drop are estimates.
