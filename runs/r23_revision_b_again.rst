.. ===========================================================================
.. r23_revision_b_again.rst : revision B's ECO without pin swaps, signed off
.. ===========================================================================

=========================================================================
Revision B again: runs E7, E8, BB6, VB6, B14 to B16, V15, V16, FL11, FL12
=========================================================================

1. Why
======

Revision B's rule allows sizing, threshold swaps, buffering and moves on
at most 4% of each level's instances, each round proved equivalent and
signed off with its touched count. Three things fell short of it:

* The ECOs E2 and E6 swapped pins (2 in the bank, 12 at the top), which is
  none of the four kinds of change, and their count of touched instances
  looked only at each instance's master and place.
* The bank's configuration bounded each kind of change at 1,347 on its
  own, up to 16% of the bank in all, and the top's bounded none. The
  specification's limits now hold the sum of sign-off's four counts at
  1,347 in the bank and 5,546 at the top (``signoff/*_revb.limits.toml``).
* The target script never ran on revision B, so its threshold share and
  drops came from no check.

The ECO now runs with pin swapping and gate cloning off
(``tools/hooks/revb_eco.tcl``), counts an instance as touched when its
master, its place or any of its pin connections changed, and reports pin
swaps. The target script reads revision B's layouts and runs with
``--revision B`` and holds each ECO's count to 4% with no pin swap. Both
levels were made again from the routed databases of R5 and T29, which a
clean ``make all`` rebuilt with the DEF checksums of earlier builds
(``c3453ab79756`` and ``8a555dbdd987``).

2. The ECOs
===========

E7 is the bank's ECO and E8 the top's, both made by ``make all`` and
then once more by ``make revb`` on commit ``da0c834``, whose hook sorts
each instance's pins by name before comparing them. The first count had
taken one resized bank cell, whose new master lists its pins in another
order, as rewired; the layouts and the counts of touched instances did
not change. Each ECO starts from revision A's database after the repair
on the routes, with ``clk`` at 952 ps.

.. table:: Rounds of E7 and E8 (flow timing at SS)

   ===== ===== ================================================ ========== ======
   ECO   Round Repairs                                          Setup (ps) Kept
   ===== ===== ================================================ ========== ======
   E7    start                                                  -17.2
   E7    1     9 cells resized for setup (4 up, 4 down, 1       +6.8       yes
               threshold swap)
   E8    start                                                  -18.2
   E8    1     16 cells resized and 1 buffer for the limits,    +5.5       yes
               161 resized for setup (18 up, 85 down, 58
               threshold swaps), 1 repeater and 17 buffers on
               wires after routing
   E8    2-4   4 cells resized for the limits, each round                  no
   ===== ===== ================================================ ========== ======

No round swapped a pin, cloned a gate or found a hold miss. After the
fillers and the last extraction the flow reads +6.7 ps and +8.2 ps of
hold in the bank, and +5.2 ps and +11.5 ps at the top. The counts of the
hook's report (``revb_touched.rpt``) are listed below, with E2 and E6 for
comparison.

.. table:: Instances touched, fillers left out

   =================== ========= ========= ========= =========
   Count               E2        E7        E6        E8
   =================== ========= ========= ========= =========
   Start               33,697    33,697    138,673   138,673
   Added               0         0         23        18
   Removed             0         0         0         0
   Resized             8         9         174       177
   Moved               25        42        48        41
   Pins rewired                  0                   13
   Pins swapped        2                   12        0
   Touched             29        47        237       240
   Share               0.09%     0.14%     0.17%     0.17%
   =================== ========= ========= ========= =========

E2 and E6 counted no rewired pins. At the top, the 13 instances whose
pins were rewired keep their master and place. A comparison of the
connections of every instance in the two databases shows that they are
the loads of the 18 new buffers: four bank copies on nine input pins, and
nine buffers.

3. Sign-off runs
================

The bench's workload run changed first (``r22_one_bank_rate.rst``). It
now also runs two one-bank streams of 96 batches, 11,794 cycles in all
instead of 6,487, and sign-off takes each level's power and static drop
from that run's activity. The runs below came in this order.

.. table:: Sign-off runs of this record

   ===== ============================================== ===================== =======
   Run   Command                                        Verdict               Minutes
   ===== ============================================== ===================== =======
   B14   ``signoff run signoff/occ_bank.toml -j 4``     SIGNOFF FAIL (record) 35
         (R5, beside ``make all``)
   B15   ``... occ_bank.toml --only power,ir --record`` SIGNOFF PARTIAL       10
   BB6   ``... occ_bank_revb.toml -j 8 --record``       SIGNOFF PASS          16
   V15   ``... occ_validator.toml --only power,ir       SIGNOFF PARTIAL       22
         --record -j 4``
   VB6   ``... occ_validator_revb.toml -j 8 --record``  SIGNOFF PASS          104
   B16   ``... occ_bank.toml -j 8``                     SIGNOFF PASS          19
   V16   ``... occ_validator.toml -j 8 --record``       SIGNOFF PASS          120
   ===== ============================================== ===================== =======

B14 passed 28 checks and failed only its record check: the bank's power
on the new workload is 47.64 mW, against 48.99 mW recorded from the old
one (2.7% off, 2% allowed). B15 recorded the new figure, and B16, on the
same layout, then passed all 29 checks with the record compared.

V15 is a failed attempt. A run with ``--only power,ir`` does not take the
banks' power from their run, and counted them at nothing: it gave the top
54.26 mW, against 459.0 mW with its banks in V11, and a drop to match. Its
record was taken back by hand to the earlier figure, and V16 ran the top
whole instead.

BB6 judged E7 with the locked revision B limits:

.. code-block:: text

   PASS  frozen       ports 0 changes, logic 0 changes, clock_tree 0 changes, pins 0 changes
   PASS  slack        setup/func/SS: 0.015919 ns, bank_id_q[1]$_DFF_P_/QN to u_op_queue.g_entry[10].u_entry_gate.u_cell/ENA
                      hold/func/FF: 0.006177 ns, op_data[320] to op_data_q[320]$_DFF_P_/D
   PASS  ir           drop/VDD: 0.64814 % (at most 1), 4.54 mV at u_versions.g_ram[3].u_ram.u_ram (24.43, 75.264)
   PASS  goals        die_area_um2 15950 (at most 15951)
                      period_ns 0.952 (at most 0.9524)
                      cells_touched 51 (at most 1347)
   figures: ... power_mw=49.4 period_ns=0.952 setup_slack_ns=0.015919 hold_slack_ns=0.006177 ... cells_touched=51
   SIGNOFF PASS occ_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

VB6 judged E8 after BB6:

.. code-block:: text

   PASS  frozen       ports 0 changes, logic 0 changes, clock_tree 0 changes, pins 0 changes
   PASS  slack        setup/func/SS: 0.012148 ns, mwr_ready to u_drain.gather_line[152]$_DFFE_PP_/D
                      min_period/func/SS: 0.006666 ns, u_bank0/clk
                      hold/func/FF: 0.011315 ns, u_response.g_slot[3].addr_q[123]$_DFF_P_/QN to u_response.g_slot[2].addr_q[161]$_DFF_P_/SI
   PASS  ir           drop/VDD: 0.96286 % (at most 1.5), 6.74 mV at clkbuf_leaf_1_clk (492.75, 246.51)
                      drop/VSS: 1.0856 % (at most 1.5), 7.6 mV at clkbuf_0_u_spine__0003_ (311.418, 280.8)
   PASS  goals        period_ns 0.952 (at most 0.9524)
                      cells_touched 236 (at most 5546)
                      bench_random_order_commit_interval_cycles 9 (at most 9)
   figures: ... power_mw=452.18 period_ns=0.952 setup_slack_ns=0.012148 hold_slack_ns=0.011315 ... cells_touched=236
   SIGNOFF PASS occ_validator_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Against BB5 and VB5 on E2 and E6, setup rose from +12.3 to +15.9 ps in the
bank and from +11.3 to +12.1 ps at the top, and the top's smallest
minimum-period margin at the banks' clock pins from 5.8 to 6.7 ps. Power
fell from 50.8 to 49.4 mW in the bank and from 477.0 to 452.2 mW at the
top, and the top's drop from 1.32% to 0.96% on VDD and from 1.28% to
1.09% on VSS. Those falls come with the new workload, not with the
ECO: its one-bank streams, during which one bank of eight works and the
ingress and drain carry little, take about 60% of its cycles, against
about 30% in the earlier run, and the bank at revision A fell by 1.35 mW
(B14), about as much as at revision B (1.41 mW).

4. Own checks
=============

The own checks of ``make signoff`` were run one by one on the same build,
each on the layouts above:

* flat timing at revision A (FL12, ``make flat-timing``): setup +29.5 ps
  and hold +6.1 ps at SS, hold +9.2 ps at FF, the figures of FL8;
* flat timing at revision B (FL11, part of ``make revb-checks``): setup
  +6.7 ps and hold +5.5 ps at SS, hold +9.2 ps at FF, against +5.8 ps of
  setup on E6 (FL9);
* scan shift through every chain of both levels at both revisions, the
  four-state check on the RTL and the netlists, and the bad-input cases of
  scan shift, four-state and flat timing: all pass;
* ``make check-cases``: 0 of the floorplan check's cases and 0 of the
  target script's 50 cases end otherwise than they should, on B16's bank
  report;
* the hand-off read-back of revision B passes on both levels, once
  ``make handoff-revb`` had written the folder again from the GDS files
  that BB6 and VB6 judged: ``make revb`` had streamed them anew after
  ``make all`` had filled the folder, and the first read-back failed on
  the checksum of each GDS, as the README's item on streaming says.

The target script at revision B (``--revision B --pending
signoff/pending``, in ``make revb-checks``) prints:

.. code-block:: text

   PASS slvt_bank 0.00% <=28.00%
   PASS slvt_top 11.94% <=28.00%
   PASS slvt_all 4.09% <=28.00%
   PASS ir_bank VDD:0.648%,VSS:0.588% <=1.000%
   PASS ir_top VDD:0.963%,VSS:1.086% <=1.500%
   PASS ir_total VDD:1.611%,VSS:1.673% <=2.500%
   OPEN clk_skew_bank 35.3ps <=30.0ps
   OPEN clk_skew_across slow:78.6ps,fast:43.3ps <=30.0ps
   PASS eco_touched_bank 47(0.14%),swaps:0 <=1347,swaps:0
   PASS eco_touched_top 240(0.17%),swaps:0 <=5546,swaps:0
   revision B: 8 passed, 0 failed, 2 open and listed as pending, 8 without a stated target

The top's SLVT share is 11.94% (15,760 of 131,994 logic cells) at
revision B and 11.93% (15,750 of 131,976) at revision A; the bank has no
SLVT cell at either. The two open items carry the figures of their
pending rows, so the script passes them as open; a worse figure would
now fail.

V16 judged T29 after B16 and recorded the top's power on the new
workload:

.. code-block:: text

   PASS  ir           drop/VDD: 0.91657 % (at most 1.5), 6.42 mV at clkbuf_leaf_1_clk (492.75, 246.51)
                      drop/VSS: 1.0336 % (at most 1.5), 7.24 mV at clkbuf_0_u_spine__0003_ (311.418, 280.8)
   PASS  slack        setup/func/SS: 0.02542 ns, treq_data[40] to u_ingress.skid_entry_n[610]$_DFFE_PP_/D
                      min_period/func/SS: 0.030738 ns, u_bank0/clk
   figures: ... power_mw=435.4 period_ns=1 setup_slack_ns=0.02542 hold_slack_ns=0.011316 ...
   SIGNOFF PASS occ_validator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its slack, limits and clock figures are those of V11 on the same layout.
Its power is 435.4 mW against 459.0 mW, and its drop 0.92% and 1.03%
against 1.26% and 1.21%. The target script at revision A (``--pending
signoff/pending``, B16, V16 and FL12) passes six targets (SLVT share
11.93% at the top and 4.08% in all; drops 0.62% and 1.03% in each level,
1.54% VDD and 1.60% VSS added) and prints the two skew targets as open
with the figures of their pending rows. The hand-off read-back of
revision A passes on both levels.

5. Not done
===========

* No single ``make signoff`` ran in this record. Its parts ran one by one
  on one build, as listed above, with the record file of commit
  ``947fded`` and the top's power recorded by V16 after it. The whole run
  from a clean checkout came after, on ``67ee01a``
  (``r24_release_run.rst``).
* The power and drop figures of every run in this record rest on the new
  workload, whose one-bank streams lower the activity; the earlier
  figures (V11, VB5) stay the better estimate of a busy block.
* ``--release`` was not run.
