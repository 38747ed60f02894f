.. ===========================================================================
.. r16_drain_turns.rst : drain fix, new top layout and both sign-offs
.. ===========================================================================

==========================================================================
Runs T25 to T28, E4, E5, B8, BB2, V6, V7 and VB2: the drain's east column
==========================================================================

1. A random bank order missed nine cycles
=========================================

The requirement is one uncontended eight-write batch every nine cycles.
The bench's workload run measured that for batches whose line i goes to
bank i. A scratch stream with the banks of each batch in a random order
(one line a bank, no read set, no contention) measured 9.158 cycles a
batch on the RTL of ``8f40ee9``, and four scratch runs of 1,000 batches
9.120 to 9.234. The workload run now sends 240 such batches after its
other streams and requires both eight-bank streams to commit one batch
every nine cycles (commit ``708435c``). On the frozen RTL it fails:

.. code-block:: text

   ERROR cycle 6520: workload: random bank order, one batch every 9.12 cycles, nine expected

Cause. The top's drain merges the four bank columns onto ``mwr_``. Columns
0 to 2 meet in a gather register, and the east column (banks 6 and 7) took
the output stage only when that register was empty. All banks apply a
decision in the same cycle, so columns 0 to 2 arrive as a burst of six
lines and leave three free cycles in nine. Each column holds two drain
credits, which come back as a new line about six cycles after use, so the
east column could use only two of its three free cycles, exactly its load.
A bank's drain read waits whenever a new line is written into its staging
memory in that cycle (``occ_bank_staging.sv`` line 112), and the position
of the bank's line in its batch sets that cycle. With a fixed order the
phase is the same every batch. With a random order it moves, and when it
delays an east line by one cycle, the next burst already holds the gather
register and the line waits seven. The status flit waits for the last
acceptance (``occ_sequencer.sv`` lines 396 to 398), and once a batch's
life reaches eight batch numbers times nine cycles the ingress runs out of
batch numbers and stalls (``occ_ingress.sv`` line 433).

Fix (commit ``b0c82c5``, the one RTL change since the freeze). The east
column takes the output stage after each gather line that leaves while an
east line waits (``rtl/occ_drain.sv``, one flop). Lines keep their order
within each column, and the order between columns on ``mwr_`` is free
(interface specification, section 5.2). A change in the bank's staging was
tried in a scratch copy too, which also gave 9.00 but moved the
single-bank stream from 39.05 to 32.90 cycles and would have meant a new
bank layout. The bench on the fixed RTL:

.. code-block:: text

   figures: bench_commit_interval_cycles=9 bench_single_bank_commit_interval_cycles=39.05
            bench_random_order_commit_interval_cycles=9 bench_commit_interval_under_mrq_stall_cycles=9

Both configurations of the top bound the new figure at 9.0 cycles as a
goal. The top's mutant run (``--only lock,design,bench,coverage,mutants``)
passed; the random-order stream now catches number 11 of the draw (a
bank's staging credits reset one too high), and 9, 16, 22, 90, 96 and 97
survive with the reasons of ``r08_mutants.rst``.

2. Bank runs
============

The bank's layout is unchanged. Its bench is the top's, so the top's check
of levels refused the bank's run after the drain change (``changed since:
rtl/occ_drain.sv``), and both of the bank's whole runs were made again on
the GDS files that B7 and BB1 judged.

.. code-block:: text

   SIGNOFF PASS occ_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   power_mw=48.987 setup_slack_ns=0.042373 hold_slack_ns=0.006859

B8 is revision A (``signoff run signoff/occ_bank.toml -j 4 --record``, 22
minutes). The bank's power rose from 48.2 to 49.0 mW with the longer
workload run that gives its activity. BB2 is revision B (``signoff run signoff/occ_bank_revb.toml -j 4
--record``, 21 minutes), on the layout of E2:

.. code-block:: text

   SIGNOFF PASS occ_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw=50.812 period_ns=0.952 setup_slack_ns=0.012283 hold_slack_ns=0.006177

Both keep the two mutants of section 3 of ``r15_route_demand.rst`` alive,
and the other figures of B7 and BB1.

3. The top laid out again
=========================

The new netlist places and routes differently. Four layouts were made;
the flow's figures are in the table below.

* T25: the RTL of ``b0c82c5`` with the grid of ``d70097b``.
* T26: as T25 with the grid changes (A) and (B) of ``r15_route_demand.rst``
  at the floorplan: two columns of cuts in the stacks from the rails to the
  M5 straps and one row in the stacks from M5 to M8.
* T27: as T26, with a third step of the slew pass at the banks' inputs
  (commit ``ed5b4a1``). In T26 the pass had grown the driver of
  ``u_bank7/op_data[259]`` to 24 fingers and routed it again, and the pin
  still ended at 291.4 ps against its limit of 282.1 ps: the driver stood
  49 um west of the pin, above 130 um of wire over the bank that can hold
  no repeater. A 24-finger driver that still misses now moves over its
  pin's column, which took the pin to 140.8 ps.
