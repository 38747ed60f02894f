.. ===========================================================================
.. r08_mutants.rst : mutant scores and the bench's answers
.. ===========================================================================

======================================
Runs M1 and M2: mutants at both levels
======================================

The sign-off command's mutant check draws 30 mutants over all modules and
20 more in control logic, and needs 26 and 14 of them caught. The first
runs on the bench of ``6f74a7b`` caught 20 (top) and 23 (bank, run F2) of
the 30.

.. table:: Mutant scores

   ============================ ============= ============= ================
   Run                          All           Control       Bench
   ============================ ============= ============= ================
   top, first                   20 of 30      14 of 20      ``6f74a7b``
   top, CI run                  24 of 30      passes        ``12af0b0``
   M1, top                      26 of 30      17 of 20      ``ad5c12b``
   F2, bank                     23 of 30      passes        ``6f74a7b``
   M2, bank                     passes        passes        ``ad5c12b``
   ============================ ============= ============= ================

The answers were new checks, each a rule of the interface specification:

* a read of the eighth line of a stripe while ``mwr_`` holds after the
  seventh, swept across every lock entry of one bank and once in every
  other bank, which must wait for its own line (release pulses, per-line
  release, early release);
* a header-only batch with a stale second read-set entry in one bank, and a
  stale entry alone in one bank beside current ones in the next, which must
  abort with a version mismatch (per-operation votes, vote match);
* stamps read back for every stripe written while a lock table is full, and
  each bank's lock table filled to its depth twice with ``mwr_`` held (lost
  or duplicated lock credits, an entry never freed, a pointer never
  refilled);
* ``test_mode`` high, under which each domain leaves reset sooner.

Seven of M1's draw survive. Numbers 9 and 90 change nothing at the pins
(lines are accepted in the order sent, and a release only touches entries
that still have lines). Number 11 gives a bank more staging credits than it
has slots, but eight batch numbers of eight lines never need more than 64.
Number 16 needs 8,192 written lines before a register read, about 9,000
more cycles than the bench spends. Numbers 22, 96 and 97 change only the
acknowledge latency after ``reg_rst_n``, the order of version table writes
and throughput, none of which the specification bounds.
