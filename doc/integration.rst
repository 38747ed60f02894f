.. ===========================================================================
.. integration.rst : chip integration datasheet of both levels
.. ===========================================================================

===========================================
OCC commit validator: integration datasheet
===========================================

1. Block
========

``occ_validator`` is a hard block for ASAP7. It is a 2:1 rectangle with
every flit and memory port on its long north edge and the register port,
clocks, resets and scan on its west edge. It contains eight copies of the
hardened bank partition ``occ_bank``, each with four ``fakeregfile_128x64``
and two ``fakeram7_64x256`` macros, 48 macros in all. The chip places only
``occ_validator``. The bank's views are delivered as well, because the
block's GDS and netlist instantiate it and a flat or hierarchical timing
run of the block reads them.

Revision A runs ``clk`` at 1.0 GHz. Revision B runs it at 1.05 GHz
(952 ps) and was made by a timing ECO on revision A's routed layouts, so
both revisions share outline, pins, abstract, clock tree and logic
(section 8). Every figure below names the run or the file that gave it.
The sign-off runs are B9 (bank, revision A), V9 (top, revision A), BB6
(bank, revision B) and VB6 (top, revision B), all of which end in SIGNOFF
PASS (``runs/index.rst``). They judge the layouts R5, T29, E7 and E8.
Power and static drop rest on the bench's workload run, which since B9
and V9 also measures two one-bank streams of 96 batches and runs 11,794
cycles instead of 6,487 (``runs/r22_one_bank_rate.rst``). Its average
activity is lower, and so are the power and drop figures of BB6 and VB6
and those of revision A that name B15 and V16.

The main figures of each level and revision are listed below. Slack is
the worst of the ``func`` mode, setup at the slow corner (SS) and hold at
the fast corner (FF). Power is at the typical corner on the bench's
workload run.

.. table:: Main figures

   =============================== ============ ============ ============ ============
   Figure                          bank A (B9)  bank B (BB6) top A (V9)   top B (VB6)
   =============================== ============ ============ ============ ============
   Layout                          R5           E7           T29          E8
   Die (um)                        138.024 x    138.024 x    711.18 x     711.18 x
                                   115.56       115.56       355.59       355.59
   ``clk`` period (ps)             1,000        952          1,000        952
   Setup slack, SS (ps)            +42.4        +15.9        +25.4        +12.1
   Hold slack, FF (ps)             +6.9         +6.2         +11.3        +11.3
   Power, typical, earlier         49.0                      459.0
   workload (mW)
   Power, typical, present         47.6 (B15)   49.4         435.4 (V16)  452.2
   workload (mW)
   Placed cells (own)              31,707       31,707       131,976      131,994
   Registers (own)                 8,881        8,881        19,677       19,677
   =============================== ============ ============ ============ ============

The power of the top includes its eight banks, each counted with the
power of its own run (V9, V16, VB6).

2. Pins
=======

2.1 Top level
-------------

Signal pins of ``occ_validator`` lie on the north and west edges only, as
listed below in their order along each edge, from the block's LEF view
(``build/occ_validator/views/occ_validator.lef``, layout T29). On the north
edge the order runs west to east, with the bits of each bus ascending
eastwards. On the west edge it runs north to south, with bit 0 of each bus
at its north end. Pins alternate between the two layers of their edge from
one track to the next. The span is the pin edge coordinate, x on the north
edge and y on the west edge, in um.

