.. ===========================================================================
.. r01_lock_depth.rst : first synthesis and lock table depth
.. ===========================================================================

======================================
Run S1: first synthesis and LOCK_DEPTH
======================================

The bank was synthesized at the slow corner with a 1.0 ns clock at three
lock table depths, before any layout. The cell counts below are from those
trial runs on the first bank RTL, with the bank's own trial settings, and
from run S1 of the committed flow at the chosen depth.

.. table:: Bank cells against lock table depth

   =============== ========= ============ ==========================================
   LOCK_DEPTH      Cells     Registers    Timing at 1.0 ns
   =============== ========= ============ ==========================================
   32 (trial)      25,953                 met
   64 (trial)      30,249    10,917       met with 5 ps at high effort
   96 (trial)      39,826                 missed by 35 ps at default effort
   32 (S1, flow)   22,887    8,881        met with 5 ps by the layout estimate
   =============== ========= ============ ==========================================

The depth costs about 200 cells an entry in the flow's synthesis and about
217 in the trial runs. The plan expected about 116.

Cause: every entry holds a 10-bit stripe, a 3-bit owner, its state and a
32-bit version behind a clock gate, and every entry takes part in the
one-cycle compare and install. The other units, above all the op queue
(3,568 cells) and the drain merge with its two-line buffer (5,121), are
larger than estimated, because their storage is 556 or 674 bits wide and
ASAP7's scan-capable flip-flop has only an inverted output.

Decision: ``LOCK_DEPTH`` is 32, the smallest accepted depth and the one
nearest the planned total. Eight banks then come to about 183,000 cells,
and the top to 41,664 (run T2), about 225,000 in all, 18% above the
planned 190,000. The planned size in the specification is corrected to
these figures. No function was cut to reach it, and none was added.

Not checked in this run: layout, gate-level simulation and equivalence.
The bench's 15-stripe single-bank case runs at depth 32 (run ``latency``).
