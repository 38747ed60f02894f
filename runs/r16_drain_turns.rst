.. ===========================================================================
.. r16_drain_turns.rst : drain fix, new top layout and both sign-offs
.. ===========================================================================

==========================================================================
Runs T25 to T29, E4 to E6, B8, BB2, V6 to V8, VB2: the drain's east column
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

The new netlist places and routes differently. Five layouts were made;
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
* T29: as T28, with two rows of cuts again in the stacks from M5 to M8
  (commit ``a69f88b``), for the drop that failed V7 (section 5).

.. table:: Top layouts on the new RTL (flow figures, slow corner)

   ================================ ======= ======= ======= ======= =======
   Figure                           T25     T26     T27     T28     T29
   ================================ ======= ======= ======= ======= =======
   Global route overflow (tracks)   14      1       1       3       3
   Detailed route violations        0       0       0       0       0
   Setup slack (ps)                 +6.9    +17.1   +17.1   +29.0   +18.4
   Hold slack (ps)                  +14.3   +12.3   +12.3   +13.9   +11.5
   Bank pins over the slew limit    0       1       0       0       0
   Cells (no fill, taps, banks)     130,962 128,199 128,199 125,577 131,976
   ================================ ======= ======= ======= ======= =======

T29 was taken. Its three tracks of overflow lie on single east-west gcell
edges next to the VDD M5 strap at x = 466.4 um (one on M2, two on M4), and
detailed routing clears them. The change of the rail stacks is the sixth
attempt at the target of none. T25 to T29 show again that any change ahead
of placement moves the setup slack by tens of ps: the worst paths are input
port paths whose registers the tree clocks late, so that hold repair pads
them (in T27, ``mrd_data[211]`` to
``u_response.g_data_place[1].line_q[211]`` with eight hold buffers,
+17.0 ps; in T29, ``treq_valid`` to ``u_ingress.skid_entry_n[422]``,
+18.4 ps). The slew pass took twelve bank inputs in T29, which all ended
under 85% of their limits. The demand maps of T29 (``make
top-route-map``) show the band under the M5 straps thinned: north-south
demand is over the open tracks in 1.08% of the strip's gcells against
1.36% in T22.

.. image:: ../doc/img/route_t29_ew.png
   :width: 640
   :alt: east-west demand of T29's global route

.. image:: ../doc/img/route_t29_ns.png
   :width: 640
   :alt: north-south demand of T29's global route

.. code-block:: text

   ew: gcells of the strip over 80% 19.17%, over 100% 1.83%, highest 208%
   ns: gcells of the strip over 80% 4.84%, over 100% 1.08%, highest 186%
   busiest cut x = 341.4 um: M2 916, M4 1188, M6 866, 2970 in all, 5320 tracks at the reserve (56%)
   M7 over u_bank2 at y = 187.4 um: 570 wires, 2157 tracks (26%), busiest 5 um 44 of 78

Own checks on T29 with the bank of R5: floorplan and pins 21 of 21 (with
the new item on via names), scan shift through all 40 chains (245,839
bits, 8,413 shifts), four-state on the netlists, and flat timing FL5 met
with setup +29.5 ps and hold +6.1 ps at SS and hold +9.2 ps at FF in the
functional mode.

4. Revision B
=============

The ECO of ``tools/hooks/revb_eco.tcl`` ran unchanged on each layout. On
T27 (E4) it started 9.8 ps short at 952 ps and ended at +6.4 ps by the
flow's timing with 71 of 134,896 instances touched, and on T28 (E5) at
+6.4 ps with 47 of 132,274. On T29 (E6, the one taken) it started
18.2 ps short and ended at +5.5 ps with 237 of 138,673 instances touched (23 added, 174 resized, 48
moved), 0.17% against the bound of 4%. The bank's revision B is E2 as
before. Since the port budgets scale with the period, the input port
paths that limit revision A lose only part of the 48 ps.

