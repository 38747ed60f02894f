.. ===========================================================================
.. interface.rst : ports, flit formats, registers and ordering rules
.. ===========================================================================

==============================================
OCC commit validator: interface specification
==============================================

1. Overview
===========

The validator ``occ_validator`` checks optimistic-concurrency write batches
of the node's key-value memory and serves read batches with version stamps.
It sits between the transport engine and the DDR5 memory controller.
Line addresses are 40 bits wide and name 64-byte lines. Each line address
hashes onto one of 8,192 stripes, and each stripe carries a 32-bit version
that counts the committed writes to it.

A write batch commits only if every version in its read set still matches
and none of its stripes is held by another batch. On commit the version of
every written stripe is incremented once and the written lines are sent to
memory. An aborted batch writes nothing. A read batch returns the versions
of its lines in one stamp flit, followed by the line data.

Every behaviour that this document states is checked by the testbench
against a transaction-level reference model. Where the outcome depends on
the timing of two requests, the allowed outcomes are stated.

2. Ports
========

2.1 Clocks and resets
---------------------

The block has two clocks and two resets, listed below. Both resets are
active low and asserted asynchronously, and are released synchronously
inside the block.

.. table:: Clock and reset ports

   ============== ===== ==========================================================
   Port           Dir   Function
   ============== ===== ==========================================================
   ``clk``        in    functional clock, 1.0 GHz (1.05 GHz in revision B)
   ``rst_n``      in    reset of the ``clk`` domain
   ``reg_clk``    in    register port clock, 200 MHz, asynchronous to ``clk``;
                        may stop while no register access is in progress
   ``reg_rst_n``  in    reset of the ``reg_clk`` domain
   ============== ===== ==========================================================

2.2 Flit ports
--------------

The four wide ports carry 576-bit flits with a valid/ready handshake. A
transfer happens on a rising edge of ``clk`` at which valid and ready are
both high. Bits 511 to 0 of a flit are the payload and bits 575 to 512 are
the sideband. Sideband bit ``n`` in the tables below is flit bit
``512 + n``. A sender holds valid and the flit stable until the transfer.
The validator never makes its valid or ready outputs depend on the other
side's ready or valid in the same cycle. Its data outputs (``trsp_data``,
``mwr_data``, ``mrq_addr``, ``mrq_tag``) carry no meaning while their valid
is low, and may be unknown after reset until the first transfer.

.. table:: Flit and request ports

   ================= ===== ====== ==================================================
   Port              Dir   Width  Function
   ================= ===== ====== ==================================================
   ``treq_valid``    in    1      transport request flit valid
   ``treq_ready``    out   1      validator can take a request flit
   ``treq_data``     in    576    request flit (section 3.1)
   ``trsp_valid``    out   1      response flit valid
   ``trsp_ready``    in    1      transport engine can take a response flit
   ``trsp_data``     out   576    response flit (section 3.2)
   ``mwr_valid``     out   1      memory write valid
   ``mwr_ready``     in    1      memory controller can take a write
   ``mwr_data``      out   576    line data, line address in the sideband (3.3)
   ``mrq_valid``     out   1      memory read request valid
   ``mrq_ready``     in    1      memory controller can take a read request
   ``mrq_addr``      out   40     line address
   ``mrq_tag``       out   12     read batch tag bits 8 to 0, line index (3.3)
   ``mrd_valid``     in    1      memory read data valid
   ``mrd_ready``     out   1      validator can take read data
   ``mrd_data``      in    576    line data; the sideband is not used
   ================= ===== ====== ==================================================

2.3 Register port
-----------------

The register port is a four-phase request/acknowledge port clocked by
``reg_clk``. Its signals are listed below.

.. table:: Register port

   ================= ===== ====== ==================================================
   Port              Dir   Width  Function
   ================= ===== ====== ==================================================
   ``reg_req``       in    1      access request
   ``reg_ack``       out   1      access acknowledge
   ``reg_write``     in    1      1 for a write, 0 for a read
   ``reg_addr``      in    8      register word address
   ``reg_wdata``     in    32     write data
   ``reg_rdata``     out   32     read data
   ================= ===== ====== ==================================================

