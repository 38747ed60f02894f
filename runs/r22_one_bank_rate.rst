.. ===========================================================================
.. r22_one_bank_rate.rst : one-bank rate by row, and the register access bound
.. ===========================================================================

===================================================================
Run B13: the one-bank rate by row, and the register access bound
===================================================================

1. The one-bank rate
====================

The workload run gave one figure for a stream of eight-write batches into
one bank: 39.05 cycles a batch, over 48 batches into bank 3 with the first
8 left out. Its last batches commit closer together, once the ingress no
longer stalls, and pull that average down.

The stream was run again on a scratch copy of the bench, in every bank, 160
batches each with the first and last 40 left out, at 1,000 ps and at
952 ps. The intervals are listed below. They are the same at both periods.

.. table:: Steady one-bank interval (cycles a batch)

   ==== ===== ===== ===== ===== ===== ===== ===== =====
   Row  North South North South North South North South
   Bank 0     1     2     3     4     5     6     7
   ==== ===== ===== ===== ===== ===== ===== ===== =====
   \    35.00 40.00 35.00 40.00 35.00 40.00 34.00 39.51
   ==== ===== ===== ===== ===== ===== ===== ===== =====

A south-row bank's lines pass through the north bank's merge buffer on
their way to the top's drain, and its stream is five cycles a batch
slower. The committed workload run (commit ``4ba471a``) now measures bank 2
and bank 3, 96 batches each, leaving out the first 16 and the last 16, and
prints two figures in place of one.

B13 is the bench check of sign-off with ``--record``, on the RTL and bench
of ``4ba471a``, run once for each of the four configurations
(``--only bench``, about a minute each). All four passed 15 of 15 items and
wrote the same figures:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 60 s
   figures: bench_commit_interval_cycles=9 bench_single_bank_north_commit_interval_cycles=35
            bench_single_bank_south_commit_interval_cycles=40 bench_random_order_commit_interval_cycles=9
            bench_cycles=11794 bench_commit_interval_under_mrq_stall_cycles=9

The eight-bank figures stay at 9 cycles. The run is 11,794 cycles long
instead of 6,487. The plan's 16 cycles for one bank remains a miss.

2. Register access bound
========================

The interface specification gave no bound on the time from ``reg_req`` to
``reg_ack``. The bound now stated in its section 9.1 comes from reading
``occ_regport`` and ``occ_regport_request`` and from a scratch simulation
of ``occ_regport`` alone, which is not committed.

A request reaches the ``clk`` side through a two-flop synchronizer. The
``clk`` side then captures the held address, performs the access and
raises its acknowledge level. That level returns through a two-flop
synchronizer on ``reg_clk``, and ``reg_ack`` rises at the next edge. When
the previous access is still being released, the ``clk`` side first has
to drop its acknowledge and the ``reg_clk`` side has to see it low, so the
request state machine returns to idle three edges after ``reg_ack`` falls.

The simulation ran 2,000 accesses for each of three seeds. Each seed gave
the ``clk`` edges a random phase and changed the ``clk`` period between
0.90 and 1.00 ns every 50 accesses. The requester raised ``reg_req`` just
after a ``reg_clk`` edge, 0 to 4 edges after it saw ``reg_ack`` low. The
most ``reg_clk`` edges from ``reg_req`` to ``reg_ack`` were 7, 6, 5, 4 and
4 for those gaps, at every seed. A simulation has no metastability. A
first synchronizer stage that settles an edge late can add one edge on the
path back to ``reg_clk``, and the specification's bounds of eight and five
cycles allow for it. That extra edge was reasoned out, not simulated.
