.. ===========================================================================
.. r12_top_grid.rst : the top's grid for the banks' drop, runs T20 and V4
.. ===========================================================================

===================================================
Runs T20 and V4: the top's grid for the banks' drop
===================================================

Cause. Run V3 on layout T19 read a static drop of 4.49% on VDD at the bank
nodes, against the top's 1.5% share. Its branch currents show how sign-off
loads a bank: the bank's current enters at one node on each of its 21 M6
straps of a net, at the bank's center line (x = 195.156 um for
``u_bank1``), and none at the straps' other points. The M7 straps of the
bank grid stood every 13.6 um for each net, so each 3.3 mA share ran up to
4.4 um along a 0.288 um M6 strap (about 1.3 ohm/um) and then up to 10 um
along M7 to the next M8 strap. The rest of the drop lay in the mesh around
each bank, which reached 12 mV under the bank centers on its own.

.. code-block:: text

   M6,190.7440,58.1370,M6,195.1560,58.1370,0.001793
   M6,195.1560,58.1370,M6,204.3440,58.1370,0.001442
   u_bank1,VDD,M1,195.1560,58.1370,0.669122

Experiments. The drop analysis of V3 was repeated with one thread on
copies of the T19 layout to which a scratch script had added straps and
vias (the scratch scripts are not kept). Each takes about ten minutes a
net.

.. table:: Drop on edited copies of T19 (VDD unless named)

   ======= ============================================= ======= ======================
   Copy    Straps added over each bank                   Drop    Worst node
   ======= ============================================= ======= ======================
   T19     none (run V3)                                 4.49%   bank, 31.4 mV
   E1      M7 pair (VSS, VDD) 0.372 um off center        3.44%   bank, 24.1 mV
   E3      M8 for each net every 10 um                   3.33%   bank, 23.3 mV
   E2      E1 and E3                                     2.01%   bank, 14.1 mV
   E5      M7 pair, M8 for each net about every 6.7 um   1.70%   bank
   E4      M7 group of four, M8 as in E5                 1.60%   bank, 11.2 mV
   E4 VSS  as E4                                         1.63%   strip's lowest row, 11.4 mV
   ======= ============================================= ======= ======================

In E4 the bank nodes dropped 8.3 to 11.2 mV and the strip's cells at most
9.9 mV on VDD. On VSS the repeaters of the strip's lowest rows, next to the
north banks, dropped 11.4 mV, since their nearest VSS M8 strap lay 15 um
up the M5 straps.

Fix, layout T20 (commit ``cb8a835``). Over each bank a group of four M7
straps stands at the center line, and M8, which carries no signals at the
top, has a strap for each net every 6.08 um. M9 has a strap for each net
every 6 um rather than every 10 um, which E1 to E5 did not try. The
strip's M8 straps moved up 3.5 um, so that a VSS strap lies over its
lowest rows. The bump feed points were written again for the new M9
straps. The global router got 100 rounds instead of 30, since T19's
overflow was still falling when they ran out; 19 tracks were left, one
each on 19 gcell edges, 18 of them on M3.

.. table:: T19 and T20 (flow figures)

   ================================ ============ ============
   Figure                           T19          T20
   ================================ ============ ============
   Global route overflow (tracks)   25           19
   Detailed route violations        0            0
   Setup WNS, final, SS             met          met
   Hold, final (ps)                 +13.1        +13.1
   Cells (no fill, taps, banks)     130,659      129,527
   SLVT share                       10.3%        8.7%
   ================================ ============ ============

Timing audits. In V2 the audits of ``clocks``, ``sdc``, ``constrained``
and ``exceptions`` were stopped after 100 minutes. Their log shows one
path search for each of the top's 2,427 ports, once before and once after
the exceptions are applied. The same search, run in OpenROAD on T18 with
the functional constraints, takes 1.6 to 1.8 s a port with or without the
multicycle, reset and crossing exceptions, so the audits need about two
and a half hours, and V4 lets them run.

Own checks on T20 with the bank of R4: floorplan and pins 20 of 20, scan
shift through all 40 chains (245,840 bits), and flat timing FL2 met with
setup +30.7 ps and hold +19.8 ps at SS and hold +9.2 ps at FF in the
functional mode. The skew over every register of both levels is 60.9 ps
at SS and 41.1 ps at FF, against the 30 ps target.

Run V4, the top's first whole sign-off run to end (``signoff run
signoff/occ_validator.toml -j 8 --record`` on T20 with the bank of R4, 149
minutes). DRC (all 519 windows), LVS, the timing audits, slack in every
mode and corner, routing, mutants and goals pass. The audits and DRC are
marked failed only because their pending rows had nothing left to hold,
and those rows are removed.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_bank1/op_addr[6] 0.2888 ns (at most 0.2649),
         u_bank3/op_addr[17] 0.3123 ns (at most 0.2886)
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.101 % (at most 1.5), 14.7 mV at u_spine.g_column[2].data_n[181]$_DFF_P_ (462.699, 279.45)
         fail drop/VSS: 1.7487 % (at most 1.5), 12.2 mV at clkbuf_leaf_11_u_spine__0004_ (471.474, 288.9)
   FAIL  levels       0 of 1 items passed
         fail occ_bank: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row occ_validator:drc: remove the row
   figures: ... setup_slack_ns=0.030521 hold_slack_ns=0.013564 ... power_mw=59.517
   SIGNOFF FAIL occ_validator (not signed off): 21 passed; failed: drc, clocks, electrical, sdc,
   constrained, exceptions, levels; open: ir

The misses and their causes:

* Electrical: the drivers of two south-bank inputs stand about 30 um
  further from their pins than in T18, so their nets run 158 and 160 um,
  across the north banks, where no buffer can stand. The flow's own limit
  report of T20 already showed both, and the repair on the routes left
  them. Not mended in this run.
* Levels and the drop: a make call of the top's bump target rebuilt the
  bank's stages from the unchanged layout, since the stage stamps name the
  bank's folder, and wrote a new GDS file of the same layout (DEF and
  netlist equal to those of F5). Sign-off then matched no run of the bank
  to that file, and so took no current for the banks in the drop check.
  V4's 2.10% is the top's own cells alone. They drop more than on T19 (up
  to 14.7 mV against about 10 mV with the banks' current), and the cause
  has not been found: the strip's vias from the rails to M8 are the same
  in number as in T19.

Not run on T20: the drop with the banks' current, and a bank run on the
new GDS file.