2.4 Scan ports
--------------

The scan ports below are used only in test. In functional operation
``scan_en`` and ``test_mode`` are held low.

.. table:: Scan ports

   ================= ===== ====== ==================================================
   Port              Dir   Width  Function
   ================= ===== ====== ==================================================
   ``scan_en``       in    1      shift enable for every chain
   ``test_mode``     in    1      bypasses both reset synchronizers
   ``scan_in``       in    40     chain inputs (32 in the banks, 8 in the top)
   ``scan_out``      out   40     chain outputs
   ================= ===== ====== ==================================================

3. Flit formats
===============

3.1 Request flits
-----------------

The kind field selects one of the formats below. Every request flit carries
its batch tag, which the validator copies into each response flit of the
batch and does not otherwise interpret.

.. table:: Request sideband fields

   ============ ========================= ==========================================
   Bits         Field                     Used in
   ============ ========================= ==========================================
   1:0          kind                      every flit: 0 read header, 1 write header,
                                          2 write data, 3 reserved
   17:2         tag                       every flit
   21:18        line count                read header, 1 to 8
   21:18        read count                write header, 0 to 7
   25:22        write count               write header, 0 to 8
   57:18        line address              write data
   ============ ========================= ==========================================

A read header carries line address ``i`` in payload bits ``40i+39`` to
``40i`` for ``i`` below the line count. A write header carries read-set
entry ``i`` in payload bits ``72i+71`` to ``72i``, with the line address
in the low 40 bits and the version seen in the high 32 bits. A write data
flit carries the 512-bit line in its payload. Fields beyond the count, and
sideband bits that a kind does not use, are ignored.

3.2 Response flits
------------------

Response flits use the sideband fields below. Bits that a kind does not
use are zero.

.. table:: Response sideband fields

   ============ ========================= ==========================================
   Bits         Field                     Used in
   ============ ========================= ==========================================
   1:0          kind                      every flit: 0 stamp, 1 read data, 2 status
   17:2         tag                       every flit, copied from the batch
   21:18        line count                stamp
   29:22        held mask                 stamp, bit ``i`` for line ``i``, zero at
                                          and above the line count
   20:18        line index                read data
   18           committed                 status
   20:19        reason                    status: 0 committed, 1 version mismatch,
                                          2 stripe held, 3 malformed
   24:21        write count               status, copied from the write header
   ============ ========================= ==========================================

