.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

===========================================
OCC commit validator: integration notes
===========================================

1. Block
========

``occ_validator`` is a hard block for ASAP7. It is a 2:1 rectangle with
every wide port on its long north edge and the register port, clocks,
resets and scan on its west edge. It contains eight copies of the hardened
bank partition ``occ_bank``, each with four ``fakeregfile_128x64`` and two
``fakeram7_64x256`` macros, 48 macros in all. Signals are routed up to M7.
M8 and M9 carry the block's power mesh, which the chip's supply bumps feed
directly.

2. Hand-off views
=================

The views below are built by ``make`` for each revision. Revision A runs
``clk`` at 1.0 GHz and revision B at 1.05 GHz, with the same port shares.
``make`` writes revision A's into ``build/handoff`` and revision B's into
``build/handoff_revb``, each with a folder for each level and a
``SHA256SUMS`` file. Revision B has the floorplan, pins, abstract, clock
tree and logic of revision A; its cells differ only where its timing ECO
sized, swapped or buffered them, and its functional SDC has the 952 ps
period. Its shift mode SDC is revision A's.

.. table:: Hand-off views

   ==================== ==========================================================
   View                 Contents
   ==================== ==========================================================
   GDS                  the block with the banks' and the kit cells' layouts merged
   LEF                  abstract with pins on M5 and M7 and power pins on M9
   Liberty              timing views at the slow, typical and fast corners
   netlist              routed netlist with scan chains
   SPEF                 extracted parasitics of the routed layout
   SDC                  constraints of the ``func`` and ``shift`` modes
   ==================== ==========================================================

3. Clocks and resets
====================

``clk`` and ``reg_clk`` are asynchronous to each other. The chip must
provide them with the periods of the interface specification, section 2.1,
and treat every path between them as asynchronous. ``rst_n`` and
``reg_rst_n`` are asserted asynchronously, and each must stay low for the
minimum length that the interface specification gives in section 10.
``rst_n`` must be the reset of the whole ``clk`` domain of the node,
because the validator relies on the transport engine and the memory
controller resetting with it.

4. Port timing
==============

Port budgets are counted from the mean clock arrival at the block's port
registers. The block is timed with the outside share of the period listed
below, with a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each
output.

.. table:: Port budgets

   ============================== ================== =================================
   Ports                          Outside share      Reason
   ============================== ================== =================================
   ``treq_``, ``trsp_``           40% of the period  transport engine beside the block
   ``mrd_``, ``mwr_``, ``mrq_``   50% of the period  memory controller farther away
   register port                  2.0 ns of 5 ns     four-phase, sampled by ``reg_clk``
   ============================== ================== =================================

The wide ports lie on the north edge from west to east in the order
``treq_``, ``trsp_``, ``mrd_``, ``mwr_``, ``mrq_``, each bus in ascending
bit order, which is the order of the neighbours' pins.

5. Power
========

The static IR drop limit of 2.5% of the supply per rail is shared between
the levels, 1.0% inside a bank and 1.5% above it. Macro power is assumed
at 1.5 mW for each ``fakeregfile_128x64`` and 3 mW for each
``fakeram7_64x256``. The SRAM views are typical only, so every figure that
rests on them is an estimate.

The block's drop is signed off with bumps on a 40 um grid for each rail,
VSS offset from VDD by half a pitch in both directions, each a 16 um pad
over an M9 strap of its own net (top level implementation, section 4). A
sparser bump grid raises the drop above the block's share.

6. Test
=======

Scan is full, through mux-D scan flip-flops. There are 40 chains: four in
each bank and eight in the top, one of which holds the ``reg_clk`` domain
alone. In shift mode ``scan_en`` and ``test_mode`` are high and every clock
runs at 100 MHz. ``test_mode`` bypasses both reset synchronizers, which
are not in any chain.
