.. ===========================================================================
.. r06_top_synthesis_scan.rst : top synthesis by the flow, scan, placement
.. ===========================================================================

=============================================================
Runs T3 and T4: top synthesis by the flow, scan and placement
=============================================================

The first top placement used a netlist synthesized outside the flow, with
the bank as an empty stub. Run T3 synthesized the top with the flow's own
script, with the bank as a black box timed by its slow view, from a copy of
the bank's views of this day. Run T4 placed that netlist on the committed
floorplan, with scan added by the layout flow. T4 ran on the tree of
``b9a8fab`` with the changes named below, which ``5e52e4e`` holds. T3 was
run again on ``5e52e4e`` and gave the same counts and estimate.

Changes: a target ``synth-occ_validator`` and the top's settings for the
synthesis script (its Liberty and LEF of hardened blocks are new and
optional, so the bank's run is unchanged), the scan swap after the floorplan
and the stitch after global placement in the top's settings, and the stitch
script's new options for the first chain, the chains of each clock and the
flops that may not end a chain. With none of them set, the stitch gave the
bank's chains pin for pin as before (compared on the bank's placed
database).

The synthesis log reads:

.. code-block:: text

   [FLOW-040] 41610 cells, 19675 of them registers, area 84761.2; the clock
   of 1000 ps is missed by 18 ps, by an estimate of the layout
   [FLOW-046] the latest path runs from u_drain/out_valid$_DFFE_PP_/QN to
   mwr_valid

The placement logs read:

.. code-block:: text

   [FLW-0901] scan: 19671 flip-flops swapped for scan flip-flops, 0 left plain
   [FLW-0902] scan: chain 32 holds 2798 flops (clk)
   [FLW-0902] scan: chain 39 holds 79 flops (reg_clk)
   strip: busiest cut at x = 164.3 um, 2675 nets across, 3006 usable tracks
   in 72.90 um (89%)
   Total  13411133  4177766  31.15%  10 / 9 / 3763

The figures are listed below.

.. table:: Runs T3 and T4

   ================================ ===================== =====================
   Figure                           T3 (synthesis)        T4 (placement)
   ================================ ===================== =====================
   Cells                            41,610 with 8 banks   75,450
   Area without banks (um2)         8,338                 12,760
   Setup WNS / TNS (ps)             -18 (estimate)        -2.2 / -2.2
   Hold WNS, ideal clocks (ps)                            +20.0
   Global route overflow                                  3,763 tracks
   Floorplan check                                        19 of 19 passed
   ================================ ===================== =====================

The worst path of T4 is the ``mrq_valid`` output, 2.2 ps short of its
500 ps budget after five repair buffers. The overflow lay at the west end
of the channel between the rows (1,426 tracks) and spread over the strip
(2,226 tracks). Run T5 (``r07_top_strip.rst``) takes up both.

Two faults of the flow showed in T4. The placement hook repaired timing
without the platform's cell bars, which live in the session and not in the
database, so 14,089 cells of less than unit drive came into the layout
(7,158 ``HB1xp67`` among them). From T5 on the hook sets them, and from T7
the floorplan step too. The SDC timed chain 39, whose flops are on
``reg_clk``, against ``clk``, so the early check found its ports covered by
the crossing bounds alone. Its ports are now timed against ``reg_clk``.

The early sign-off check ended SIGNOFF PARTIAL on the netlist of T3
(3 min 48 s) and on the placed DEF of T4 (8 min 54 s, 4 threads). The
functional SDC carries a written proof of the multicycle paths of the scan
ports. Not checked here: hold after the tree, the crossings, and the bank's
own timing inside the views.
