.. ===========================================================================
.. implementation_bank.rst : bank partition datasheet
.. ===========================================================================

===================================================
OCC commit validator: bank partition implementation
===================================================

1. Design
=========

The bank partition ``occ_bank`` is hardened once and placed eight times
under the top level. It holds four version memories (``fakeregfile_128x64``)
and two staging memories (``fakeram7_64x256``), and routes its signals on
M2 to M6 only. Every port but the drain input from the bank below lies on
the north edge. The drain input lies on the south edge, under the drain
output, so that the drain of a south-row bank runs straight across the
channel into the north-row bank above it.

The figures in this document were measured in the runs listed below. Each
run rebuilds from the committed RTL with the make targets of the flow
(Tools of the implementation flow, section 2).

.. table:: Runs

   ====== ============================================ ========================
   Run    Content                                      RTL
   ====== ============================================ ========================
   S1     synthesis, ``LOCK_DEPTH`` = 32               commit ``454d1f4``
   P1     floorplan, scan, placement of S1             commit ``454d1f4``
   G1-G4  clock tree, repair and global route of S1    commit ``bef195e``
   R1     G4 routed, filled, streamed; views           commit ``bef195e``
   R2     R1 with a clock buffer for each memory       commit ``9f40d07``
   F1, F2 whole sign-off runs of R1 and R2             commit ``bef195e``
   ====== ============================================ ========================

Later runs, among them the layout R5 and its whole sign-off run B9, are
listed in ``runs/index.rst``.

2. Outline
==========

2.1 Size
--------

The outline is sized for 54% utilization with the memories counted, at an
aspect ratio of 1.2:1 (width over height). Synthesis run S1 gives the cell
area, and the memories count with their LEF outlines.

.. table:: Outline derivation

   ================================================== ===================
   Figure                                             Value
   ================================================== ===================
   Cells after synthesis (S1)                         22,887
   Registers (S1)                                     8,881
   Standard-cell area (S1)                            4,064.8 um2
   Memory area, 4 x 8.36 x 33.6 + 2 x 33.25 x 46.8    4,235.8 um2
   Core area at 54%                                   15,371 um2
   Core at 1.2:1                                      135.82 x 113.18 um
   Core on the site and row grid                      135.864 x 113.40 um
   Die, with 1.08 um round the core                   138.024 x 115.56 um
   ================================================== ===================

The core is snapped to 2,516 sites of 0.054 um and 420 rows of 0.27 um,
which gives 53.9% on the synthesized netlist. The 1.08 um ring between die
and core keeps the pins clear of the grid's straps.

2.2 Cell count by module
------------------------

The counts of run S1 are listed below by module. The lock table costs about
200 cells an entry, so ``LOCK_DEPTH`` moves the outline by about 35 um2 of
cells an entry.

.. table:: Cells by module (S1)

   =========================== ========= ===========
   Module                      Cells     Area (um2)
   =========================== ========= ===========
   ``occ_bank_lock_table``     6,372
   ``occ_bank_drain``          5,121
   ``occ_bank_staging``        3,631
   ``occ_bank_op_queue``       3,568
   ``occ_bank`` (own cells)    2,776
   ``occ_bank_result``         612
   other modules               807
   total                       22,887    8,201.2
   =========================== ========= ===========

The total area includes the memories' Liberty area (4,136.4 um2).

3. Macros
=========

3.1 Placement
-------------

The version memories stand as two columns of two at the west edge. The west
column is mirrored, so the pins of both columns (left edge, M4) face the
channel between them. The staging memories are stacked on the east edge,
flush with the core, with their pins to the west, toward the lock table.
Each origin lies on a site in x and on a multiple of 2.16 um in y, where the
rows and the M4 tracks under the memories' pins meet, so a stacked pair has
a gap of 0.96 um (version) or 0.72 um (staging) between its macros.