* T28: as T27, with a cut pitch of 0.06 um in the rail stacks and a slew
  margin of 15% (commit ``e102229``), for the two failures of V6 (section
  5).

.. table:: Top layouts on the new RTL (flow figures, slow corner)

   ================================ ========= ========= ========= =========
   Figure                           T25       T26       T27       T28
   ================================ ========= ========= ========= =========
   Global route overflow (tracks)   14        1         1         3
   Detailed route violations        0         0         0         0
   Setup slack (ps)                 +6.9      +17.1     +17.1     +29.0
   Hold slack (ps)                  +14.3     +12.3     +12.3     +13.9
   Bank pins over the slew limit    0         1         0         0
   Cells (no fill, taps, banks)     130,962   128,199   128,199   125,577
   ================================ ========= ========= ========= =========

T28 was taken. Its three tracks of overflow lie on single gcell edges at
M5 straps (M2 at x = 422.4 um, M4 at 488.0 um, M7 at 391.0 um), and
detailed routing clears them. The grid change is the sixth attempt at the
target of none. T25 to T28 show again that any change ahead of placement
moves the setup slack by tens of ps: the worst paths are input port paths
whose registers the tree clocks late, so that hold repair pads them (in
T27, ``mrd_data[211]`` to ``u_response.g_data_place[1].line_q[211]``
with eight hold buffers, +17.0 ps; in T28, ``mrd_data[115]`` to
``line_q[115]``, +29.0 ps). The demand maps of T28 (``make
top-route-map``) show the band under the M5 straps gone: north-south
demand is over the open tracks in 0.47% of the strip's gcells against
1.36% in T22.

.. image:: ../doc/img/route_t28_ew.png
   :width: 640
   :alt: east-west demand of T28's global route

.. image:: ../doc/img/route_t28_ns.png
   :width: 640
   :alt: north-south demand of T28's global route

.. code-block:: text

   ew: gcells of the strip over 80% 18.95%, over 100% 1.63%, highest 208%
   ns: gcells of the strip over 80% 3.30%, over 100% 0.47%, highest 178%
   busiest cut x = 336.3 um: M2 994, M4 1174, M6 852, 3020 in all, 5320 tracks at the reserve (57%)
   M7 over u_bank2 at y = 187.4 um: 558 wires, 2157 tracks (26%), busiest 5 um 48 of 78

Own checks on T28 with the bank of R5: floorplan and pins 20 of 20, scan
shift through all 40 chains (245,839 bits, 8,413 shifts), four-state on
the netlists, and flat timing FL5 met with setup +30.7 ps and hold
+17.0 ps at SS and hold +9.2 ps at FF in the functional mode (the worst
setup path lies inside a bank, as in FL4).

4. Revision B
=============

The ECO of ``tools/hooks/revb_eco.tcl`` ran unchanged. On T27 (E4) it
started 9.8 ps short at 952 ps and ended at +6.4 ps by the flow's timing
with 71 of 134,896 instances touched. On T28 (E5, the one taken) it ended
at +6.4 ps with 47 of 132,274 touched (3 added, 43 resized, 3 moved). The
bank's revision B is E2 as before. Since the port budgets scale with the
period, the input port paths that limit revision A lose only part of the
48 ps.

Flat timing of E5 with E2 met: +5.6 ps setup and +18.7 ps hold at SS,
+9.2 ps hold at FF. Scan shift passed on E5's netlist.

5. Whole sign-off runs of the top
=================================

V6, on T27 (``signoff run signoff/occ_validator.toml -j 8 --record``),
was stopped after 28 minutes, once two checks had failed and the drop had
passed:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 450 s
           fail gds/cells: 1 cells differ between the GDS and the database: occ_bank is not drawn as in its library
   FAIL  electrical   11 of 13 items passed, 704 s
           fail slew/func/SS: 1 pins over; worst u_bank5/scan_in[3] 0.2686 ns (at most 0.2675)
   PASS  ir           2 of 2 items passed, 1680 s

The GDS merge reads the top's layout and then the bank's GDS into one
library, and cells of one name become one cell. Two of the top's new stack
vias had the names of two of the bank's (``VIA_VIA34_1_2_58_52`` and
``VIA_VIA45_1_2_58_58``, generated from the same cut counts and pitches),
with the top's 0.504 um M5 landing instead of the bank's, so the merged
bank carried the top's shapes. A cut pitch of 0.06 um in the top's rail
stacks gives them names of their own; T28's 24 via definitions share none
with the bank's GDS, and ``signoff run --only lvs,electrical,ir`` on T28
passed LVS (7 of 7). The slew: the flow read 233.3 ps at
``u_bank5/scan_in[3]`` (87% of its limit), where sign-off read 268.6 ps,
so the pass that mends bank inputs near their limit now takes pins within
15%.

V7, the whole run on T28, and VB2 on E5 had not ended at this record's
commit.