.. table:: Signal pins of occ_validator

   ===== ============== ===== ==== ====== ======= ===================
   Order Bus            Width Dir  Edge   Layers  Span (um)
   ===== ============== ===== ==== ====== ======= ===================
   1     ``treq_data``  576   in   north  M5, M7  3.36 to 173.41
   2     ``treq_ready`` 1     out  north  M5      173.62
   3     ``treq_valid`` 1     in   north  M7      173.89
   4     ``trsp_data``  576   out  north  M5, M7  174.14 to 345.63
   5     ``trsp_ready`` 1     in   north  M5      345.89
   6     ``trsp_valid`` 1     out  north  M7      346.11
   7     ``mrd_data``   576   in   north  M5, M7  346.37 to 518.18
   8     ``mrd_ready``  1     out  north  M5      518.40
   9     ``mrd_valid``  1     in   north  M7      518.66
   10    ``mwr_data``   576   out  north  M5, M7  518.88 to 690.66
   11    ``mwr_ready``  1     in   north  M5      690.91
   12    ``mwr_valid``  1     out  north  M7      691.14
   13    ``mrq_addr``   40    out  north  M5, M7  691.39 to 702.82
   14    ``mrq_ready``  1     in   north  M5      703.06
   15    ``mrq_tag``    12    out  north  M5, M7  703.30 to 707.88
   16    ``mrq_valid``  1     out  north  M7      708.10
   17    ``reg_req``    1     in   west   M4      354.34
   18    ``reg_write``  1     in   west   M6      353.86
   19    ``reg_addr``   8     in   west   M4, M6  353.40 to 350.02
   20    ``reg_wdata``  32    in   west   M4, M6  349.61 to 333.76
   21    ``reg_clk``    1     in   west   M4      333.31
   22    ``reg_rst_n``  1     in   west   M6      332.80
   23    ``reg_ack``    1     out  west   M4      332.35
   24    ``reg_rdata``  32    out  west   M4, M6  331.94 to 316.08
   25    ``clk``        1     in   west   M4      300.19
   26    ``rst_n``      1     in   west   M6      299.78
   27    ``scan_en``    1     in   west   M4      299.42
   28    ``test_mode``  1     in   west   M6      299.07
   29    ``scan_in``    40    in   west   M4, M6  298.68 to 282.82
   30    ``scan_out``   40    out  west   M4, M6  282.50 to 267.01
   ===== ============== ===== ==== ====== ======= ===================

The north edge holds 2,366 pins at a median pitch of 0.252 um, with gaps
of about 2 um where the M5 supply straps reach the edge. The west edge
holds 161 pins, 0.33 to 0.5 um apart within a group. Signals inside the
block are routed on M2 to M7 (V9), and M8 and M9 carry the block's supply
mesh (section 3).

2.2 Bank partition
------------------

The bank's pins lie on its north edge, except the drain input from the bank
below, which lies on the south edge under the drain output. The groups are
listed below in order from west to east, from
``build/occ_bank/views/occ_bank.lef`` (layout R5). Pins alternate between
M3 and M5, and every bus is in ascending bit order.

.. table:: Signal pins of occ_bank

   ===== ====================================================== ===== ====== ===================
   Order Ports                                                  Pins  Edge   Span (um)
   ===== ====================================================== ===== ====== ===================
   1     ``rst_n bank_id scan_en test_mode scan_in scan_out``   14    north  2.02 to 3.19
   2     ``dec_valid dec_commit dec_batch``                     5     north  3.26 to 3.62
   3     ``vote_* res_* rel_valid cr_* clr_busy``               66    north  3.71 to 9.43
   4     ``op_valid op_kind op_batch op_last op_mask``          674   north  9.47 to 68.47
         ``op_stripe op_line op_addr op_data``
   5     ``clk`` (M5)                                           1     north  69.02
   6     ``drn_valid drn_batch drn_addr drn_data drn_credit``   560   north  69.55 to 135.99
         ``acc_valid drn_south acc_south``
   7     ``sin_valid sin_batch sin_addr sin_data sin_credit``   558   south  69.55 to 135.74
         ``sacc_valid``
   ===== ====================================================== ===== ====== ===================

Each south pin has the x and layer of its north partner, so a south-row
bank's drain output meets the drain input of the bank above it across the
channel. Signals inside the bank are routed on M2 to M6 (B9).

2.3 Supply pins
---------------

Each level has one supply net of each kind, ``VDD`` and ``VSS``. The pins
of their abstracts are listed below.

