.. ===========================================================================
.. specification.rst : microarchitecture, partitions and pipeline
.. ===========================================================================

===============================================
OCC commit validator: design specification
===============================================

1. Design
=========

The validator is built at two levels. The top level ``occ_validator``
holds the ingress parser and hash, the request spine, the commit
sequencer, the drain gather chain, the response path and the register
port. The bank partition ``occ_bank`` is hardened once and placed eight
times, in two rows of four under a strip that holds the top's logic. Each
bank owns 1,024 stripes with their versions, the lock table for them, and
the staging memory for the lines written to them. The ports, flit formats
and visible behaviour are given in the interface specification; this
document describes how the design meets them.

The units are listed below.

.. table:: Units

   ================ ======= =======================================================
   Unit             Level   Function
   ================ ======= =======================================================
   ingress          top     skid buffer, framing, hash, credit check, batch numbers
   spine            top     one register of the hashed flit for each column
   sequencer        top     votes, decisions, written versions, status flits
   drain            top     drain gather chain, ``mwr_`` port, acceptances
   response         top     read slots, stamp flits, ``mrq_`` requests, read data
   regport          top     register port on ``reg_clk``, counters in ``clk``
   bank             bank    op queue, lock table, version tables, staging, bumps,
                            drain queue, drain merge from the bank below
   ================ ======= =======================================================

2. Internal resources
=====================

The sizes below are fixed by the design. ``LOCK_DEPTH`` is a parameter of
``occ_bank`` only, chosen from the first synthesis.

.. table:: Resources

   ============================ ========== ================================================
   Resource                     Count      Notes
   ============================ ========== ================================================
   write batch numbers          8          3 bits; allocated in order, freed in order when
                                           the status flit is sent
   read slots                   4          2 bits; allocated in order, freed in order when
                                           the stamp flit and every read request have gone
   op queue entries per bank    16         one per operation, and one for a batch end
                                           that carries no operation of the bank
   lock entries per bank        LOCK_DEPTH
   staging slots per bank       64         one per written line
   drain credits per bank       2          places in the receiver's drain buffer
   version queue per bank       4          new versions of written lines, waiting
                                           for the sequencer's table; a credit of
                                           the ingress
   ============================ ========== ================================================

A write batch holds its batch number from the cycle its header leaves the
ingress until its status flit is sent, and a read batch its read slot from
the same cycle until its stamp flit and every read request have gone. The
ingress skid buffer has two entries, which is enough for one flit a cycle
behind a registered ``treq_ready``.

A write batch needs at most 15 lock entries and 8 staging slots in one
bank, and a read header at most 8 op queue entries, all below the smallest
depth, so a partly admitted batch can always finish.

3. Pipeline
===========

Cycle 0 is the edge at which the batch's last flit is captured at the
``treq_`` pins. The registers that a flit passes without contention are
listed below.

.. table:: Pipeline of one flit

   ===== =================================================== ==============================
   Cycle Register                                            Place
   ===== =================================================== ==============================
   0     ingress input (skid buffer)                         strip, above column 0
   1     parse and hash, credit check                        strip
   2     column spine register, one copy per column          strip, above each column
   3     bank input                                          each bank, north edge
   4     lock match and install, version table read address  bank
   5     version compare, vote and result registers          bank
   6     vote received                                       sequencer, strip centre
   7     decision                                            sequencer
   8     decision at bank input                              each bank
   ===== =================================================== ==============================

Each bank looks up one operation per cycle. An operation that finds its
bank's queue empty moves from the bank input register straight to the
lookup stage. The vote of a batch leaves with the result of its last
operation in the bank, so each further operation of the last flit in one
bank adds one cycle to the decision, and three such operations still reach
the decision by cycle 10.

4. Bank partition interface
===========================

Every signal that crosses the bank's edge leaves a flip-flop in its sender
and enters a flip-flop in its receiver. Flow control across the edge uses
credits alone. Banks are numbered ``bank_id = 2 * column + row``, with
columns 0 to 3 from west to east and row 0 the north row.

4.1 Ports
---------

The bank's ports are listed below by group. Widths are in bits.