.. table:: Macro placement (P1)

   ==================================== ================ ================= ============
   Instance                             Lower left (um)  Upper right (um)  Orientation
   ==================================== ================ ================= ============
   ``u_versions.g_ram[0].u_ram.u_ram``  1.080, 23.760    9.440, 57.360     MY
   ``u_versions.g_ram[1].u_ram.u_ram``  1.080, 58.320    9.440, 91.920     MY
   ``u_versions.g_ram[2].u_ram.u_ram``  20.250, 23.760   28.610, 57.360    R0
   ``u_versions.g_ram[3].u_ram.u_ram``  20.250, 58.320   28.610, 91.920    R0
   ``u_staging.u_ram.u_high``           103.680, 10.800  136.930, 57.600   R0
   ``u_staging.u_ram.u_low``            103.680, 58.320  136.930, 105.120  R0
   ==================================== ================ ================= ============

3.2 Room for hold buffers
-------------------------

Each memory input needs about 50 ps of hold at every corner, which is about
five buffers (BUFx2, 0.0729 um2) an input. The room for them is kept free of
logic by soft placement blockages, which global placement obeys and later
repair may fill. Rows keep 1.08 um (x) and 0.54 um (y) from each macro.

.. table:: Hold-buffer room

   ====================== ========== ============ ========== ==================
   Face                   Inputs     Buffer area  Height     Room
   ====================== ========== ============ ========== ==================
   version channel        4 x 144    210 um2      68.2 um    10.81 um channel
   staging pin face       2 x 264    192 um2      94.3 um    4.32 um strip
   ====================== ========== ============ ========== ==================

The channel holds the buffers of both columns (3.1 um at full density) at
about 40%, so that the 576 inputs and 256 outputs of its pins can still be
routed, with a row halo on each side. The staging strip holds its buffers
(2.0 um) at about 50%. In run P1, 80 repair buffers lay in the channel and
263 in the staging strip.

From run G3 on, the staging strip is 8.64 um wide. With 4.32 um the drain's
flops were packed right behind the strip, in the column that also carries
the lower staging memory's data north, and global routing overflowed there
(section 9.1). No cell stands on a memory's pin keep-out, because the rows
end 1.08 um before each macro.

4. Pins
=======

The pin plan is listed below, with the spans of the pin shapes in the
bank's LEF view of layout R5. Pins alternate between M5 and M3 from one
place to the next, and each bus is in ascending bit order. The corners keep
2 um free, and ``clk`` stands on M5 at the middle of the north edge
(x = 69.036 um).

.. table:: Pin plan (LEF view of R5)

   ======= ====================================================== ================ =====
   Edge    Ports, west to east                                    x (um)           Pins
   ======= ====================================================== ================ =====
   north   ``rst_n bank_id scan_en test_mode scan_in scan_out``   2.02 to 68.47    759
           ``dec_ vote_ res_ rel_valid cr_ clr_busy``
           ``op_valid op_kind op_batch op_last op_mask``
           ``op_stripe op_line op_addr op_data``
   north   ``clk``                                                69.036           1
   north   ``drn_valid drn_batch drn_addr drn_data drn_credit``   69.55 to 135.99  560
           ``acc_valid``, then ``drn_south acc_south``
   south   ``sin_valid sin_batch sin_addr sin_data sin_credit``   69.55 to 135.74  558
           ``sacc_valid``
   ======= ====================================================== ================ =====

Each south pin has the x and layer of its north partner: ``sin_valid`` under
``drn_valid``, ``sin_batch``, ``sin_addr`` and ``sin_data`` under the drain
buses bit by bit, ``sin_credit`` under ``drn_credit`` and ``sacc_valid`` under
``acc_valid``. The places of ``drn_south`` and ``acc_south`` on the south
edge stay free.

5. Power grid
=============

