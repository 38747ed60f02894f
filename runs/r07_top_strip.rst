.. ===========================================================================
.. r07_top_strip.rst : top channel mouth and strip height
.. ===========================================================================

===============================================
Runs T5 to T7: channel mouth and strip height
===============================================

Run T4 (``r06_top_synthesis_scan.rst``) overflowed global route by 3,763
tracks. T5 and T6 ran on the tree of ``b9a8fab`` with the changes below,
and T7 on ``5e52e4e``, which holds them all. The congestion report was binned by place, and the nets of the
worst tiles were traced to their pins in the placed DEF.

Cause, first part: the tiles at the west end of the channel between the
rows held 1,426 tracks of overflow. Their nets ran from cells in the west
margin to the north-facing pins of bank 1 (``op_data``, ``op_stripe``,
``res_ticket`` and the like). The margin beside the bank array was the
only row area near that channel, so repair buffers and some response and
sequencer cells were legalized there (4,396 cells in all, 1,474 of them the
register port), and every wire to bank 1 then entered the channel from the
west. The other south banks are reached over the north banks on M7, from
drivers in the strip. An excerpt of the report:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_09485_ net:_10052_ ...
     comment: capacity:24 usage:34 congestion:10
     bbox = (51.3000, 118.5600) - (51.8700, 119.1300)
   _09485_: u_bank1/cr_slot[0] -> rebuffer6812/A at (50.27, 135.00)

Fix, run T5: no row remains beside the bank array, west margin included,
and the register port pins move to the strip's west edge above ``clk``, so
that the register port sits in the north-west corner of the strip. The
placement hook now sets the platform's cell bars before it repairs.

Cause, second part: with the margin empty, T5 had no overflow left in the
channel, but 36,741 tracks in the strip, across its whole middle. Its
busiest cut (x = 323.9 um) was crossed by 3,182 nets, 106% of the usable
tracks of a 72.90 um strip planned for 2,100. Traced through buffers to
their ends, 1,114 of them were the drain data and addresses of banks 0 and
2 on their way to the drain near the ``mwr_`` pins, 673 the spine from the
ingress, and 1,137 the response and its ``trsp_data`` outputs. This is the
demand of the floorplan's data flow, not of a local crowd.

Fix, run T6: the strip is sized for the 3,182 measured wires at the planned
70% use of the usable tracks, which gives 110.43 um. The die stays 2:1 and
grows to 711.18 x 355.59 um, and the west margin takes the slack
(126.144 um). Run T7 also sets the cell bars in the floorplan step, whose
timing repair had brought 1,806 cells of less than unit drive into T6.

.. table:: Runs T4 to T7

   ================================ ========== ========== ========== ==========
   Figure                           T4         T5         T6         T7
   ================================ ========== ========== ========== ==========
   Strip height (um)                72.90      72.90      110.43     110.43
   Die (um)                         636 x 318  636 x 318  711 x 356  711 x 356
   Cells without taps               75,450     76,206     74,857     74,450
   Area without banks, taps (um2)   12,760     13,142     13,028     13,045
   Setup WNS / TNS (ps)             -2.2/-2.2  +44.9/0    +37.6/0    +49.4/0
   Hold WNS, ideal clocks (ps)      +20.0      +7.3       +22.4      +22.5
   Busiest cut, nets (use)          2,675 89%  3,182 106% 2,856 63%  2,819 62%
   Overflow, channel mouth          1,426      0          0          0
   Overflow, strip                  2,226      25,436     32         292
   Overflow, total (tracks)         3,763      36,741     32         293
   ================================ ========== ========== ========== ==========

The congestion report of T7 reads:

.. code-block:: text

   Total  21317808  4008625  18.80%  6 / 1 / 293
   [GRT-9011] Tightest area (225.7, 130.0) (228.0, 132.2) um: 122% of what
   detailed routing can fill; 0.3% of the die is above 100%.

In T7, 251 of the 293 tracks lie in the lowest 30 um of the strip, above
the banks' pins. T6 and T7 differ only by the cell bars of the floorplan
step, so the difference between 32 and 293 tracks is the spread of
placement, not a trend. The floorplan check passed 19 of 19 items in every
run.

The early sign-off check ended SIGNOFF PARTIAL on the netlist of T3 (130 s)
and on the placed DEF of T7 (357 s), both with 4 threads and a copy of the
bank's views. A first try of the chain 39 constraints gave its ports a
multicycle of two ``reg_clk`` periods, which the check on the netlist failed,
since that chain does not exist before placement:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 4 of 27 exceptions match no path in any mode:
         set_multicycle_path at constraints/occ_validator_func.sdc:106 ...

Chain 39 meets one ``reg_clk`` period of 5,000 ps with 500 ps outside, so
it now has no exception.

The crossings check, run alone on the placed DEF of T7 (148 s), passed the
synchronizers and the held registers of the register port and failed the
``reg_rst_n`` reset:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
         fail reset/rst_n: reg_rst_n to u_regport.u_request.reg_ack: stage 1
         of 2 (u_regport.u_request.reg_ack) must feed one flip-flop of its
         own clock and nothing else ...

The gated output of ``u_reg_reset`` resets the register port's ``reg_clk``
flops (``state``, ``request_level``, ``reg_ack``, ``u_ack_sync``) directly,
so an assertion of ``reg_rst_n`` reaches their inputs at any time. On
``clk`` a register stands behind the gate (``unit_rst_n``), and ``rst_n``
passes. A register stage behind the gate on ``reg_clk`` is an RTL change.

Not checked: detailed routing, and hold after the tree. The empty west
margin (126 x 245 um) is the price of the 2:1 shape, and the clock trunk's
run from the pin to the split grows from 340 to 414 um.
