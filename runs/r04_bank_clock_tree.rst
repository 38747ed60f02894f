.. ===========================================================================
.. r04_bank_clock_tree.rst : bank clock tree, hold repair and global route
.. ===========================================================================

=========================================================
Runs G1 to G4: bank clock tree, hold repair, global route
=========================================================

Each run took the bank of run S1 from the floorplan through the clock
tree, the repair at both corners and global routing (``make grt-occ_bank``,
8 threads, 20 s to 65 s each). The memory clock pins were taken off the
clock net before the tree and hung on its nearest leaf after it, and the
SDC was read again once the tree stood.

Hold cells
==========

Run G1 put 4,842 hold buffers in after the tree and 853 more at global
route. Most of them were plain BUFx2 cells, because the platform bars every
cell of less than unit drive, the delay cells HB1xp67 to HB4xp67 among
them. Tracing each buffer to its end gave the split below.

.. table:: Hold buffers of run G1 by endpoint

   =================================== ===========
   Endpoint                            Buffers
   =================================== ===========
   scan flop D                         2,428
   scan flop SI                        1,241
   memory inputs                       about 650
   other cells                         about 520
   =================================== ===========

The D ends are mostly the input registers at the ports. Their input delay
counts from the mean arrival at the registers with a minimum of 0, so an
input register clocked at or after the mean misses hold by the early and
late spread of its own clock (about 20 ps at FF), the 8 ps uncertainty and
the register's hold time. In the fast-corner report before repair the worst
were ``op_addr[24]`` to ``op_addr_q[24]`` (-39.5 ps) and ``scan_in[0]`` to
``u_result.vote_batch[1]`` (-44.6 ps). That padding follows from the port
budget and stays. Run G2 freed the HB cells for repair, which cut the hold
cells of the tree step from 4,842 to 3,043.

Global route
============

.. table:: Global route by run

   ==== =================================== ============= ============ ============ ==========
   Run  Change                              Hold cells    Overflow,    Overflow,    Slack at
                                            (tree, route) first route  after repair grt (ps)
   ==== =================================== ============= ============ ============ ==========
   G1   as placed in P1                     4,842 + 853   14 edges     1 edge       +57.1
   G2   HB1xp67 to HB4xp67 freed            3,043 + 1,375 13 edges     3 edges      +36.4
   G3   staging strip 4.32 to 8.64 um       2,690 + 1,177 1 edge       1 edge       +23.5
   G4   placement aims at 90% demand        3,149 + 1,377 1 edge       none         +24.7
   ==== =================================== ============= ============ ============ ==========

In G1 and G2 every overflow lay in one column, x = 88 to 103 um and
y = 54 to 72 um, just west of the staging memories' pin face, with 109% to
115% of what detailed routing can fill. The guides of G2 show why: about
100 vertical routes cross y = 58 um in each 2 um of that column, against
10 to 40 elsewhere east of x = 60 um. They are the 256 write and 256 read
bits of the lower staging memory, whose drivers and loads stand further
north (the drain merge and the drain outputs on the north edge), and the
drain's own flops, which placement packed into the same column. Per-layer
router adjustments (0.25 on all layers, or 0.30 on M2 down to 0.20 on M6)
did not move the spot, so the demand had to fall there.

Run G3 widened the soft blockage in front of the staging faces to
8.64 um, which moved the drain's flops west and took the die above 100%
from 1.1% to 0.3%. Run G4 also had global placement swell cells until
routing demand stays under 90% of capacity, leaving room for the hold cells
that come later. Its last incremental route stored no congestion marker
(GRT-1279), so detailed routing was started on G4.

Not judged here: setup and hold on extracted wires, which run R1 reports.
