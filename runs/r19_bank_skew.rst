.. ===========================================================================
.. r19_bank_skew.rst : the bank's tree skew, its cause and four layouts
.. ===========================================================================

=======================================================
Runs R6 to R8 and T30: the bank's tree skew at sign-off
=======================================================

1. Cause
========

The bank's tree is built to 30 ps of skew, and sign-off measures 35.3 ps
on R5 (B9). Sign-off's figure is the latest minus the earliest clock
arrival over the bank's 8,881 register clock pins, each arrival the mean
of the early and the late one at SS, so that the derates cancel. Memories
and clock gates are not in it. On R5 the two ends are the lock table's
version registers, ``u_lock_table.g_entry[15].entry_version[4]`` at
284.0 ps and ``u_lock_table.g_entry[16].entry_version[17]`` at 319.3 ps.
The flow's ``report_clock_skew`` cannot follow this figure, because its
worst pair is always a drain clock gate (200 to 237 ps in every run
below).

The same measure was taken after each step of the flow, by the timer on
the flow's databases. It matches sign-off to 0.1 ps on the final layout.

.. table:: Register skew of R5 by step (SS)

   ================================== ========= ==========
   Step                               Skew (ps) Change (ps)
   ================================== ========= ==========
   tree built (builder's own: 28.1)   27.2
   after ``post_cts.tcl``             32.2      +5.0
   global route estimate              34.2      +2.1
   final, flow's extraction           34.2      0
   final, sign-off's extraction       35.3      +1.1
   ================================== ========= ==========

Most of the growth comes after the tree is balanced. ``post_cts.tcl``
gives each memory clock pin a copy of the leaf buffer that drives it, fed
from the leaf buffer's own input net, and placed it 2 um in front of the
memory's pin face, up to 26 um from the leaf buffer. That wire lands on a
net that the leaf shares with its siblings. ``clknet_leaf_19_clk`` went
from 6 loads over 24.8 um to 8 loads over 49.0 um, and two higher nets
gained 5.4 and 14.5 um. The registers below them arrived 5 to 8 ps later,
and they were the latest already. Routing adds about 2 ps without
detours (22,769 um of clock wire against 22,357 um estimated), and the
repair on the routes changed no clock cell of R5.

2. Layouts
==========

Each layout below was made from the tree onwards on a scratch copy of
commit ``6f9a4d7``, whose bank inputs are those of ``22ce539``, with four
threads. The unchanged copy rebuilt R5 exactly (final DEF checksum
``c3453ab7...``), and sign-off gave it B9's figures. None of the changes is
in the tree. Each layout was judged with ``signoff run ... --only
clocks,slack -j 4``, not with a whole run.

* R6: each memory's copy buffer stands beside the leaf buffer that it
  copies, so the shared net gains one input pin and no wire, and the wire
  to the memory is the copy's own.
* R7: R6 with the builder's bound at 26 ps. R6 showed 2.0 ps of growth
  from the builder's figure to sign-off's, and 2 ps are kept in hand.
* R8: R6 with the stock tree repair after routing, bound at 28 ps. That
  repair judges its own measure (56.6 ps, then 56.5), changed 135 and 39
  clock cells and connections, and moved neither end of sign-off's figure.

.. table:: Bank skew and timing (sign-off's figures unless marked)

   ===================================== ======== ======== ======== ========
   Figure                                R5 (B9)  R6       R7       R8
   ===================================== ======== ======== ======== ========
   Tree skew (ps)                        35.31    30.09    25.77    30.10
   Setup, SS, ``func`` (ps)              +42.4    +49.4    +51.2    +49.6
   Hold, FF, ``func`` (ps)               +6.9     +7.2     +10.7    +10.9
   Setup / hold, TT (ps)                 146.5 /  149.1 /  149.5 /  149.1 /
                                         11.5     15.1     20.5     20.3
   Mean arrival, SS (ps)                 298.7    297.9    292.6    297.9
   Port register skew (ps)               8.5      8.5      9.0      7.4
   Builder's skew at the tree (ps)       28.1     28.1     24.8     28.1
   Clock buffers                         634      634      815      634
   Clock wire, routed (um)               22,769   23,123   23,790   23,125
   Cells, taps and fill aside            31,713   31,828   32,709   32,833
   Hold cells                            5,996    6,059    6,799    7,064
   Worst register clock slew, TT (ps)    30.7     30.7     26.4     32.4
   ===================================== ======== ======== ======== ========

R7 meets the 30 ps target with 4.2 ps to spare, and setup and hold both
gain. It costs 181 clock buffers, and 740 more hold cells than R6,
because the tighter tree left routed hold at 3.96 ps against the flow's
8 ps margin. R6 alone costs almost nothing and ends 0.09 ps over the
target. With the copy beside its leaf, the version memories' clock pins
see a slew of 64 ps at TT (40 ps on R5) and 81 ps at SS, against the
memories' own limit of 227 ps. Sign-off's 60 ps bound on clock slew
covers register pins only.

The changes of R7 are listed below.

.. table:: Changes of R7

   ============================== ==========================================================
   File                           Change
   ============================== ==========================================================
   ``flow/occ_bank/config.mk``    ``-max_skew 26`` in ``CTS_ARGS``, in place of 30
   ``flow/occ_bank/post_cts.tcl`` each copy buffer takes the location of the leaf buffer
                                  that it copies, in place of a point 2 um in front of the
                                  memory's pin face
   ============================== ==========================================================

3. Not done
===========

* R6 to R8 had no whole sign-off run, so DRC, LVS, equivalence, the drop,
  power and the bench on their netlists were not run on them. The
  electrical limits of R7 are checked in section 4.
* The change is not carried into the tree. A new bank changes its timing
  views (R7's mean arrival is 6.1 ps earlier), so the top would be laid
  out again and both levels and both revisions signed off again.
* The skew across the levels (78.6 ps at SS on T29 with R5) was not
  measured with R7.

4. Electrical limits of R7
==========================

``signoff run signoff/occ_bank.toml --only electrical -j 4`` on R7 (final
DEF checksum ``75252393...``) passed 13 of 13 items in 3.5 minutes. No pin
is over its slew or load limit in either mode at any corner. The worst
slew is 0.254 ns at SS (limit 0.32 ns) on a hold buffer, against
0.197 ns on R5 (B9), and the worst load is 12.5 fF at FF (limit 23.0 fF).

5. The top on R7
================

The top was laid out again on R7 (T30) on a scratch copy of ``a3653a9``, with four
threads, to see what the bank's new tree does above it. The top's
synthesis reads the bank's slow view, so it was synthesized again and its
netlist differs from T29's (43,182 cells by the synthesis count, against
43,780). T30 thus mixes R7 with a new synthesis and placement, and one
layout cannot separate the two. Sign-off ran only ``--only
slack,electrical`` on it (13.6 minutes), and flat timing ran on T30 with
R7.

.. table:: Top on R5 and on R7

   =========================================== ================== ==================
   Figure                                      T29 on R5          T30 on R7
   =========================================== ================== ==================
   Setup, SS, ``func``, sign-off (ps)          +25.4 (V9)         +0.8
   Hold, FF, sign-off (ps)                     +11.3 (V9)         +13.5
   Electrical limits, sign-off                 13 of 13 pass      13 of 13 pass
   Global route overflow (tracks)              3                  3
   Cells, fill, taps, decaps and banks aside   131,976            131,675
   Hold buffers                                33,887             32,366
   Clock buffers of the top                    1,094              1,808
   Flat setup / hold, SS (ps)                  +29.5 / +6.1       +33.2 / +18.7
   Skew, top / banks / all, SS (ps)            50.0 / 55.7 / 78.6 63.7 / 69.9 / 91.3
   Flop skew inside one copy, SS (ps)          34.2               26.5
   Port register arrival, SS (ps)              830.6 to 872.8     788.3 to 838.8
   =========================================== ================== ==================

Inside each copy the flops' skew falls as on R7 alone, but the skew over
both levels grows by 12.7 ps. The top's tree came out different (1,808
buffers against 1,094), its own registers spread 13.7 ps more, and the
earliest registers of the copies lie 30.9 ps apart instead of 15.0 ps,
the south copies now being the earliest. The worst setup path of T30 runs
from ``mrd_data[124]`` to ``u_response.g_data_place[0].line_q[124]``
behind six hold buffers of 247 ps in all, with 78.9 ps of hold slack left
at FF by sign-off's timing. This is the class of input port paths that
``r17_added_cells.rst`` names, padded more than hold needs.

R7 therefore goes into the tree only together with the top's clock
changes of ``r17_added_cells.rst`` (the top's tree balanced to each
bank's insertion and the input delays following the tree), so that the
gain inside the bank is not lost between the levels. Neither was tried
here. Sign-off's clocks, DRC, LVS, drop and equivalence were not run on
T30.
