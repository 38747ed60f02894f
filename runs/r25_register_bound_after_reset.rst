.. ===========================================================================
.. r25_register_bound_after_reset.rst : register access bound after reg_rst_n
.. ===========================================================================

=================================================
Register access bound after the reset of reg_clk
=================================================

Section 9.1 of the interface specification bounded the time from
``reg_req`` to ``reg_ack`` "outside resets" and did not say from which
``reg_clk`` cycle that holds once ``reg_rst_n`` has ended. An access in the
first cycle after the reset is one that the testbench makes, and under a
plain reading the design missed the bound of five cycles there. The RTL,
the testbench and the layouts are unchanged. Only the specification's
paragraph was changed, on top of ``dc14ea3``.

1. Cause
========

``reg_rst_n`` reaches the port's ``reg_clk`` logic through the two-stage
reset synchronizer and one more register (``reg_unit_rst_n`` in
``occ_validator``). The request state machine in ``occ_regport_request``
is therefore held in reset at the first three rising edges of ``reg_clk``
after the release, and takes a raised ``reg_req`` only at the fourth. An
access raised just after the first edge waits two edges longer than one
raised away from resets, and one raised after the second edge waits one
edge longer. ``reg_ack`` has been low for the whole reset, so the bound
for a request that follows a released access never applies here.

2. Scratch simulation
=====================

A scratch bench, not committed, held ``occ_reset_sync``, the
``reg_unit_rst_n`` register and ``occ_regport`` with idle event inputs. For
each of eight runs (``clk`` half-periods of 500 ps and 476 ps, four start
phases) it made 400 accesses after a ``reg_rst_n`` of four ``reg_clk``
cycles, released at a random time between edges. Half of the resets cut
an access in progress, half came between accesses. ``reg_req`` rose 100 ps
after the first, second, third or fourth edge after the release. The
largest count of ``reg_clk`` edges from ``reg_req`` to ``reg_ack`` is
listed below. All eight runs gave the same counts.

.. table:: Largest reg_clk edge count from reg_req to reg_ack after reg_rst_n

   ================================ ===== ===== ===== =====
   Cycle in which reg_req rises     1     2     3     4
   ================================ ===== ===== ===== =====
   Simulated                        6     5     4     4
   Bound before the change          5     5     5     5
   Bound now                        7     7     5     5
   ================================ ===== ===== ===== =====

The new bound adds one edge to the simulated worst case, as the bounds of
five and eight did (``r22_one_bank_rate.rst``), for a synchronizer stage
that settles an edge late. In the first stage of the reset synchronizer
that late edge holds the state machine in reset one edge longer, which
gives seven in the first cycle and five in the third. That edge was
reasoned out, not simulated.

3. Not checked
==============

The scratch bench left out the rest of the top, so ``rst_n`` stayed high
and no counter events ran. The committed testbench was not run for this
change, and it does not compare the time from ``reg_req`` to ``reg_ack``
with these bounds.
