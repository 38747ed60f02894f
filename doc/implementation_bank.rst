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
   ====== ============================================ ========================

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

4. Pins
=======

The pin plan is listed below. Pins alternate between M5 and M3 from one
place to the next, and each bus is in ascending bit order. The corners keep
2 um free, and ``clk`` stands on M5 at the middle of the north edge
(x = 69.036 um).

.. table:: Pin plan

   ======= ====================================================== ============ =====
   Edge    Ports, west to east                                    x (um)       Pins
   ======= ====================================================== ============ =====
   north   ``rst_n bank_id scan_en test_mode scan_in scan_out``   2.0 - 68.5   759
           ``dec_ vote_ res_ rel_valid cr_ clr_busy``
           ``op_valid op_kind op_batch op_last op_mask``
           ``op_stripe op_line op_addr op_data``
   north   ``clk``                                                69.036       1
   north   ``drn_valid drn_batch drn_addr drn_data drn_credit``   69.5 - 136.0 560
           ``acc_valid``, then ``drn_south acc_south``
   south   ``sin_valid sin_batch sin_addr sin_data sin_credit``   69.5 - 136.0 558
           ``sacc_valid``
   ======= ====================================================== ============ =====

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
   output load                     4 fF                   4 fF
   ``scan_en``                     0 at sign-off          1
   outside share of every port     65% (max), 0 (min)     65% (max), 0 (min)
   =============================== ====================== ======================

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
driving 22.6 fF: 74 ps, with 42 ps of wire). The outside keeps about 190 ps
to spare and the inside 48 ps.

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
chains 0 to 3, and the placement check traces every chain to its port.

8. Open points
==============

* Hold is not repaired before the clock tree, so the hold-buffer room of
  section 3.2 is not yet proved.
* Routing demand at the pin faces and the north edge (1,320 pins on
  138 um) is not judged before global routing.
* The views in ``build/occ_bank/views`` are taken from the placed bank with
  ideal clocks, and the memories have typical views only. Their figures are
  estimates until the bank is routed.