Rails on M1 and M2 follow the rows. Straps on M5 (0.12 um) and M6 (0.288 um)
stand at 5.4 um, VDD and VSS side by side, and the M6 straps are the bank's
supply pins for the top's M7 straps. The memories' supply pins are M4 rails
across each macro. The core grid's M5 straps cross them, and a macro grid
puts in the M4 to M5 vias (run P1: 427 for each net on a staging memory and
88 on a version memory). No strap lies above M6, so no cut pitch needs to be
given.

Sign-off run F2 feeds each net over its 21 M6 pin straps and puts the
power of its workload on the grid. The figures are listed below.

.. table:: Grid figures (F2)

   =================================== =====================
   Figure                              Value
   =================================== =====================
   power, typical corner               48.0 mW
   of it, memories                     39.7 mW
   of it, clock network                2.1 mW
   static drop, worst net              4.37 mV (0.62%)
   drop allowed to the bank            1.0%
   =================================== =====================

Taps (``TAPCELL_ASAP7_75t_R``) stand every 25 um in each row and at both
ends of each row piece, also in the 10.81 um rows of the version channel,
so no cell lies further than 12.5 um from a tap.

6. Timing
=========

6.1 Constraints
---------------

The constraints are ``constraints/occ_bank_func.sdc`` and
``constraints/occ_bank_shift.sdc``, which both read
``constraints/occ_bank_common.tcl``. Times are in ps and capacitances in fF.

.. table:: Constraints

   =============================== ====================== ======================
   Item                            Functional mode        Shift mode
   =============================== ====================== ======================
   ``clk`` period                  1,000 ps               10,000 ps
   uncertainty, setup and hold     30 ps, 8 ps            30 ps, 8 ps
   derate, cells and wires         0.95 and 1.05          0.95 and 1.05
   derate, memories                0.90 and 1.10          0.90 and 1.10
   input driver                    BUFx4_ASAP7_75t_R      BUFx4_ASAP7_75t_R
   output load, results, scan      35 fF                  35 fF
   output load, drain              15 fF                  15 fF
   output load, other ports        4 fF                   4 fF
   ``scan_en``                     0 at sign-off          1
   outside share of every port     65% (max), 0 (min)     65% (max), 0 (min)
   =============================== ====================== ======================

The results of a south bank cross the bank above it on M7 to the top's
strip, whose first row is about 130 um from the pins, and the top can place
no cell nearer. In the top's run T12 such a net carried 32 fF against the
23 fF that the bank's output drivers then allowed, so the result outputs
are constrained with 35 fF, and the scan outputs, which also reach the
strip, likewise. The drain outputs of a south bank feed the bank above
across the channel, whose inputs allow a slew of only about 300 ps, and
are constrained with 15 fF (run R4).

Port delays count from the mean clock arrival at the bank's registers. In
the layout flow ``scan_en`` is left free, so that the shift paths are timed
and repaired for hold, and its paths get ten cycles, because it switches at
the shift pace.

6.2 Partition budget
--------------------

Every port is registered on both sides of the edge, so a path across the
edge holds one clock-to-output, wire and buffers, and one setup. The outside
part covers the top's register and up to 250 um of wire to the far bank.
Measured parts of run P1 (slow corner) give it as below.

.. table:: Budget across the edge

   ================================================ ===========
   Part                                             Delay
   ================================================ ===========
   clock to output of the sending register          86 ps
   250 um in three buffered pieces of about 83 um   345 ps
   skew between the top's and the bank's registers  30 ps
   outside, estimated                               461 ps
   outside, given (65%)                             650 ps
   inside, given, less 30 ps uncertainty            320 ps
   inside, worst in run P1 (``drn_data[490]``)      272 ps
   ================================================ ===========

A buffered piece of about 83 um was measured on an output of P1 (a BUFx3
driving 22.6 fF: 74 ps, with 42 ps of wire). The estimate leaves out two
things that the routed top shows. The last piece into a south bank is
about 130 um with no buffer, since no cell fits over the north bank or in
the channel, which scales the measured piece to about 153 ps. The top's
clock tree is about 1 ns long at SS, and 5% of variation on each side
takes about 100 ps from a port path. The outside then keeps about 10 ps to
spare, as flat timing of the routed levels agrees (setup +16.9 ps at SS in
run FL1), and the inside 48 ps.