.. table:: Bank ports

   ==================== ===== ====== ========================================================
   Port                 Dir   Width  Function
   ==================== ===== ====== ========================================================
   ``clk``              in    1      clock
   ``rst_n``            in    1      synchronous reset, pipelined from the top
   ``bank_id``          in    3      this bank's number, tied at the top
   ``scan_en``          in    1      scan shift enable
   ``test_mode``        in    1      test mode; not used inside the bank
   ``scan_in``          in    4      chain inputs
   ``scan_out``         out   4      chain outputs
   ``op_valid``         in    1      a spine flit is present
   ``op_kind``          in    2      0 read header, 1 write header, 2 write data, 3 batch end
   ``op_batch``         in    3      write batch number; read slot in bits 1:0
   ``op_last``          in    1      the write batch ends with this flit
   ``op_mask``          in    8      operation ``i`` is present
   ``op_stripe``        in    104    stripe of operation ``i`` in bits ``13i+12:13i``
   ``op_line``          in    3      line index of a write data flit
   ``op_addr``          in    40     line address of a write data flit
   ``op_data``          in    512    line data; for a write header, version seen of entry
                                     ``i`` in bits ``32i+31:32i``
   ``dec_valid``        in    1      a decision
   ``dec_commit``       in    1      1 commit, 0 abort
   ``dec_batch``        in    3      its write batch number
   ``vote_valid``       out   1      the bank's vote for the next write batch
   ``vote_batch``       out   3      its batch number
   ``vote_mismatch``    out   1      a read-set version differed
   ``vote_held``        out   1      a stripe was held by another batch
   ``res_valid``        out   1      a lookup result
   ``res_kind``         out   1      0 stamp of a read, 1 new version of a written line
   ``res_batch``        out   3      read slot (bits 1:0) or write batch number
   ``res_line``         out   3      line index
   ``res_version``      out   32     stamp, or the version that a commit will write
   ``res_held``         out   1      stamp: the stripe is held
   ``res_wait``         out   1      stamp: the stripe is draining
   ``res_ticket``       out   7      stamp: the bank's drain count to wait for
   ``rel_valid``        out   1      one more of the bank's drained lines is accepted
   ``cr_op``            out   1      one op queue entry freed
   ``cr_lock``          out   4      lock entries freed this cycle
   ``cr_slot``          out   4      staging slots freed this cycle
   ``clr_busy``         out   1      version table clear in progress
   ``drn_valid``        out   1      a line to drain
   ``drn_data``         out   512    its data
   ``drn_addr``         out   40     its line address
   ``drn_batch``        out   3      its write batch number
   ``drn_south``        out   1      the line comes from the bank below
   ``drn_credit``       in    1      one place freed in the receiver's buffer
   ``acc_valid``        in    1      one line of this bank or the bank below accepted
   ``acc_south``        in    1      the accepted line was the bank below's
   ``sin_valid``        in    1      a line from the bank below (south edge)
   ``sin_data``         in    512    its data
   ``sin_addr``         in    40     its line address
   ``sin_batch``        in    3      its write batch number
   ``sin_credit``       out   1      one place freed in this bank's merge buffer
   ``sacc_valid``       out   1      one line of the bank below accepted
   ==================== ===== ====== ========================================================

4.2 Operations
--------------

Bank ``b`` takes operation ``i`` of a spine flit when ``op_mask[i]`` is set
and ``op_stripe[13i+2:13i]`` equals ``b``. Operations are queued in the
order of ``i``. A read header's operation ``i`` is line ``i`` of the read
slot. A write header's operation ``i`` is read-set entry ``i`` with its
version seen. A write data flit has operation 0 only, whose line is written
into a free staging slot in the cycle after it arrives. A flit with
``op_last`` set ends the write batch. The bank's vote leaves with the result
of the batch's last operation in the bank, or, where the bank has none in
the last flit, from an op queue entry that holds the batch end alone.

The lookup of a write operation (a read-set entry or a written line):

* a stripe held by another batch sets ``vote_held`` and installs nothing;
* a stripe locked by the same batch is matched against that entry;
* otherwise a new entry is installed, holding the stripe's current version;
* a read-set entry whose version seen differs from the current version sets
  ``vote_mismatch``;
* a written line gives ``res_kind = 1`` with the current version plus one.

The current version is that of the newest entry of the stripe if there is
one, else the version table's. A lookup in the cycle of an increment sees
the incremented version and the draining state.

The lookup of a read operation gives ``res_kind = 0`` with the current
version, ``res_held`` if a write batch holds the stripe, and ``res_wait``
with ``res_ticket`` if any entry of the stripe is draining. The ticket is
the number of lines of committed batches that the bank has counted so far,
modulo 128. Lines are counted when the decision is taken in, which is
before any of their stripes turns draining, so the ticket never lets a read
go ahead of the line that it waits for.