Flat timing of E6 with E2 met: +5.8 ps setup and +7.3 ps hold at SS,
+9.2 ps hold at FF. Scan shift passed on both revision B netlists.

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
and the second of them had the top's 0.504 um M5 landing instead of the
bank's 0.12 um, so the merged bank carried the top's shapes. A cut pitch
of 0.06 um in the top's rail stacks gives them names of their own, and
the top's floorplan check now fails on a via that both levels define
differently (it fails on T23's placed DEF and on its own damaged case).
The slew: the flow read 233.3 ps at ``u_bank5/scan_in[3]`` (87% of its
limit), where sign-off read 268.6 ps, so the pass that mends bank inputs
near their limit now takes pins within 15%.

V7, on T28, passed LVS, the electrical checks and the timing, and was
stopped after 42 minutes on the drop:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  ir           1 of 2 items passed, 2002 s
           fail drop/VDD: 1.5819 % (at most 1.5), 11.1 mV at wire89169 (180.63, 246.51)

The worst nodes were the strip's lowest rows: 17 cells over 1.5% in two
clusters of repair buffers at x = 180 and 472 um, and the drop fell from
11.1 mV at y = 246.5 um to 2.0 mV 10 um higher, while the worst bank node
read 6.3 mV. The lowest rows draw their current up the M5 straps to the
first VDD strap of M8, and the one-row stacks from M5 to M8 carry each
strap's current for about 100 um2 of cells; the rail stacks carry only
their own rail's. T29 therefore keeps the rail stacks and goes back to
two rows from M5 to M8. A scratch run of ``--only drc`` on T28's GDS was
stopped unfinished once V8's DRC ran on the same rail stacks.

V8, on T29 after B8 (``signoff run signoff/occ_validator.toml -j 8
--record``, 93 minutes), ends in SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   slew/func/SS: 0 pins over; worst u_bank7/op_data[271] 0.2418 ns (at most 0.2763)
   PASS  ir           drop/VDD: 1.2561 % (at most 1.5), 8.79 mV at load_slew68447 (321.624, 247.05)
                      drop/VSS: 1.2144 % (at most 1.5), 8.5 mV at clkbuf_0_u_spine__0003_ (311.418, 280.8)
   PASS  slack        setup/func/SS: 0.02542 ns, treq_data[40] to u_ingress.skid_entry_n[610]$_DFFE_PP_/D
                      min_period/func/SS: 0.030738 ns, u_bank0/clk
   PASS  drc          3 of 3 items passed, 5548 s
   PASS  goals        bench_random_order_commit_interval_cycles: 9 (at most 9)
   figures: ... synth_cells=43772 ... power_mw=458.98 period_ns=1 setup_slack_ns=0.02542 hold_slack_ns=0.011316
   SIGNOFF PASS occ_validator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop still peaks in the strip's lowest rows (8.8 mV, 1.26%),
where V7 read 11.1 mV with one row of cuts from M5 to M8. The targets
script on V8, B8 and FL5 gives an SLVT share of 11.9% at the top and 4.1%
in all, both levels' drops added 1.88% VDD and 1.78% VSS against 2.5%,
and the bank's tree skew (35.3 ps) and the skew over every register of
both levels (78.6 ps at SS, 43.3 ps at FF) still over their 30 ps.

VB2, on E6 after BB2 (``signoff run signoff/occ_validator_revb.toml -j 8
--record``, 98 minutes, beside a CI run on a clean clone), ends in SIGNOFF
PASS:

.. code-block:: text

   PASS  frozen       ports 0 changes, logic 0 changes, clock_tree 0 changes
   PASS  ir           drop/VDD: 1.3196 % (at most 1.5), 9.24 mV at load_slew68447 (321.624, 247.05)
   PASS  slack        setup/func/SS: 0.011308 ns, mwr_ready to u_drain.gather_line[152]$_DFFE_PP_/D
   PASS  goals        period_ns: 0.952 (at most 0.9524)
   figures: ... power_mw=476.96 period_ns=0.952 setup_slack_ns=0.011308 hold_slack_ns=0.011315
   SIGNOFF PASS occ_validator_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The targets script on VB2, BB2 and E6's flat run gives both levels' drops
added 1.97% VDD and 1.86% VSS against 2.5%, an SLVT share of 12.0% at the
top, and the two skew targets missed as at revision A.

Not run: a clean-clone rebuild of this commit with ``make``; the bank's
mutants beyond its whole runs; any layout run with ``--seed`` for other
DRC windows.