6.3 Placed timing
-----------------

Run P1 is timed after detailed placement, at the slow corner, with ideal
clocks, the derates and the uncertainty above, scan flops and clock gates in.

.. table:: Placed timing (P1)

   ============================ ==========================================
   Figure                       Value
   ============================ ==========================================
   worst setup slack            +48.3 ps (``drn_data[490]``, output)
   worst internal slack         +75.7 ps (``u_lock_table.use_b``)
   total negative slack         0
   utilization, macros counted  60.0%
   cells (taps aside)           26,177, of them 2,828 buffers
   threshold share              RVT 89.6%, LVT 10.4%, SLVT 0%
   ============================ ==========================================

7. Scan
=======

After the floorplan each ``DFFHQNxN`` is swapped for the ``SDFHxN`` of the
same threshold. Both store the complement of D on QN, so the function holds
while ``scan_en`` is low. ``DFFHQx4``, which has no scan twin, is kept out of
synthesis and repair. The enables join ``scan_en``, which repair gives a
buffer tree (run P1: 457 buffers).

After global placement four chains are stitched by location. The die is cut
into four upright strips of equal flop count, and each chain runs down the
west half of its strip and back up the east half in bands of 3 um, from
``scan_in[k]`` to ``scan_out[k]``. The scan flop has only QN, so each stage
inverts the shifted bit. Run P1 has 2,220, 2,220, 2,220 and 2,221 flops in
chains 0 to 3, and the placement check traces every chain to its port. The
scan shift check finds the same four lengths in the final netlist of
layout R5.

8. Clock tree
=============

8.1 Tree
--------

The tree is built of BUFx12 cells from the clock pin at the middle of the
north edge, with its skew bounded by 30 ps. Clock wires are estimated with
the resistance of M5, on which the trunks are routed. The figures of run R2
are listed below, as the tree builder gave them at the slow corner.

.. table:: Clock tree (R2)

   =================================== =====================
   Figure                              Value
   =================================== =====================
   sinks (scan flops and clock gates)  8,881 and 146
   clock buffers                       630 and 6 for memories
   levels                              6
   latency                             281.4 to 321.7 ps
   skew of the tree                    40.3 ps
   largest slew at a register          44.9 ps
   clock wire                          23,212 um
   =================================== =====================

In the layout of R5 the tree builder gave a latency of 306.5 to 334.7 ps
at the slow corner, with 28.1 ps of skew, a largest slew of 45.1 ps at a
register and 22,357 um of clock wire.

8.2 Memory clocks
-----------------

The tree builder puts macros on a tree of their own, which clocks them well
ahead of the registers and costs a chain of hold buffers at every memory
input. The ten memory clock pins (``clk`` of each staging memory, ``wclk``
and ``rclk`` of each version memory) are therefore taken off the clock net
before the tree is built. After it, each memory gets a copy of the leaf
buffer that stands nearest to its clock pins, fed from the same net and
placed 2 um in front of the pin face, so the memory is clocked with the
registers of that leaf.

In run R1 the memory pins were joined to the nearest leaf net itself. A
version memory's two clock pins load 50 fF, and the leaf drivers stood
between 5.8 um and 28.1 um away, so 112 register clock pins on three leaves saw
up to 138 ps of slew at the typical corner (F1), against a limit of 60 ps.
With a buffer of its own for each memory (R2) the worst register clock
slew at the typical corner is 51.8 ps and the memory clock pins see
21.9 ps to 40.2 ps.

8.3 Repair after the tree
-------------------------

The port delays count from the mean clock arrival at the registers, which
only the built tree gives, so the functional SDC is read again once the
tree stands. Setup and hold are then repaired at the slow and the fast
corner, with a hold margin of 10 ps, which covers the few ps that hold
loses from global routes to extracted wires.

