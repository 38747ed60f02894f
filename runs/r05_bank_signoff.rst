.. ===========================================================================
.. r05_bank_signoff.rst : bank routed to GDS and its sign-off runs
.. ===========================================================================

================================================
Runs R1, R2, F1 and F2: bank layout and sign-off
================================================

Run R1 took the global route of G4 through detailed routing, fill, the
final report and the GDS (``make gds-occ_bank``), and wrote the views from
the routed bank (``make views-occ_bank``). Run F1 was the first whole
sign-off run of it (``signoff run signoff/occ_bank.toml``, 33 minutes).

First sign-off
==============

F1 passed timing at every corner in both modes, routing, DRC, LVS, grid,
IR drop, power, equivalence with the synthesized netlist and with the RTL.
Its misses were these:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed ...: test_mode
   FAIL  clocks       fail slew/func/TT: 138.08 ps (at most 60),
                      op_addr_q[33]$_DFF_P_/CLK; 112 of 8881 pins over
   FAIL  bench        fail run/test=reset_both: ... reg_ack rose 10.70 ns
                      after rst_n asserted, later than two reg_clk cycles
   ERROR coverage, mutants; FAIL gatesim    the same bench run
   ERROR record       runs/signoff.csv has no row for occ_bank

The 112 slow clock pins all hung on three leaves, ``clknet_leaf_24``,
``_63`` and ``_68``, which were the leaves that the version memories' clock
pins had been joined to after the tree. Each version memory has two clock
pins of 25 fF, and the leaf drivers stood 5.8 um to 28.1 um from them. Run
R2 gives each memory a copy of its nearest leaf buffer, fed from the leaf's
own input net and placed 2 um in front of the pin face. The worst register
clock slew at the typical corner fell from 138 ps to 51.8 ps.

``test_mode`` is carried by the bank only as one of the scan ports of every
level, since the reset synchronizers that it bypasses stand at the top. It
is listed under ``[[allow]]`` with that reason. The ``reset_both`` run
checks the top's register port and fails on the RTL as well, so it belongs
to the bench.

.. table:: Routed bank before and after the fix

   ================================== =============== ===============
   Figure                             R1              R2
   ================================== =============== ===============
   setup, SS, flow's final report     +32.2 ps        +48.3 ps
   hold, FF, flow's final report      +4.1 ps         +9.5 ps
   worst register clock slew, TT      138 ps          51.8 ps
   router violations                  0               0
   cells (taps and fill aside)        31,503          31,028
   cell area                          5,445.2 um2     5,417.3 um2
   ================================== =============== ===============

Second sign-off
===============

Run F2 (``make signoff-occ_bank SIGNOFF_ARGS=--record``, 38 minutes) on the
layout of R2 passed 25 checks and wrote the bank's row of
``runs/signoff.csv``. Its worst slacks were +51.1 ps setup at SS and
+8.3 ps hold at FF in the ``func`` mode, with 0.62% of static drop (within
the bank's 1.0%) and 48.0 mW at the typical corner.

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   PASS  structure    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR coverage     error run: run test=reset_both ... does not pass
   SIGNOFF FAIL occ_bank (not signed off): 25 passed; failed: coverage, mutants

The bench was committed anew while F2 ran. The coverage runs, which came
first, still failed on the old ``reset_both`` run, while the bench and
gate-level runs later in F2 passed on the new one. ``coverage`` alone,
run afterwards with its own output folder, passed its items. Both
remaining misses judge the bench.

During F2 the synthesis script and the scan stitch script were changed
for the top level. The bank's synthesis and placement were rebuilt from
them and gave the same placed database, so no later stage was redone.

After the last edits of comments and stamps, ``make views-occ_bank
equivalence-final-occ_bank`` (the target's present name) rebuilt the bank from the floorplan on in
2 minutes 20 seconds and gave the same DEF, LEF and Liberty views, byte for
byte. The GDS was streamed again and not compared.

The final netlist of each run was proved equal to the RTL by
``make equivalence-final-occ_bank`` (25 s and 15 s), with ``scan_en`` held low,
the scan outputs left out and the 40,000 fill and decap cells dropped.

Not checked: metal fill (the sign-off decks do not ask for density on this
kit), and the memories' own timing and power, for which only typical views
exist.
