.. ===========================================================================
.. design_review.rst : review findings against the plan
.. ===========================================================================

==========================================
OCC commit validator: design review record
==========================================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete
case. The table gives the case, its severity, the change made to the plan
or the reason for none, and the test or run that covers it. A second
reading of the plan added the findings numbered S1 to S3, and a reading of
the changes made during implementation (the clock tree, the south margin,
the drain stages, the bank's output loads and the supply mesh) added C1
and C2; it found no fault in the drain stages. A reading of the tree at
the outline's entry into the limits added C3 to C6, and the hand-off and
release run added C7 to C10. A covering test
or run that does not exist yet is marked open.

2. Findings
===========

The findings and their resolution are listed below.

.. table:: Review findings

   ==== ================================================== ========= ============================================== ========================================
   No.  Failing case                                       Severity  Fix                                            Covered by
   ==== ================================================== ========= ============================================== ========================================
   R1   The strip carries the spine (about 680 wires),     critical  West margin of about 40 um and a strip of      top global route with no overflow, and
        read data (577) and drain (553) across the                   about 70 um, block about 622 x 311 um. The     the demand at the busiest cut and over
        ``trsp_``/``mrd_`` cut, about 2,100 wires with               south bank's drain merges through the north    the north banks: run T7 (open)
        control, against about 1,980 tracks in a 45 um               bank, leaving about 770 signals on M7 over
        strip; south-bank traffic used 83 to 92% of M7               each north bank.
        over the north banks.
   R2   A bank of 122 x 101 um at 54% leaves 2,418 um2 for major     Outline derived with macros in the             bank floorplan script and the CI
        cells, less than its own scan flops need; four               utilization, about 136 x 114 um; version       floorplan check (utilization, aspect)
        version memories (134 um) do not fit in one 114 um           memories as two columns of two near the west
        column.                                                      edge.
   R3   Flip-flops implied by the plan alone bring the top major     Top about 18,000 cells, bank about 23,000;     first synthesis cell counts per level,
        near 20,000 cells and the total near 196,000 at 64           ``LOCK_DEPTH`` set from the first synthesis.   run record of the depth choice
        lock entries.
   R4   With the vote entering a register in the           minor     Latency stated as 8 cycles; up to three        bench run ``latency`` (three and four
        sequencer, the decision reaches the banks in 8               operations of the last flit in one bank stay   operations of the last flit in one bank)
        cycles, and four operations of the last flit in              within 10; contention defined in the interface
        one bank take it to 11.                                      specification, section 7.2.
   R5   With a registered ready, three headers of seven    major     Skid buffer in ingress; a flit leaves the hash bank pipeline model at depths 32 and 96
        stripes each pass a room-for-the-largest-flit test           stage only with its exact credits (op entries, with a 15-stripe single-bank batch;
        against seven free lock entries; reserving 21                lock entries, staging slots, batch number,     bench run ``latency`` (15 stripes in one
        instead deadlocks a 15-stripe single-bank batch at           read slot).                                    bank) and run ``reads`` (eight lines in
        depth 32; a read header carries eight operations.                                                           one bank)
   R6   Written stripes locked until their lines reach     major     Stripes are held from lookup to decision, and  bench run ``contention`` (back-to-back
        memory make a later batch that rewrites the line             written stripes then draining until accepted   batches rewriting one line both commit);
        abort, although the requirement frees the stripe             on ``mwr_``; draining gives no conflict; a     message model (no stamp newer than its
        at the decision.                                             read of a draining stripe waits for the drain  data)
                                                                     before its request.
   R7   The read response had no credit; nine one-flit     major     Four read slots in the response unit, taken by bench run ``reads`` (back-to-back read
        read batches pile up about 5,700 bits of requests            ingress as a credit and freed when the         batches under back-pressure)
        and stamps.                                                  requests and stamp flit have gone.
   R8   Read requests in lookup order against data in line major or  ``mrq_`` strictly in read-batch and line der,  bench run ``reads`` (early line in a
        order deadlock ``mrd_`` when a later line is                 each after its own lookup.            ba       busy nk)
        looked up first.
   R9   A reset on one side of the register crossing lets  major     Holding registers without reset; read data     bench runs ``reset_reg`` and
        the other side capture changing or reset data;               held until the request falls; ``reg_ack``      ``reset_both`` (each cycle of a
        read data was not held until the request falls.              never rises from a domain in reset; the        transfer, first-cycle access after each
                                                                     interface specification states how a cut       reset)
                                                                     access ends (section 10).
   R10  A reset of ``clk`` alone mid-traffic returns stale major     ``rst_n`` is the reset of the whole ``clk``    bench run ``reset_clk`` (mid-traffic and
        memory data to a new batch, tears a committed                domain on both sides of each port; it voids    mid-drain; no status for a cut batch)
        batch, and leaves old stamps valid against                   every stamp and open batch; a commit's status
        versions that restart at zero.                               is sent after its last line is accepted.
   R11  Port valid and ready flops with an asynchronous    minor     Only the reset synchronizers are asynchronous; scan shift simulation through every
        reset fall out of full scan, because ASAP7 has no            every other flop resets synchronously; port    chain, chain length against the flop
        scan flop with an asynchronous reset.                        valid and ready are gated by the synchronized  count (open)
                                                                     reset; synchronizers bypassed in
                                                                     ``test_mode``.
   R12  Single-port staging takes two accesses a line, so  minor     Stated as a limit in the interface             bench run ``workload`` prints its spread
        eight lines in one bank allow one batch every 16             specification, section 8.                      and also measures a single-bank stream
        cycles.
   S1   A committed batch writes three stripes of one      major     Each written stripe stays held until its own   bank pipeline model (case of three
        version memory, so their increments take three               increment, and a lookup in the increment cycle increments); bench run ``contention``
        cycles. A later batch that looks up the third                sees the incremented version and the draining
        stripe in the second cycle finds it neither held             state together.
        nor draining, reads the old version and commits on
        it.
   S2   One-line write batches to one stripe, back to      major     An operation that finds its stripe held by an  bench run ``contention`` (sustained
        back: each batch that finds the stripe held votes            other batch votes no and installs no lock, and single-stripe stream with repeated
        no but still installs its lock, so the next one is           returns the reserved lock credit.              commits); bank pipeline model
        refused by a batch that will itself abort, and
        nothing commits while the stream lasts.
   S3   A read waiting for a drain watches ``mwr_``; the   major     The bank sends a release to the response unit  bench run ``reads`` (read racing a
        acceptance reaches the bank two cycles later, so a           for each accepted line, after the result of    drain); message model
        lookup just after the acceptance still reports               any lookup that saw the stripe draining, and
        draining, and the response unit waits for an                 the response unit counts releases and never
        acceptance that has gone by, blocking every later            watches ``mwr_``.
        read.
   C1   Each bank's M7 straps end at its outline. On a     major     M8 straps over the banks every 6.08 um for     static drop check of the top: V5 pass 
        north bank the VDD straps run 14.4 um past their             each net, so that no M7 strap end is more
        last M8 crossing; at 58.5 uA/um of bank current              than 3 um from an M8 strap of its net (T20).
        that end drops about 4.5 mV (0.64%), and a mesh
        model with the bank current spread over its M6
        pins reaches the whole 1.5% share.
   C2   The partition budget kept 190 ps outside, but the  minor     Budget restated with both terms, about 10 ps   flat timing run FL1 (setup +16.9 ps at
        last piece into a south bank is 130 um with no               spare (bank implementation datasheet, 6.2).    SS across the edge)
        buffer (153 ps, not 74) and the 1 ns tree costs
        port paths about 100 ps of variation.
   C3   The top Makefile defined and listed make targets   minor     Targets renamed equivalence-occ_bank and       git grep outside tools/ for the four
        named after the equivalence tool, and a run record           equivalence-final-occ_bank; the tool's         tools' names finds none (commit 33bd03d)
        quoted them, so the tool's name stood outside                commands stay in tools/flow.mk, and the run
        tools/.                                                      record uses the new names.
   C4   The README showed the top of T28 while T29 is      minor     make pictures draws the final layout of each   make pictures (part of make)
        signed off, and no picture of the bank's layout              level and revision from its DEF and writes the
        was committed.                                               small copies in doc/img; the README shows T29
                                                                     and R5.
   C5   The top routes to 131,976 cells from 43,772, and   major     Added cells counted by cause on T29: 33,887    run record r17 (layout T29, no new
        its worst setup paths are input port paths behind            hold buffers, most on scan paths across leaves layout); fixes open
        up to eight hold buffers; the cause of the added             (17,028) and input ports (10,176). Fixes named
        cells was not counted.                                       per class (lockup or falling-edge retiming
                                                                     across leaves, input delays that follow the
                                                                     tree, a top tree balanced to the bank's
                                                                     insertion); not tried.
   C6   The pending rows for the two skew misses gave the  minor     Each row names the section of the bank's       signoff/pending; targets script
        30 ps target without saying which registers it is            datasheet that derives its bound: 8.1 for the
        derived for.                                                 bank's tree, 6.2 for the partition budget
                                                                     across the edge.
   C7   The sign-off recipe (make signoff) stopped at the  major     The target script takes --pending: a measured  targets bad-input cases 35 to 37; the
        target script, which exits with status 1 on any              miss that the list names prints OPEN and       whole release run of faa8c46 (r20)
        miss, including the two skew misses that                     leaves the exit status alone, and an
        signoff/pending lists; the recipe had never run              unmeasured item still fails (279f029).
        whole.
   C8   The hand-off SDC files sourced a repository path   major     Each mode's SDC is written by the timer from   make handoff-readback, -revb and -fail-
        and the sign-off command's helper, which chip                the final netlist with the budgets as plain    case (r18)
        integration does not have, and the folders had one           delays; each level folder has FILES.txt and
        checksum file for both levels.                               its own SHA256SUMS.
   C9   The flat comparison rejected every current flat    minor     The comparison accepts those figures beside    make flat-compare on FL6
        summary, whose clock entries gained the per-copy             the ones it tabulates (bcd74d4).
        and port-register figures in r17.
   C10  The implementation datasheets gave the bank's      minor     Each figure now names its layout, with R5 and  doc/implementation_bank.rst,
        insertion, the top's chain lengths and pin spans             T29 figures beside the older ones.             doc/implementation_top.rst
        of earlier layouts as current.
   ==== ================================================== ========= ============================================== ========================================

The strip of R1 was later re-derived from the demand measured after the
first placement, 3,182 wires at its busiest cut, to 110.4 um, with the
block at 711.2 by 355.6 um (top implementation datasheet, run T7).