Every input register at a port needs hold padding. The input's minimum
delay is 0 from the mean arrival, so a register clocked at or after the
mean misses hold by the early and late spread of its own clock, the 8 ps
uncertainty and its hold time, about 35 ps at the fast corner before its
input buffer. Each memory input needs about 50 ps, and scan shift paths
between neighbouring flops on different leaves need some too. The delay
cells HB1xp67 to HB4xp67, which the platform's pattern for weak cells
bars, are freed for this, so one cell does the work of two to four
buffers. The hold cells of each run are listed in section 9.1.

9. Routing
==========

9.1 Global route
----------------

Global routing uses M2 to M6 with the platform's adjustment of 0.25 on
every layer. The runs that led to the layout of R1 are listed below, with
overflow counted in gcell edges over the adjusted capacity.

.. table:: Global route (G1 to G4)

   ==== =================================== =============== ========== ========== ========
   Run  Change                              Hold cells      Overflow   Overflow   Slack
                                            (tree + route)  (first)    (final)    (ps)
   ==== =================================== =============== ========== ========== ========
   G1   placement of P1                     4,842 + 853     14         1          +57.1
   G2   HB cells freed                      3,043 + 1,375   13         3          +36.4
   G3   staging strip 8.64 um               2,690 + 1,177   1          1          +23.5
   G4   placement at 90% routing demand     3,149 + 1,377   1          0          +24.7
   R2   a clock buffer for each memory      2,845 + 1,458   1          0          +31.1
   ==== =================================== =============== ========== ========== ========

The overflow of G1 and G2 lay in one column, 88 to 103 um in x and 54 to
72 um in y, in front of the staging pin faces. About 100 vertical routes
crossed y = 58 um in each 2 um of it, against 10 to 40 further west. They
carry the data of the lower staging memory to the drain and the north
edge, beside the wires of the drain's own flops. Widening the staging
strip moved those flops west (G3), and global placement now swells cells
until routing demand is at most 90% of capacity, which leaves room for
the hold cells that come after it (G4). The north edge, with its 1,320
pins, had no overflow in any run.

9.2 Detailed route and fill
---------------------------

Detailed routing of R2 ended with no violation after six iterations
(2,897, 562, 188, 47, 20 and 0 violations), in under a minute on 8
threads. Fill cells and decaps then fill every row. The figures of run R2
are listed below.

.. table:: Routed bank (R2)

   =================================== =====================
   Figure                              Value
   =================================== =====================
   router violations                   0
   signal wire                         312,183 um
   vias                                344,839
   cells (taps and fill aside)         31,028
   of them hold delay cells (HB)       6,135
   cell area                           5,417.3 um2
   utilization, macros counted         63%
   taps, fill cells, decaps            1,984, 17,411, 23,949
   =================================== =====================

9.3 Repair on the routes
------------------------

From run R3 on, the routed bank is repaired once more on its extracted
wires (``flow/common/eco.tcl``): fill cells come out, sizing, buffering and
hold padding work round by round with routing and extraction after each,
and the fill goes back. A round that makes timing or the limits worse is
undone. The bank keeps 5 ps of setup and 8 ps of hold in hand, since hold
inside a bank reads a few ps worse in flat timing than alone. In run R3 the
repair took the three hold buffers whose input slew was over its limit
(391 ps against 320 ps) back within it. Fill included, the bank went from
74,515 to 75,508 instances.

10. Routed timing
=================

The flow's last report reads the SPEF once for each corner. Sign-off
extracts again and times each mode and corner in a session of its own.
The worst slacks of run F2 are listed below, in ps.

