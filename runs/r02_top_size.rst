.. ===========================================================================
.. r02_top_size.rst : top level size
.. ===========================================================================

==============================
Runs T1 and T2: top level size
==============================

The top was synthesized with the eight banks as black boxes, at the slow
corner with the ``func`` constraints. Run T1 gave 57,142 cells, above the
sign-off size bar of 48,000 (1.5 times the specification's 32,000).

The excerpt below is the count by unit of run T1.

.. code-block:: text

   response   17,578     drain      13,502     ingress   9,785
   sequencer   6,418     top level   4,990     spine     3,022
   register port 606                           total    57,142

Cause: 20,798 registers, of which about 13,000 drove an inverter, because
the scan-capable flip-flop has only an inverted output and synthesis keeps
each register's polarity. The drain also held its lines five times over
(capture, two-place buffer, gather, arrival and skid), about 9,500
flip-flops where the credit scheme needs two places a column and one
stage to the port.

Fix (commit ``0b74573``): the spine and the port output registers hold the
complement of their value, so the flip-flop drives the pin directly; the
drain keeps two places a column, one gather register and the ``mwr_``
register; the ingress skid keeps two entries; wide registers that load
rarely sit behind clock gates instead of hold multiplexers.

.. table:: Top cells before and after

   ================ ========= ========= ====================
   Unit             T1        T2        Registers T1 to T2
   ================ ========= ========= ====================
   response         17,578    15,803    4,944 to 4,946
   drain            13,502    7,945     6,156 to 5,601
   ingress          9,785     6,844     2,783 to 2,213
   sequencer        6,418     5,882     3,855 to 3,855
   top level        4,990     724       6 to 6
   spine            3,022     2,696     2,696 to 2,696
   register port    606       595
   total            57,142    41,664    20,798 to 19,675
   ================ ========= ========= ====================

The bench gave the same verdicts before and after, and the workload still
commits one batch every 9.00 cycles. The layout estimate of T2 meets
1.0 ns with 3 ps; the check without wires misses by 27 ps on nets of
fanout 33 to 576 that synthesis leaves to layout. About 5,600 cells remain
in the response unit's stamp write crossbar.