4.3 Decisions
-------------

Decisions arrive in batch order. On abort, every entry and staging slot of
the batch is freed at once. On commit, read-set entries are freed at once.
Each written stripe is incremented in its version table, one stripe per
cycle, and moves from held to draining in that cycle. Once all of the
batch's stripes in the bank are incremented, its staged lines are queued
for drain in data-flit order. A draining entry is freed when the last of
its lines has been accepted.

4.4 Drain
---------

The bank reads one queued line per cycle from staging, when the staging
port is free of writes and it holds a drain credit, and sends it on
``drn_``. A north-row bank merges the lines from the bank below, received
on ``sin_`` into a buffer of two lines, with its own, and sends the south
bank's lines with ``drn_south`` set. Acceptances come back on ``acc_`` in
the order in which lines were sent. The north bank passes the south bank's
acceptances on through ``sacc_valid``. For each acceptance of its own line
the bank pulses ``rel_valid`` three cycles after it captures the
acceptance, which is after the result of any lookup that saw that line's
stripe draining. The response unit lets a waiting read request go
once it has counted ``res_ticket`` releases from that bank.

A staging slot is named by the batch number and the line index, so the
slots of a batch number must be drained before the number is used again.
The number is freed only when the batch's status flit is sent, which is
after the last acceptance of its lines, and a new batch's first data flit
reaches the bank at least three cycles after that.

At the top, the drain merges the four columns onto ``mwr_``. Columns 0 to 2
meet in a gather register, the west column first, and the east column
(banks 6 and 7) takes the output stage in turn with it: after each line
from the gather register that leaves while an east line waits, the east
line goes next. Each column has two drain credits and needs two lines in
every nine cycles of an eight-bank stream, so the east column has no cycle
to spare. Served only when the gather register was empty, it lost a whole
batch whenever one of its lines came a cycle late, and a random bank order
committed one batch every 9.12 cycles instead of nine.

4.5 Credits
-----------

The ingress starts with no credits, and each bank starts with its two drain
credits. After reset each bank returns its full
op queue, lock table and staging depths through ``cr_op``, ``cr_lock`` and
``cr_slot`` during the version table clear, and from then on returns each
entry when it is freed, including one reserved for an operation that
installed nothing. A flit leaves the hash stage only when every bank has
the credits that it needs: one op queue entry per operation (at least one
for the last flit of a write batch), one lock entry per write operation,
and one staging slot per written line; and, for a header, a write batch
number or a read slot.

4.6 Rules settled by the protocol models
----------------------------------------

The protocol models of the messages and of the bank pipeline (model
datasheet, section on each model) needed the rules below, which the design
follows.

* A batch's own lock is a *held* entry with its batch number. A draining
  entry left by an earlier batch with the same number is not its own lock.
* A bank applies each decision when it arrives. A commit's increments queue
  in batch order behind it, and a batch's lines are queued for drain in the
  cycle of its last increment.
* A batch number is freed only after every bank has applied the batch's
  decision, which the status flit's place after the decision ensures.
* A lookup does not see a free made by the decision or acceptance taken in
  the same cycle.
* The drain ticket counts a batch's lines from its commit decision. Counted
  when the lines are queued, it lets a stamp be newer than its data: a read
  that looks a stripe up after its increment but before its lines are
  queued gets a ticket that is already reached.

5. Clocks and resets
====================

Only the two reset synchronizers have asynchronous flip-flops. Every other
flip-flop resets synchronously from a synchronizer's output. The valid and
ready outputs of every port are gated by that output, so they fall in the
cycle in which the reset asserts. In ``test_mode`` each synchronizer is
bypassed by its reset pin. ``rst_n`` reaches the banks through a pipeline
of registers and is taken there as a synchronous input.

The register port's request reaches ``clk`` through a two-flop
synchronizer and its acknowledge returns the same way. Address, write data
and read data cross in holding registers without reset, captured as
qualified data.

6. Floorplan
============

6.1 Bank partition
------------------

A bank is sized from its cells and macros together, because utilization
counts the macros. The first estimate below is replaced by the figures of
the first synthesis in the bank's implementation document.

.. table:: Bank outline estimate

   ========================================== ================
   Item                                       Area (um2)
   ========================================== ================
   standard cells, scan included              about 4,100
   four fakeregfile_128x64 (8.36 x 33.6 um)   1,124
   two fakeram7_64x256 (33.25 x 46.8 um)      3,112
   core at 54% utilization                    about 15,400
   ========================================== ================