.. table:: Supply pins

   ========== ===== ===================================================================
   Level      Layer Pins of each net
   ========== ===== ===================================================================
   top        M9    118 vertical straps, 2 um wide, over the die height, every 6 um
   top        M8    48 strap ends, 0.04 um deep, at the east edge
   top        M1    414 (``VDD``) and 416 (``VSS``) rail ends of 0.018 um at the die edges
   top        M2    414 (``VDD``) and 416 (``VSS``) rail ends of 0.018 um at the die edges
   bank       M6    21 horizontal straps, 0.288 um wide, 135.864 um long, every 5.4 um
   ========== ===== ===================================================================

The M9 straps are the top's supply pins, on which the chip's bumps land
(section 3.2). The M1, M2 and M8 shapes are the ends of rails and straps
at the die edge, and sign-off feeds the block through the M9 straps alone.
The bank's M6 straps are its supply pins, on which the top's M7 straps
land. ``VDD`` and ``VSS``
alternate within each pitch.

3. Power
========

3.1 Supply straps
-----------------

The straps of both levels are listed below, from ``flow/occ_bank/pdn.tcl``
and ``flow/occ_validator/pdn.tcl``. Each pitch holds one ``VDD`` and one
``VSS`` strap.

.. table:: Supply straps

   ===== ====== ========== ======== ========= =============================================
   Level Layer  Direction  Width    Pitch     Where
   ===== ====== ========== ======== ========= =============================================
   bank  M1, M2 horizontal 0.018 um 0.27 um   cell rails
   bank  M5     vertical   0.12 um  5.4 um    whole core; vias to the memories' M4 rails
   bank  M6     horizontal 0.288 um 5.4 um    whole core; supply pins
   top   M1, M2 horizontal 0.018 um 0.27 um   cell rails of the strip and the south margin
   top   M5     vertical   0.504 um 10.80 um  outside the banks
   top   M7     vertical   0.544 um 13.60 um  over each bank, on its M6 straps
   top   M7     vertical   0.544 um 1.488 um  group of four over each bank's center line
   top   M8     horizontal 2.0 um   10.00 um  outside the banks
   top   M8     horizontal 2.0 um   6.08 um   over each bank
   top   M9     vertical   2.0 um   6.00 um   whole die; supply pins
   ===== ====== ========== ======== ========= =============================================

M4 and M6 of the top carry no supply straps, which keeps the horizontal
tracks of the strip free for its buses.

3.2 Supply bumps
----------------

The drop figures of the top assume the chip's supply bumps below, which
``flow/occ_validator/bumps.py`` places on the routed top's M9 straps and
writes to ``signoff/occ_validator.bumps.toml``. The bank's drop is taken
with ideal supplies on its 21 M6 pin straps of each net (B9, BB6).

.. table:: Supply bump grid of the top

   ============================== ==================================================
   Item                           Value
   ============================== ==================================================
   Pitch, each rail               40 um in x and in y
   First bump                     10 um from the west and south die edges (``VDD``)
   ``VSS`` grid                   offset from ``VDD`` by 20 um in x and in y
   Pad                            16 um square, centred on an M9 strap of its net
   Feed                           every M9 strap of its net wholly under the pad
                                  (three), in 2 um boxes along the pad
   Bumps                          162 ``VDD``, 136 ``VSS``
   Feed points                    3,888 ``VDD``, 3,264 ``VSS`` (V9, VB6)
   ============================== ==================================================

A sparser bump grid, or bumps that miss the M9 straps, raises the top's
drop above its share. The bump file is written again whenever the M9
straps move.

3.3 Drop budget
---------------

The static drop limit is 2.5% of the 0.7 V supply on each rail, shared as
1.0% inside a bank (``signoff/occ_bank.limits.toml``) and 1.5% above it
(``signoff/occ_validator.limits.toml``). The measured worst drops are
listed below, on the bench's present workload run. The sum is that of
the worst bank node and the worst top node, as the target script adds
them (``runs/r23_revision_b_again.rst``).