.. table:: Routed slack (F2)

   ========= ========= ========= ========= =========
   Corner    Setup,    Hold,     Setup,    Hold,
             ``func``  ``func``  ``shift`` ``shift``
   ========= ========= ========= ========= =========
   SS        +51.1     +31.5     +3,201    +31.5
   TT        +148.1    +18.9     +3,298    +18.9
   FF        +198.9    +8.3      +3,349    +8.3
   ========= ========= ========= ========= =========

In run F2 the clock reaches the registers 276 ps after the clock pin on
average at SS (194 ps at TT, 147 ps at FF), with 35.5 ps of skew. The
registers at the ports lie within 17.8 ps of that mean, against 50 ps
allowed, and the slowest register clock edge is 30.4 ps at TT. In the
whole sign-off run B9 on the layout of R5 the mean arrival is 298.7 ps at
SS, 209.5 ps at TT and 159.1 ps at FF, with 35.3 ps of skew.

11. Views for the top
=====================

The views are written from the routed bank (``6_final.odb`` and its SPEF),
one corner a session, from the functional SDC without its driving cells
and with propagated clocks, so that each model carries the bank's own clock
latency. They were first written from run R2, and the current views come
from the layout of R5. ``build/occ_bank/views`` holds ``occ_bank.lef``,
whose supply pins are the 21 M6 straps of each net, ``occ_bank_slow.lib``,
``occ_bank_typical.lib``, ``occ_bank_fast.lib`` and ``occ_bank.gds``.

Pin ``clk`` carries the bank's insertion as a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc over the clock's input transition (0 to
308 ps), for both edges. This is the clock-tree path into the bank that
the top's tree has to meet. In the views of R2, at the sharpest clock slew
of the tables, it was 121.7 ps at the least in the fast view and 278.1 ps
at the most in the slow view. The arcs of the views of R5 are listed below
in ps.

.. table:: Clock-tree arcs of ``clk`` (views of R5, ps)

   ======= ============== ============== ================ ================
   View    Min arc, 20 ps Max arc, 20 ps Both arcs and    Both arcs and
           rising edge    rising edge    edges, at 0 ps   edges, whole
                                                          table
   ======= ============== ============== ================ ================
   slow    254.43         308.87         246.85 to 325.23 246.85 to 400.95
   typical 180.44         219.86         173.51 to 223.29 173.51 to 289.15
   fast    137.79         168.23         132.05 to 167.38 132.05 to 218.28
   ======= ============== ============== ================ ================

The arcs are a different figure from the mean arrival at the registers
that sign-off reports (section 10). At a rising edge of 20 ps, the mean
arrival of run B9 lies between the min and the max arc at every corner.

12. Sign-off
============

The current layout is that of run R5 (commit ``eaf743f``), which is R4
(commit ``1ad42c3``) built again from a clean checkout. Its latest whole
sign-off run B9 ends in SIGNOFF PASS, with setup +42.4 ps at SS, hold
+6.9 ps at FF, an IR drop of 0.62%, 49.0 mW, 31,707 cells and 5,455.4 um2
of cell area. The first whole run on R4, F5 (32 minutes with six
threads), gave the same timing and drop and 48.2 mW. The runs before it
are described below.

Run F2 (``make signoff-occ_bank SIGNOFF_ARGS=--record``, 38 minutes on the
layout of R2) passed 25 checks, among them timing in both modes at every
corner, clocks, electrical limits, routing, DRC, LVS, grid, IR drop,
power, structure, macros, equivalence with the synthesized netlist and
with the RTL, and gate-level simulation of both netlists. It failed
``mutants`` (76.7% caught, against 85%) and ``coverage``, which both judge
the bench. The coverage runs had started on the bench as it stood before
its latest commit, whose ``reset_both`` run failed; a later run of
``coverage`` alone on the new bench passed its items. The misses and their
causes stand in ``signoff/pending``, and the figures of F2 in
``runs/signoff.csv``.

13. Open points
===============

* The memories have typical views only, so their paths and their power are
  estimates at every corner.
* Scan shift paths take about a third of the hold cells. A chain order that
  follows the clock leaves could save most of them.