At an aspect of 1.2:1 this gives about 136 by 114 um. The two staging
memories stand one above the other on the east edge (93.6 um), with their
pins facing west toward the lock table in the middle. The four version
memories do not fit in one column (134.4 um against about 114), so they
stand as two columns of two near the west edge, mirrored so that their pin
edges face each other across a channel. Each macro has a keep-out that
leaves room for about five hold buffers for each input pin. Every bank port
is on the north edge except the drain input from the bank below, which is
on the south edge under the drain output, so that a south bank's drain
output meets the north bank's drain input across the middle channel. The
bank's clock pin is at the middle of its north edge.

6.2 Top level
-------------

The block is a 2:1 rectangle. The banks stand in two rows of four with
channels of 12 um. The strip of top logic along the north edge carries the
spine, the drain chain and the read data side by side. At its busiest cut,
between the ``trsp_`` and ``mrd_`` pins, it carries about 2,100 east-west
wires. The horizontal layers M2, M4 and M6 give about 44 usable tracks per
um of height, so a strip of about 70 um keeps their use under 70%. A west
margin of about 40 um holds the register port, resets, scan and clock
entry and gives the 2:1 shape. The block is then about 620 by 310 um.

The south-row banks are reached on M7 over the north-row banks. About 770
signals (a spine copy and control) cross each north bank, about half of its
usable M7 after the power straps. The south bank's drain is merged through
the north bank instead of crossing it.

7. Clocks
=========

``clk`` enters on the west edge, and each bank's clock pin lies at the
middle of its north edge. One tree from the pin serves the top's registers
and the banks' clock pins, and the top's own registers are balanced to the
banks' insertion delay, taken from the banks' timing views. A trunk of
equal length to every column was tried first and left the registers 1.4 ns
after the pin (top level implementation, section 5). ``reg_clk``
clocks only the register port's own side, in the north-west corner of the
strip. SRAM clock
pins are on the register tree of their bank.

8. Power
========

Banks carry their own grid up to M6, with M6 power pins in their abstract.
M8 and M9 carry the top's mesh, joined to the banks' M6 straps through M7.
The static IR drop limit of 2.5% per rail is shared as 1.0% inside a bank
and 1.5% above it. Macro power is taken as 1.5 mW for each version memory
and 3 mW for each staging memory.

9. Test
=======

Scan is full, through mux-D scan flip-flops that replace the plain ones
after the floorplan and are stitched by location after a first global
placement. Each bank has four chains and the top eight, one of which holds
the ``reg_clk`` domain alone. The reset synchronizers are left out of the
chains, because ASAP7 has no scan flip-flop with an asynchronous reset.
Clock gates are integrated gating cells whose test enable is ``scan_en``.
The scan cell has only an inverted output, so chains invert at every
stage.

10. Timing
==========

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) for setup and
at the fast corner for hold, with 5% on-chip variation, 30 ps of setup and
8 ps of hold uncertainty, and a 10% derate on the SRAMs, whose views are
typical only. The critical paths are the spine's long wires, the lock
table's compare and install, and the SRAM read into the version compare.
Each of them is kept within one stage of about 0.95 ns after placement, so
that the 1.05 GHz revision remains a matter of sizing. SLVT cells are kept
under 15% of each level's cells, against a limit of 28%.

11. Size
========

The planned size was about 190,000 cells, 22,000 in each bank and 16,000
at the top. The first synthesis, listed below, puts the design at about
225,000 cells with ``LOCK_DEPTH`` at 32, the smallest accepted depth and
the one nearest the plan. This is the design's planned size from here on.
No function was removed or added to move it.

.. table:: Planned size after the first synthesis

   ===================== ================ ======== ==========================
   Level                 Cells            Copies   Source
   ===================== ================ ======== ==========================
   ``occ_bank``          22,887           8        implementation run S1
   ``occ_validator``     41,664           1        implementation run T2
   total                 about 225,000
   ===================== ================ ======== ==========================

The bank is larger than planned because its storage is wide (op queue
entries, the two-line drain buffer and the lock entries with their
versions), and because ASAP7's scan flip-flop has only an inverted output.
The top's own size stays within the specification's limit of 32,000 cells
only with the factor of 1.5 that the sign-off size check allows.
