.. ===========================================================================
.. r21_bank_clock_balance.rst : bank tree skew evened out by ECO (R9)
.. ===========================================================================

==============================================================
Runs R9, B12, V12 and FL10: the bank's tree evened out by ECO
==============================================================

1. Aim
======

The bank's tree skew at sign-off is 35.3 ps on R5 (B10) against the 30 ps
that its tree is built to. R7 (``r19_bank_skew.rst``) reached 25.8 ps by
building the tree again, but the top then had to be synthesized and laid
out again on the new views, and lost setup margin and the skew across the
levels. R9 tries the other way: it keeps R5's routed bank and changes only
the cells of the tree that stand at the two ends of the skew, so that the
bank's insertion, its views and the top's layout T29 can stay as they are.

The skew below is sign-off's figure, the latest minus the earliest clock
arrival over the bank's 8,881 register clock pins at SS, each arrival the
mean of the early and the late one, with memories and clock gates left
out. The flow's figures come from the timer on the flow's databases with
the flow's own extraction, which read 1.1 ps under sign-off on R5.

2. Trials
=========

Each trial ran on a copy of R5's routed database after its repair on the
routes, with four threads. The figures are listed below.

.. table:: Bank register skew by trial (SS, flow's extraction)

   ================================================= ========= ========= ==========
   Trial                                             Skew (ps) Mean (ps) Kept
   ================================================= ========= ========= ==========
   R5 as routed                                      33.5      294.5
   router's own tree repair, bounded at 26 ps        33.5      294.5     undone
   memories' clock copies beside their leaf buffers  30.2      294.2     yes
   and ten cells of the tree resized (R9)            24.5      294.2     yes
   the ten cells resized without moving the copies   27.7      294.6     no
   R9's ten cells and three more leaf drivers        33.9      294.2     no
   ================================================= ========= ========= ==========

The router's tree repair judges its own skew figure, 55.2 ps, which takes
in the drain's clock gates. One round changed 117 cells of the tree and
left that figure as it was, so the round was undone, with or without the
data paths taken into account.

The copies of the memories' clock are placed at the pin face of each
memory by ``post_cts.tcl``, after the tree is balanced, so the shared
leaf nets carry the wire to the memories (``r19_bank_skew.rst``). Moving
the six copies beside their leaf buffers took 3.3 ps off the skew.

The earliest registers then sat behind the version gates of lock entries
15 and 17, and the latest behind those of entries 9, 10, 11 and 16, whose
single buffers drive 32 flops each. The ten cells that R9 resizes are the
four leaf buffers behind entries 15 and 17 (BUFx12 to BUFx8), the four
32-flop buffers (BUFx12 to BUFx16f), the gate of entry 15 (ICGx2 to ICGx1)
and that of entry 16 (ICGx2 to ICGx3). Upsizing the three leaf drivers
that feed the late gates as well brought the latest registers to 306.9 ps,
but rerouting their parent nets moved other leaves up to 18.6 ps earlier,
so that change was left out.

3. Sign-off of R9
=================

B12 ran nine checks of sign-off on R9 with ``--only`` (placement,
routing, parasitics, slack, clocks, electrical, drc, lvs and equiv),
through ``make bank-skew-signoff`` with four threads, in 14 minutes. All
nine pass, and an earlier run of the same checks on the same DEF gave the
same figures. Its verdict and the clock figures read:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 856 s
   figures: die_area_um2=15950 core_area_um2=15407 cell_area_um2=5455.5 wire_length_um=3.0435e+05 period_ns=1 setup_slack_ns=0.044113 hold_slack_ns=0.005691
   SIGNOFF PARTIAL occ_bank_skew (not signed off): 9 passed; not run: lock, design, bench, ...
   clock_skew_ns 0.026153, port_skew_ns 0.008347, clock_latency_ns 0.298427 (report.json)

The figures are listed below against B10 on R5.

.. table:: R5 and R9 at sign-off

   ================================== ============== ==============
   Figure                             R5 (B10)       R9 (B12)
   ================================== ============== ==============
   Tree skew, SS (ps)                 35.3           26.2
   Mean clock arrival, SS (ps)        298.7          298.4
   Mean clock arrival, FF (ps)        159.2          159.0
   Port register skew (ps)            8.5            8.3
   Clock slew, TT (ps)                30.7           30.7
   Setup, ``func``, SS (ps)           +42.4          +44.1
   Hold, ``func``, FF (ps)            +6.9           +5.7
   Cells (fill, taps, decaps aside)   31,707         31,707
   DRC, LVS, routing, equivalence     clean          clean
   ================================== ============== ==============

The hold margin falls by 1.2 ps, on the path from lock entry 17 to entry
15, whose capture clock the slower gate of entry 15 delays.

4. The top on R9
================

V12 ran ``--only slack,clocks,electrical`` on the top's layout T29 as
built, with R9's views in place of R5's, with four threads, in 90
minutes, most of them in the clocks check. FL10 is the flat timing of T29
with R9 (``make flat-skew``, 2 minutes). The figures are listed below.

.. table:: The top of T29 on R5 and on R9

   ================================== ============== ==============
   Figure                             on R5          on R9
   ================================== ============== ==============
   Setup, ``func``, SS (ps)           +25.4 (V10)    +25.4 (V12)
   Hold, ``func``, FF (ps)            +11.3 (V10)    +11.3 (V12)
   Electrical limits                  13 of 13       13 of 13
   Clocks                             16 of 16       16 of 16
   Flat setup, SS (ps)                +29.5 (FL6)    +29.5 (FL10)
   Flat hold, SS / FF (ps)            +6.1 / +9.2    +7.3 / +6.2
   Flat skew over all registers,      78.6 / 43.3    75.9 / 53.9
   SS / FF (ps)
   Flop skew in one copy, FF (ps)     20.9           17.7
   Memory clock pins of one copy,     462.5 to 476.6 465.2 to 487.3
   FF (ps, u_bank0)
   ================================== ============== ==============

The top's worst paths do not pass the banks, so its slack is unchanged.
Across the levels the skew falls at SS and grows at FF, where the
memories now come last: each moved copy drives the whole wire to its
memory, and the memories' clock arrives up to 10.8 ps later at FF. The
flat hold at FF is the lock entry path of section 3, 6.2 ps in every copy.

5. What R9 needs to go into the tree
====================================

``make bank-skew`` builds R9 from R5's routed database in the flow's
variant ``skew`` (``tools/skew.mk``, ``flow/occ_bank/clock_balance.tcl``)
in under a minute, and writes its views. It was run on a checkout of the
commit that adds it, on R5's database, and its DEF, netlist, SPEF and
views equal those of the trial. ``make bank-skew-signoff`` and ``make
flat-skew`` made B12 and FL10. V12 was run with the same checks on views
equal to those of ``make bank-skew``, before ``make top-skew-signoff``
existed, and that target has not run itself. None of these targets is
part of ``make`` or ``make signoff``.

Taking R9 into the release needs more than the bank: the top's synthesis
and floorplan read the bank's views, so new views would lay the top out
again, as they did for T30. The top would have to be laid out against R5's
views and judged with R9's. Revision B's bank ECO E2 starts from R5 and
would start from R9, and all four whole sign-off runs would follow.

6. Not checked
==============

* B12 and V12 ran chosen checks with ``--only``, so neither is a sign-off.
  Gate-level simulation, power, drop, mutants and the bench were not run
  on R9.
* The memories' timing rests on their typical views.
* Revision B was not built on R9.