A stamp flit carries the version of line ``i`` in payload bits ``32i+31``
to ``32i`` for ``i`` below the line count, and zero above it. A read data
flit carries the line as returned on ``mrd_data``. A status flit of a
committed batch carries the new version of written line ``i`` (in the order
of the batch's data flits) in payload bits ``32i+31`` to ``32i``. The
payload of an aborted batch's status flit is zero, as are the words of a
committed one beyond its write count.

3.3 Memory flits
----------------

A memory write carries the line in the payload and its line address in
sideband bits 39 to 0. Sideband bits 63 to 40 are zero. A read request
carries the line address on ``mrq_addr`` and, on ``mrq_tag``, the low nine
bits of the read batch's tag in bits 11 to 3 and the line index in bits 2
to 0. The tag is for the memory controller's own use. Read data is matched
to requests by order alone.

4. Stripes and versions
=======================

The stripe of a line address ``a`` is

.. code-block:: text

   s[12:0] = a[12:0] ^ a[25:13] ^ a[38:26] ^ {12'b0, a[39]}

Stripe ``s`` lies in bank ``s[2:0]`` at index ``s[12:3]``, so consecutive
line addresses fall into different banks. Each stripe has a 32-bit version,
which is zero after reset and is incremented by one, modulo 2^32, for each
committed batch that writes it. Lines that share a stripe share its
version and its lock.

5. Write batches
================

5.1 Framing
-----------

A write batch is a write header followed by exactly ``write count`` write
data flits, with no other request flit between them. A batch with a write
count of zero consists of its header alone. Read headers and write headers
may follow each other in any order between batches.

5.2 Commit rule
---------------

Write batches are decided one at a time, in the order of their headers.
Batch ``B`` commits if and only if, when its stripes are looked up, every
read-set version equals the stripe's current version and none of its
stripes is held by another batch. Section 7 says what "held" means and when
a lookup happens. A stripe that appears twice in one batch, in the read set,
among the written lines, or in both, is matched against the batch's own
lock and is no conflict.

On commit, the version of each distinct written stripe is incremented
exactly once, the written lines are sent to ``mwr_`` in the order of their
data flits within each stripe, and the status flit is sent only after the
last of the batch's lines has been accepted on ``mwr_``. A committed
status flit therefore means that every line of the batch is in memory.

On abort, no line of the batch is written and no version changes. The
reason is ``stripe held`` if any stripe was held by another batch, else
``version mismatch``. A batch with neither read set nor written lines
commits.

5.3 Framing faults
------------------

The cases below end a batch with reason ``malformed``. Each is answered by
one status flit, in write-batch order, with the tag of the flit named.

.. table:: Framing faults

   ============================================== ========================================
   Case                                           Outcome
   ============================================== ========================================
   write data flit with no open write batch       flit dropped; status flit with its tag
                                                  and write count 0
   kind 3                                         as a stray write data flit; an open
                                                  write batch is first aborted as below
   read header with line count 0 or above 8       header dropped; status flit with its tag
                                                  and write count 0
   write header with read count above 7 or write  header dropped; status flit with its tag
   count above 8                                  and its write count
   header of either kind while a write batch      the open batch is aborted (malformed)
   still expects data flits                       and nothing of it is written; the new
                                                  header is then taken as usual
   ============================================== ========================================

A malformed batch holds no stripe after its status flit has been sent.

6. Read batches
===============

A read batch is one read header with one to eight line addresses. Each
line is looked up in its bank, which gives the stripe's current version
and whether the stripe is held by a write batch. The validator answers with
one stamp flit, which carries the versions and the held mask, and then one
read data flit per line, in line order, with the data that the memory
controller returns.

Each line's read request is issued on ``mrq_`` after the line's lookup, in
read-batch and line order. If the lookup finds the stripe draining (a
committed write of it not yet accepted on ``mwr_``), the stamp carries the
incremented version and the read request waits until that write has been
accepted on ``mwr_``. Because the memory controller returns, for a request
accepted after a write, the data of that write, no stamp is newer than its
data. A held stripe sets its bit in the held mask. The stamp then gives the
version before the holding batch's decision, and the data may be older or
newer than that stamp.

The response flits of one read batch (its stamp flit, then its data flits)
are never interleaved with those of another read batch, and read batches
are answered in the order of their headers. Status flits of write batches
may be placed between any two response flits of a read batch.

7. Locks and timing
===================

7.1 Lock lifetime
-----------------

Each bank takes the operations of a batch in its order of arrival and looks
up one stripe per cycle. A read-set entry and a written line of a write
batch each lock their stripe at lookup. An operation that finds its stripe
locked by another batch installs no lock, so a batch that is going to abort
does not block the batches behind it. A stripe locked by a write batch is
*held* from its lookup until:

* the decision, for a read-set stripe of any batch and for every stripe of
  an aborted batch;
* the cycle in which its incremented version is written, for a written
  stripe of a committed batch. From that cycle the stripe is *draining*
  until the last of its lines has been accepted on ``mwr_``.

A draining stripe gives no conflict. A later batch that looks it up sees
the incremented version, and its own write of the stripe is sent to memory
after the earlier one. A read of a stripe only looks it up and never locks
it.

7.2 Decision latency
--------------------

Cycle 0 is the ``clk`` edge at which the batch's last flit is accepted on
``treq_``, and edge N the N-th rising edge after it. Without contention
the decision reaches every bank in cycle 8. For a batch with no written
lines and a free response port, ``trsp_valid`` rises after edge 9, and the
status flit is transferred at edge 10 when ``trsp_ready`` is high.

Contention is any of: an earlier operation still waiting in a bank's
queue, more than one operation of the last flit in one bank, an earlier
batch not yet decided, or a lack of credits that holds the flit in the
ingress. Each operation of the last flit beyond the first in the busiest
bank adds one cycle, and each operation waiting ahead of the batch in that
bank's queue adds one cycle; each such cycle moves the edges above one
later. With up to three operations of the last flit
in one bank and empty queues, the decision reaches every bank by cycle 10.

7.3 Ordering freedom
--------------------

The table below lists where requests meet on one address, stripe or
resource, and the outcome, or that the order is free.

.. table:: Requests that meet

   ============================================ ==============================================
   Case                                         Outcome
   ============================================ ==============================================
   two entries of one batch on one stripe       no conflict; the version is compared for each
                                                read-set entry; one increment on commit
   a line written twice in one batch            both writes are sent in data-flit order; the
                                                stripe is incremented once; both words of the
                                                status flit give the new version
   two lines of one batch on one stripe         as above; one lock and one increment
   back-to-back batches on one stripe           the later batch aborts with ``stripe held`` if
                                                its lookup comes before the earlier batch's
                                                decision (or, for a written stripe, before
                                                its increment); otherwise it sees the earlier
                                                batch's result. Without contention, either
                                                outcome is allowed when the later flit that
                                                carries the stripe is accepted within 5
                                                cycles of the earlier batch's last flit, or
                                                within 6 + w cycles for a stripe that the
                                                earlier batch writes, where w is the number
                                                of stripes that it writes in that bank
   later batch rewrites a line of an earlier    both commit when the later lookup comes after
   committed batch                              the earlier increment; memory receives the
                                                earlier line first
   read racing a commit's drain                 the stamp is the old version with the held
                                                bit, or the new version with data no older
                                                than it
   read header and write batch on one stripe    a read never causes an abort
   status flit and read response flits          order free at flit boundaries; when both
                                                wait, they alternate
   ============================================ ==============================================

8. Throughput
=============

One request flit is accepted per cycle while credits last. A stream of
write batches, each with eight written lines in eight different banks and
no read set, commits one batch every nine cycles.

Lines that all fall into one bank go slower. The bank's staging memory has
one port, so each line takes one write and one read, which alone would
allow one eight-line batch every 16 cycles. The bank's drain holds two
credits, and a credit takes seven cycles to come back, so the bank sends at
most two lines every seven cycles. Its lock entries stay taken until their
lines drain, so they run out first at the ingress. Once such a stream is
steady, it commits one batch every 35 cycles in a north-row bank (34 in
bank 6) and every 40 cycles in a south-row bank (39.5 in bank 7), whose
lines pass through the north bank's merge buffer, at 1.0 and 1.05 GHz
alike. The testbench's workload run measures banks 2 and 3 over streams of
96 batches, leaving out the first and the last 16.

9. Registers
============

9.1 Access protocol
-------------------

The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then
raises ``reg_req``, and holds them until ``reg_ack`` rises. They may change
in the same ``reg_clk`` cycle as ``reg_req`` rises. The validator
performs the access in the ``clk`` domain, raises ``reg_ack`` and holds
``reg_rdata`` until ``reg_req`` falls. It lowers ``reg_ack`` after
``reg_req`` falls, and the requester may raise ``reg_req`` again once
``reg_ack`` is low. The inputs are sampled by ``reg_clk``, and ``reg_ack``
and ``reg_rdata`` change only just after a rising edge of ``reg_clk``.
``reg_rdata`` is valid only while ``reg_ack`` is high.

Outside resets, with ``clk`` at its rated period, ``reg_ack`` rises at most
five ``reg_clk`` cycles after ``reg_req`` rises when ``reg_ack`` has been
low for three ``reg_clk`` cycles or more, and at most eight when
``reg_req`` rises sooner, since the ``clk`` side first drops the
acknowledge of the previous access. After ``reg_rst_n`` ends, counting
the cycle that begins at the first rising edge of ``reg_clk`` after the
release as the first, these bounds hold from the third cycle. An access
whose ``reg_req`` rises in the first or second cycle takes at most seven
cycles, because the ``reg_clk`` side of the port stays in reset through
the third rising edge after the release. Every bound allows for one
synchronizer stage that settles an edge late.

9.2 Register map
----------------

The registers are 32 bits wide and listed below by word address. Reads of
other addresses return zero, and writes to them have no effect.

.. table:: Registers

   ======= ==================== ====== ===========================================
   Address Name                 Access Function
   ======= ==================== ====== ===========================================
   0x00    ``ID``               RO     0x0CC0_0001
   0x01    ``STATUS``           RO     bit 0: version tables being cleared;
                                       bits 11:8: write batches and framing
                                       faults holding a batch number; bits
                                       14:12: read batches holding a read slot
   0x02    ``COMMITS``          RC     committed write batches
   0x03    ``ABORTS_VERSION``   RC     batches aborted for a version mismatch
   0x04    ``ABORTS_HELD``      RC     batches aborted for a held stripe
   0x05    ``MALFORMED``        RC     status flits with reason malformed
   0x06    ``READ_BATCHES``     RC     read batches whose stamp flit has been sent
   0x07    ``LINES_WRITTEN``    RC     lines accepted on ``mwr_``
   0x08    ``SCRATCH``          RW     no function; reset to zero
   ======= ==================== ====== ===========================================

A write of any value to an RC register clears it. A read leaves the count
unchanged. An event in the cycle of the clearing write is counted after
the clear, so the counter then reads 1.
Counters wrap at 2^32.
A counter counts its event in the cycle of the transfer on ``trsp_`` or
``mwr_``.

10. Resets
==========

10.1 Reset of ``clk``
---------------------

``rst_n`` is the reset of the node's whole ``clk`` domain, so the transport
engine's and the memory controller's sides of the flit ports reset with
it. It must be held low for at least 16 ``clk`` cycles. While it is low,
``treq_ready``, ``trsp_valid``, ``mwr_valid``, ``mrq_valid`` and
``mrd_ready`` are low, from the cycle in which it is asserted.

It clears every batch, lock, read batch and staged line, and every counter
and ``SCRATCH``. After it ends, the validator clears its version tables to
zero in 128 cycles. ``treq_ready`` and ``mrd_ready`` go high just after the
137th rising edge of ``clk`` that follows the release of ``rst_n``, so the
first flit can be taken at the 138th, and ``STATUS`` bit 0 reads 1 until
then. A batch cut by the reset gets no status flit, and may be partly
written to memory. Every stamp issued before it is void.

A register access that the ``clk`` domain has not yet performed when
``rst_n`` asserts is performed after ``rst_n`` ends, on the state after the
reset, and acknowledged then. An access that it performed just before
``rst_n`` asserts can still be acknowledged up to three ``reg_clk`` cycles
later, the time that its acknowledge takes through the synchronizer, with
the data read before the reset. An access whose ``reg_req`` is still high
when ``rst_n`` ends is performed again after it, even if it was
acknowledged before or during the reset. A write whose ``reg_req`` is high
when ``rst_n`` asserts therefore leaves its register either at its reset
value or at the written value. ``reg_ack`` rises only for an access that
the ``clk`` domain has performed.

10.2 Reset of ``reg_clk``
-------------------------

``reg_rst_n`` must be held low for at least 4 ``reg_clk`` cycles. While it
is low, ``reg_ack`` is low. It ends any register access. A write in
progress when it asserts may take effect or be dropped, and a read in
progress returns nothing. The ``clk`` domain keeps running. An
access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` ends;
its acknowledge comes once the ``clk`` side has finished any access cut by
the reset.

10.3 Both resets
----------------

The two resets may assert and end in any order. No port accepts a transfer
while the logic behind it is in reset.