.. table:: Static drop

   ========== ====== ====== ================= =================
   Level      Rail   Share  Revision A        Revision B
   ========== ====== ====== ================= =================
   bank       VDD    1.0%   0.62%, 4.37 mV    0.65%, 4.54 mV
                            (B16)             (BB6)
   bank       VSS    1.0%   0.57%, 3.96 mV    0.59%, 4.11 mV
                            (B16)             (BB6)
   top        VDD    1.5%   0.92%, 6.42 mV    0.96%, 6.74 mV
                            (V16)             (VB6)
   top        VSS    1.5%   1.03%, 7.24 mV    1.09%, 7.60 mV
                            (V16)             (VB6)
   both       VDD    2.5%   1.54%             1.61%
   both       VSS    2.5%   1.60%             1.67%
   ========== ====== ====== ================= =================

The top's worst ``VDD`` node lies at a leaf buffer of the clock tree in
the strip's lowest rows, east of the middle, and its worst ``VSS`` node at a clock buffer of
the spine in the middle of the strip (V16, VB6). The earlier workload
run, whose one-bank streams took about 30% of its cycles against about
60% now, gave the top 1.26% and 1.21% at revision A (V9) and 1.32% and
1.28% at revision B (VB3), and both levels 1.88% and 1.78%, and 1.97% and
1.86%; those figures stay the better estimate of a busy block. Both
drops rest on the memories' power (section 7).

4. Clocks
=========

4.1 Clocks and periods
----------------------

``clk`` and ``reg_clk`` are asynchronous to each other, and every path
between them is bounded to one ``clk`` period without a hold check
(``constraints/occ_validator_func.sdc``). The chip must provide the
periods listed below.

.. table:: Clock periods

   =========== ============ ============ ============
   Clock       ``func`` A   ``func`` B   ``shift``
   =========== ============ ============ ============
   ``clk``     1,000 ps     952 ps       10,000 ps
   ``reg_clk`` 5,000 ps     5,000 ps     10,000 ps
   =========== ============ ============ ============

Both modes carry 30 ps of setup and 8 ps of hold uncertainty and derates
of 0.95 and 1.05 on cells and wires.

4.2 Insertion delay
-------------------

The Liberty views are written from the routed layout with propagated
clocks and the functional constraints, derates included, so each clock
pin carries the block's own insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs that depend on the edge rate at the pin. The
rising-edge arcs at an input transition of 20 ps and 40 ps are listed
below, read from ``build/occ_bank/views/occ_bank_{slow,fast}.lib``,
``build/occ_validator/views/occ_validator_{slow,fast}.lib`` and revision
B's views under ``build/revb/*/views/``.

.. table:: Clock insertion in the Liberty views (ps, rising edge)

   =============== ====== ======== ================= =================
   Pin             Corner Revision Min arc, 20 / 40  Max arc, 20 / 40
   =============== ====== ======== ================= =================
   bank ``clk``    SS     A        254.4 / 261.7     308.9 / 316.1
   bank ``clk``    SS     B        254.4 / 261.7     308.9 / 316.1
   bank ``clk``    FF     A        137.8 / 142.2     168.2 / 172.6
   bank ``clk``    FF     B        137.8 / 142.2     168.2 / 172.6
   top ``clk``     SS     A, B     780.6 / 788.3     881.4 / 889.1
   top ``clk``     FF     A, B     446.6 / 451.8     502.1 / 507.1
   top ``reg_clk`` SS     A, B     75.9 / 83.7       81.1 / 88.9
   top ``reg_clk`` FF     A, B     43.4 / 48.7       46.8 / 52.0
   =============== ====== ======== ================= =================

