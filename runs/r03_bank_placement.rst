.. ===========================================================================
.. r03_bank_placement.rst : first bank placement
.. ===========================================================================

=====================================
Run P1: first floorplan and placement
=====================================

The bank of run S1 was floorplanned, its flip-flops swapped for scan
flip-flops, placed, stitched into four chains and placed again, at the
slow corner with the ``func`` constraints and the clock ideal.

.. table:: Bank after placement (P1)

   ============================== ==============================
   Figure                         Value
   ============================== ==============================
   core                           135.864 x 113.40 um
   utilization with macros        60.0%
   cells                          26,177 (2,828 buffers)
   threshold voltage mix          RVT 89.6%, LVT 10.4%, SLVT 0%
   worst setup slack              +48.3 ps
   total negative slack           0
   scan chains                    4 of 2,220 or 2,221 flops
   ============================== ==============================

The nearest paths are the ``drn_data[490]`` output, whose register lies
about 80 um from its pin (+48.3 ps), and the lock table's install select
(+75.7 ps). No path calls for an RTL change at this stage.

Not judged yet: hold (repaired after the clock tree), routing congestion
at the 1,320 pins of the 138 um north edge, and the timing views, which
come from the placed bank with ideal clocks and typical-only memory
models, so their figures are estimates.
