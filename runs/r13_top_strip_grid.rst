.. ===========================================================================
.. r13_top_strip_grid.rst : the strip's drop and the banks' input slew, T21 and V5
.. ===========================================================================

==========================================================
Runs B6, T21 and V5: the strip's drop and the banks' slew
==========================================================

Bank run B6. The bank's GDS file that the top reads had been written again
from the layout of R4 after run F5 (``r12_top_grid.rst``). The whole
sign-off run B6 (``signoff run signoff/occ_bank.toml -j 4 --record``, about
35 minutes) judged that file, and ended in SIGNOFF PASS with the figures of
F5: setup +42.4 ps, hold +6.9 ps, 48.2 mW.

.. code-block:: text

   SIGNOFF PASS occ_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Cause of the strip's drop. Sign-off's drop analysis of V4 was repeated
with one thread on the layout of T20, with each bank's 48.2 mW added as
sign-off adds it once the bank's run matches, and with changed feed
points or straps (scratch scripts, not kept; about seven minutes a net).

.. table:: Drop on T20 and on edited copies of it (VDD unless named)

   ====== ========================================================= ========
   Copy   Change                                                    Drop
   ====== ========================================================= ========
   V4     none, no bank current (sign-off run)                      2.10%
   N4     bank current                                              2.11%
   N2     bank current; each pad feeds every M9 strap of its net    1.93%
          under it over its 16 um
   N3     as N2, VSS                                                1.44%
   G0     bank current; a feed point at every M8 and M9 crossing    1.84%
          of VDD (a probe of the grid below M8, not a bump plan)
   Eg1    as N2, and a VDD M8 strap added between each two in the   1.08%
          strip (every 10 um)
   ====== ========================================================= ========

The banks' current no longer decides the top's drop: the group of four M7
straps and the dense M8 of T20 keep the bank nodes below the strip's
cells. G0 shows that the strip's drop lies below M8. The spine's data
registers draw 3 to 4 W/mm2 in a band across the strip (0.40 mW in the
10 um square at x 460, y 270, from V4's power per instance), against
0.54 W/mm2 on average. With an M8 strap every 20 um for each net, each
M5 strap of the band carried up to 0.68 mA over 14 um, and each stack of
vias from M5 to M8 about 0.48 mA (V4's branch currents next to the worst
cell):

.. code-block:: text

   M5,467.2070,291.3300,M5,467.2070,291.8700,6.771e-04
   M7,467.1200,277.5000,M8,467.0310,277.5000,4.780e-04

Fix, layout T21 (commit ``24e97b9``). M8 has a strap for each net every
10 um in the strip (2 um wide, 3 um apart), so the M5 runs and the
current per via stack halve. Each bump's 16 um pad now feeds every M9
strap of its net that lies under it, in 2 um boxes along the pad's
length, as a pad's vias would; the bump lattice is unchanged. A copy of
the whole top flow with a placement density of 0.32 instead of 0.40 left
20 tracks of global-route overflow against 22, and was not taken.

Slew at the banks' inputs. The two nets of V4 did not cross the north
banks, as ``r12_top_grid.rst`` said: they ran down the 10.6 um channels
between the bank columns and along the row channel, partly on M3 and M5,
about 150 um from a driver that the repair had placed at the channel's
mouth. A new pass on the routed top (``flow/occ_validator/eco_slew.tcl``)
takes every bank input within 5% of its slew limit or over it, gives a
buffer driver the 16-finger buffer of its threshold voltage (the
24-finger one in a second pass), and routes the net again from the
global route up. In T21 it took three pins in two passes:

.. code-block:: text

   bank pins within 5% of the slew limit or over it, before: 3, after: 0
   u_bank5/op_addr[13]          limit  287.82  before  297.63  after  155.82
   u_bank5/op_data[368]         limit  299.65  before  305.28  after  234.06
   u_bank7/op_addr[24]          limit  269.71  before  272.23  after  191.74

.. table:: T20 and T21 (flow figures)

   ================================ ============ ============
   Figure                           T20          T21
   ================================ ============ ============
   Global route overflow (tracks)   19           22
   Detailed route violations        0            0
   Setup WNS, final, SS             met          met
   Hold, final (ps)                 +13.1        +14.7
   Cells (no fill, taps, banks)     129,527      124,747
   Cell area (um2)                  18,114.4     17,745.1
   ================================ ============ ============

The global route's overflow is 22 tracks, each one track over on one
gcell edge, 20 of them on M3, in the strip; detailed routing clears them.
Three runs have now missed the target of none: 25 (T19), 19 with 100
rounds of the router (T20) and 20 with a lower placement density (the
copy of T21 above).

Own checks on T21 with the bank of R4: floorplan and pins 20 of 20, scan
shift through all 40 chains (245,840 bits, 8,413 shifts), and flat timing
FL3 met with setup +30.7 ps and hold +13.1 ps at SS and hold +9.2 ps at
FF in the functional mode.

Run V5, the top's second whole sign-off run (``signoff run
signoff/occ_validator.toml -j 8 --record`` on T21 with the bank of R4,
after B6; about 172 minutes, most of it in the timing audits and DRC). It
ends in SIGNOFF PASS. The drop check now counts each bank's 48.2 mW, and
its worst nodes are bank nodes; the strip's cells drop at most 5.6 mV on
VDD and 5.4 mV on VSS.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst u_bank3/op_data[260] 0.2654 ns (at most 0.2748)
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.88314 % (at most 1.5), 6.18 mV at u_bank0 (195.156, 185.577)
         drop/VSS: 0.95286 % (at most 1.5), 6.67 mV at u_bank5 (492.372, 57.753)
   PASS  levels       1 of 1 items passed
         occ_bank: build/signoff/occ_bank/report.json says PASS
   PASS  drc          3 of 3 items passed, 10078 s
   figures: ... power_mw=445.54 ... setup_slack_ns=0.044033 hold_slack_ns=0.014273 ...
   SIGNOFF PASS occ_validator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The power of 445.5 mW holds the eight banks' 385.7 mW from their own run.
The worst slew at sign-off, 0.2654 ns against 0.2748 ns, lies at a bank
input that the flow's own timing put more than 5% under its limit, so the
new pass did not take it: the flow and sign-off differ by up to about
4% at these pins.

Targets script on V5, B6 and FL3: the top's drop 0.88% VDD and 0.95% VSS
against 1.5%, both levels' drops added 1.51% and 1.52% against 2.5%, SLVT
share 9.5% at the top and 3.1% in all; the bank's tree skew (35.3 ps) and
the skew over every register of both levels (71.7 ps at SS, 42.5 ps at
FF) still miss their 30 ps.

Not run on T21: a run with ``--only`` of any check alone; the 1.05 GHz
revision.