Revision B's arcs differ from revision A's by 0.03 ps at most, because the
ECO left both clock trees as they were. The falling-edge arcs are longer,
by up to 27.7 ps for the bank and 88.3 ps for the top's ``clk`` at SS.
Over the whole table of input transitions (0 to 308 ps for the bank, 0 to
318 ps for the top) and both edges, the bank's arcs span 246.9 to
401.0 ps at SS and 132.1 to 218.3 ps at FF, and the top's ``clk`` arcs
773.3 to 1,038.4 ps at SS and 440.6 to 573.7 ps at FF. The top's clock
tree reaches each bank's clock pin ahead of its own registers by the
bank's insertion, taken from the bank's slow view (top level
implementation, section 5).

4.3 Port registers and port budgets
-----------------------------------

The port budgets of both levels are counted from the mean clock arrival
at the level's port registers, the registers that capture a path from an
input or launch one to an output. An input or output delay of ``d`` gives
the outside part of the path ``d`` from the clock edge as it arrives, on
average, at those registers. A neighbour whose registers are clocked at
the same arrival gets the whole outside share, and any offset between the
two comes out of it. The mean arrivals and the spread of the port
registers about them are listed below.

.. table:: Clock arrival at the port registers (functional mode)

   ============= ======== ========= ======== ======== ======== ============
   Clock         Port     Run       SS (ps)  TT (ps)  FF (ps)  Worst off
                 regs                                          mean, SS
   ============= ======== ========= ======== ======== ======== ============
   bank ``clk``  1,867    B9, BB6   298.7    209.5    159.1    8.3 ps
   top ``clk``   4,160    V9, VB6   856.1    624.5    488.6    20.0 ps
   ``reg_clk``   78       V9, VB6   79.5     56.0     42.6     0.6 ps
   ============= ======== ========= ======== ======== ======== ============

Sign-off allows each port register 50 ps off the mean at 1.0 GHz and
47.6 ps at 952 ps (V9, VB6). The skew of the bank's own tree is 35.3 ps
(B9, BB6) and that of the top's 46.5 ps (V9) and 46.4 ps (VB6).

The outside shares are listed below. Each input is driven by a
``BUFx4_ASAP7_75t_R`` in the constraints. Minimum delays are 0 for every
port.

.. table:: Port budgets

   ===================================== ======== ========== ========== ===============
   Ports                                 Clock    Share      A (ps)     B (ps)
   ===================================== ======== ========== ========== ===============
   ``treq_``, ``trsp_``                  clk      40%        400        380.8
   ``mrd_``, ``mwr_``, ``mrq_``          clk      50%        500        476
   register port                         reg_clk  2,000 ps   2,000      2,000
   ``scan_in``, ``scan_out`` 0 to 38     clk      10%        100        95.2
   ``scan_in[39]``, ``scan_out[39]``     reg_clk  10%        500        500
   bank, every port                      clk      65%        650        618.8
   ===================================== ======== ========== ========== ===============

Output loads are 4 fF at the top. At the bank they are 35 fF on the
results and scan outputs, 15 fF on the drain outputs and 4 fF elsewhere
(``constraints/occ_bank_common.tcl``). The ``clk`` chains' scan ports get
ten cycles for setup in the functional mode, since scan data moves only in
shift. The shares are fractions of the period, so revision B keeps
revision A's shares.

5. Resets
=========

Both resets are active low, asserted asynchronously and released
synchronously inside the block (interface specification, section 2.1).
Their rules are listed below.

.. table:: Resets

   ============== =========== ====================== =====================================
   Port           Domain      Minimum low            Source
   ============== =========== ====================== =====================================
   ``rst_n``      ``clk``     16 ``clk`` cycles      interface specification, 10.1
   ``reg_rst_n``  ``reg_clk`` 4 ``reg_clk`` cycles   interface specification, 10.2
   ============== =========== ====================== =====================================

``rst_n`` must be the reset of the node's whole ``clk`` domain, so that the
transport engine's and the memory controller's sides of the flit ports
reset with the block (interface specification, section 10.1). After
``rst_n`` ends, the block clears its version tables in 128 cycles.
``treq_ready`` and ``mrd_ready`` go high just after the 137th rising edge
of ``clk`` that follows the release of ``rst_n``, so the first flit can be
taken at the 138th. The two resets may assert
and end in any order (section 10.3). Each reset input is timed to the
asynchronous pins of its synchronizer within one period of its own clock,
with 484.2 ps of recovery slack at SS for ``rst_n`` (V9) and 436.3 ps
(VB6). Inside ``occ_validator`` the bank's ``rst_n`` is a synchronous
input, driven by a register pipeline of the top (design specification,
section 5).

6. Test
=======

6.1 Modes
---------

Scan is full, through mux-D scan flip-flops, and the modes are set by the
port values below (``constraints/*_func.sdc``, ``constraints/*_shift.sdc``).
In ``func`` the test ports are held at 0 by case analysis at sign-off. In
``shift`` they are held at 1, and the scan shift check
(``tools/scan_sim.mk``) also holds both resets inactive.

.. table:: Held values of each mode

   ============= ================= ================= ==================================
   Port          ``func``          ``shift``         Effect in shift
   ============= ================= ================= ==================================
   ``scan_en``   0 (case)          1 (case)          every scan flop takes its SI pin;
                                                     clock gates enabled
   ``test_mode`` 0 (case)          1 (case)          both reset synchronizers bypassed
   ``rst_n``     functional        1 (held)          drives the ``clk`` reset tree
   ``reg_rst_n`` functional        1 (held)          drives the ``reg_clk`` reset tree
   ============= ================= ================= ==================================

The bank's ``test_mode`` pin is not used inside the bank, and the bank's
constraints set only ``scan_en``. In ``shift`` both clocks run at 100 MHz.
With ``test_mode`` at 1 a reset port drives its reset tree directly, which
is why both resets must stay high while shifting. The four flops of the
two reset synchronizers have an asynchronous reset that no scan flop of
the kit has, and are in no chain.

6.2 Chains
----------

The block has 40 chains, listed below. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``, and chain ``4b + c`` of the top is chain
``c`` of bank ``u_bank<b>``. The scan flop has only an inverted output, so
the parity gives whether a chain inverts the shifted bit end to end.

.. table:: Scan chains

   ========= =========== ============ ======================== ======= =========
   Chains    Level       Clock        Length (flops)           Parity  Ports
   ========= =========== ============ ======================== ======= =========
   0 to 3    bank        ``clk``      2,220, 2,220, 2,220,     0, 0,   bank
                                      2,221                    0, 1    north
   0 to 31   top         ``clk``      as bank chain ``k % 4``  as bank top west
   32 to 38  top         ``clk``      2,799 each               1       top west
   39        top         ``reg_clk``  80                       0       top west
   ========= =========== ============ ======================== ======= =========

The bank's chains hold all its 8,881 registers. The top's own chains hold
19,673 flops, all of its registers but the four of the reset
synchronizers. The lengths are
those of the scan shift check on the final netlists
(``build/occ_bank/final/6_final.v``,
``build/occ_validator/final/occ_validator.v`` and revision B's under
``build/revb``), written to ``build/scan/*/chains.txt`` and
``build/revb/scan/*/chains.txt``. The check traces each chain from its
``scan_in`` port through the SI pins, buffers and inverters to its
``scan_out`` port, with ``scan_en``, ``test_mode``, ``rst_n`` and
``reg_rst_n`` at 1. It then shifts data through every chain in simulation
and compares it at the ``scan_out`` ports: 245,839 bits in 8,413 shifts on
the top and 17,839 bits in 6,679 shifts on the bank, with no mismatch in
either revision. A separate trace of the same netlists, forward from each
``scan_in`` port through SI pins, buffers, inverters and bank instances,
gives the same lengths and parities in both revisions.

7. Estimates
============

The SRAM macros ``fakeregfile_128x64`` and ``fakeram7_64x256`` have a
typical Liberty view only, at 0.7 V and 25 C. The figures below rest on
it and are therefore estimates at every corner.

* Timing of every bank path to or from a memory, at SS and FF alike. The
  memories carry a derate of 0.90 and 1.10 instead of 0.95 and 1.05
  (``constraints/occ_bank_common.tcl``). This includes the hold padding at
  the memory inputs and the memories' minimum period (843 ps of slack at
  the staging memory's clock pin, B9).
* The bank's slow and fast Liberty views, in as far as their arcs or
  their minimum period come from such paths, and so the top's timing,
  which reads those views (V9, VB6).
* Power: 39.7 mW of the bank's 49.0 mW is memory power (B9), taken from
  the typical view and the per-macro figures of the bank's limits (1.5 mW
  for each ``fakeregfile_128x64`` and 3 mW for each ``fakeram7_64x256``).
  The top's 459.0 mW counts each bank with that figure (V9).
* The static drop of both levels (section 3.3), which distributes that
  power over the grid.

The chip's timing and power runs that read these views inherit the same
estimates.

8. Revision B
=============

8.1 Differences
---------------

Revision B changes only the period of ``clk`` in the functional
constraints of both levels (``eco/revb/clock_period.patch``). RTL, bench,
``reg_clk``, the shift mode and every script are those of revision A
(``eco/README.rst``). The layout change is a timing ECO on a copy of each
level's routed database after revision A's repair, the bank first
(``tools/revb.mk``). It keeps every clock net and its driver, rebuilds no
logic, swaps no pins, clones no gates and copies no register, and sizes,
swaps threshold voltages, buffers and moves cells only. The differences
are listed below.

.. table:: Revision B against revision A

   ================================= =================== ===================
   Item                              Bank                Top
   ================================= =================== ===================
   ``clk`` period                    952 ps (BB6)        952 ps (VB6)
   Setup slack, SS, before the ECO   -17.2 ps (E7)       -18.2 ps (E8)
   Setup slack, SS, signed off       +15.9 ps (BB6)      +12.1 ps (VB6)
   Cells added                       0                   18
   Cells removed                     0                   0
   Cells resized                     9                   177
   Cells moved                       42                  41
   Sum of the four, against the      51 of 1,347 (BB6)   236 of 5,546 (VB6)
   locked bound
   Instances with pins rewired       0                   13
   Pin swaps                         0                   0
   Instances touched, each once      47 of 33,697        240 of 138,673
                                     (0.14%, E7)         (0.17%, E8)
   Nets rerouted                     157 (BB6)           1,074 (VB6)
   Ports, logic, clock tree, pins,   0 changes (BB6)     0 changes (VB6)
   pin order, outline
   Minimum period of ``clk`` pin,    969.3 to 945.3 ps   970.5 to 944.1 ps
   slow view
   ================================= =================== ===================

The four counts are sign-off's frozen figures against revision A's final
layout, fillers left out, and an instance both resized and moved counts
twice in their sum, which the locked limits bound at 4% of each level's
instances. The ECO's own count (``revb_touched.rpt`` of each level) takes
each instance once, and also counts the instances whose pin connections
changed: at the top these are the loads of the 18 new buffers. The target
script holds that count to 4% with no pin swap. The LEF views of both
revisions are identical. The smallest margin of revision B is the minimum
period at the banks' clock pins, 6.7 ps at SS (VB6), where revision A
keeps 30.7 ps (V9).

8.2 ECO rounds
--------------

Each ECO works in rounds of limit repair, setup repair, routing and
extraction, and keeps a round only if it makes timing no worse. The rounds
of E7 and E8 are listed below, with the repairs that each made as the ECO
log gives them and the flow's setup slack after the round.

.. table:: ECO rounds of revision B

   ===== ===== ================================================ ========== ======
   ECO   Round Repairs                                          Setup (ps) Kept
   ===== ===== ================================================ ========== ======
   E7    1     9 cells resized (4 up, 4 down, 1 threshold       +6.8       yes
               swap)
   E8    1     16 cells resized and 1 buffer for the limits,    +5.5       yes
               161 resized for setup (18 up, 85 down, 58
               threshold swaps), 1 repeater and 17 buffers on
               wires after routing
   E8    2-4   4 cells resized for the limits, each round                  no
   ===== ===== ================================================ ========== ======

The hold repair of each round found nothing to mend, and hold stayed at
+8.2 ps (E7) and +11.5 ps (E8) by the flow's timing. Release 1.0 holds the
earlier ECOs E2 and E6, which also swapped pins (2 and 12) and touched 29
and 237 instances. Earlier ECO runs on older layouts of the top touched
54 (E3), 71 (E4) and 47 (E5) instances (``runs/r14_revision_b.rst``,
``runs/r16_drain_turns.rst``, ``runs/r23_revision_b_again.rst``).

8.3 Equivalence
---------------

The equivalence checker proves revision B's bank netlist after the ECO
equivalent to the bank's synthesized netlist, with ``scan_en`` at 0
(``make revb-bank``, verdict EQUIVALENT). Sign-off proves both levels of revision
B equal to their synthesized netlists and to the RTL, with ``scan_en`` at
0 and the ``scan_out`` ports left out, as listed below. Scan shift passes
on both revision B netlists (section 6.2).

.. table:: Equivalence of revision B

   ===================== ============ ============
   Proved equal          Bank (BB6)   Top (VB6)
   ===================== ============ ============
   Outputs               625          1,242
   Register next states  8,881        19,677
   Register clocks       8,881        19,677
   Register resets       8,881        19,677
   Macro inputs          1,114        9,992
   ===================== ============ ============

9. Hand-off views
=================

The views of revision A go to ``build/handoff`` and those of revision B to
``build/handoff_revb``, each with a folder for each level
(``occ_validator``, ``occ_bank``). Each folder will hold the files below.

.. table:: Hand-off files of each level

   =============== ================================================================
   View            Contents
   =============== ================================================================
   GDS             the level's layout with the kit cells' layouts merged, and at
                   the top the banks' as well
   LEF             abstract with the pins and supply pins of section 2
   Liberty         timing views at the slow, typical and fast corners, clock
                   insertion included (section 4.2)
   Netlist         routed netlist with the scan chains of section 6.2
   SPEF            parasitics extracted from the routed layout
   SDC             one self-contained file for each mode, ``func`` and ``shift``
   SHA256SUMS      checksum of every file of the level
   FILES.txt       list of the files of the level
   =============== ================================================================

Revision B's functional SDC is revision A's with the period of
``eco/revb/clock_period.patch``, and its shift SDC is revision A's. Each
SDC is written by the timer from the project's constraints of its mode on
the final netlist at the slow corner, so it sources no file and gives the
port budgets as plain delays against a named clock pin of a port register.
The functional SDC holds ``scan_en`` (and at the top ``test_mode``) at 0 by
case analysis, as sign-off times it.

The memories ``fakeregfile_128x64`` and ``fakeram7_64x256`` are empty cells
in both GDS files, because the kit has abstracts of them only. The chip's
GDS must merge the memories' own layouts under those names.

The read-back targets ``make handoff-readback`` and ``make
handoff-readback-revb`` check each level's folder against its
``SHA256SUMS``, open its GDS and check that no cell referenced from the top
is empty (the memories aside), and read its LEF and Liberty views, whose
pins must equal the netlist's ports. They then load the kit's views, the
netlist, the SPEF and, at the top, the bank's views of the same folder into
the timer, one session for each corner and mode, and count the
unconstrained endpoints, which must be none. The setup and hold slack of
each session is compared with the figure of the level's sign-off run, which
must have judged the same GDS. The two may differ by 20 ps or 5% of the
sign-off slack, whichever is larger, because sign-off extracts its own
parasitics and may take another port register as the clock reference. A
missing, damaged or unreadable view fails the read-back, and ``make
handoff-readback-fail-case`` shows this on damaged copies of the bank's
folder.
