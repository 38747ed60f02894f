.. ===========================================================================
.. implementation_top.rst : top level synthesis, floorplan, pins, clock and scan
.. ===========================================================================

===================================================
OCC commit validator: top level implementation
===================================================

1. Design
=========

The top level ``occ_validator`` is a 2:1 rectangle. Its eight ``occ_bank``
partitions stand in two rows of four in the south part of the die, and the
top's own logic, the register port included, is placed in a strip along the
north edge. The clock, reset, scan and register ports enter on the west edge
of the strip. A margin on the west side of the bank array holds no cells and
takes the slack of the 2:1 shape. Every size below is derived from the bank
outline and the measured routing demand by the floorplan scripts, so a new
bank outline moves the die with it. The main figures for the bank outline of
138.024 x 115.56 um are listed below.

.. table:: Main figures

   ============================== ==================== =======================
   Figure                         Value                Set by
   ============================== ==================== =======================
   Die                            711.18 x 355.59 um   strip height, 2:1 shape
   Strip height                   110.43 um            routing demand (2.2)
   West margin                    126.144 um           die width (2.3)
   Channel between columns        10.584 um            12 um at most
   Channel between rows           11.88 um             12 um at most
   South margin                   2.16 um              tie cells (2.4)
   East margin                    1.188 um             grid snapping
   ============================== ==================== =======================

2. Floorplan
============

2.1 Bank array
--------------

Bank ``b`` stands in column ``b / 2`` (0 to 3, west to east) and row
``b % 2`` (0 is the north row), as the instance ``u_bank<b>``. Every bank is
placed unturned (R0), so that its ports face the strip and the drain output
of each south bank lies straight under the drain input of the bank above it.
Bank origins lie on a 1.728 um grid in x, the least common multiple of the
site width and of the pitches of M3, M5 and M7, so that the bank's pin
tracks coincide with the top's. In y they lie on the 0.27 um row grid. The
origins are listed below.

.. table:: Bank origins (um)

   ======== ======= ========= =========
   Column   x       North (y) South (y)
   ======== ======= ========= =========
   0        126.144 129.60    2.16
   1        274.752 129.60    2.16
   2        423.360 129.60    2.16
   3        571.968 129.60    2.16
   ======== ======= ========= =========

The column pitch is 148.608 um and the row pitch 127.44 um, the largest
multiples of the grids that keep each channel at 12 um or less.

2.2 Strip height
----------------

The strip must carry the spine, the read data and the drain side by side.
The busiest cut lies near the middle of the strip, where the drain data of
the two west columns runs east to the ``mwr_`` pins past the spine from the
ingress and the response logic. In run T5 (section 9) 3,182 nets crossed
it. The top routes east to west on M2, M4 and M6. M2 gives half of its
tracks to cell pins and rails, and M4 and M6 lose a quarter to vias and
blockages. The usable tracks are listed below.

.. table:: Usable horizontal tracks

   ======= ========= ============ ===== ==============
   Layer   Pitch     Tracks/um    Share Usable/um
   ======= ========= ============ ===== ==============
   M2      0.036 um  27.78        0.50  13.89
   M4      0.048 um  20.83        0.75  15.63
   M6      0.064 um  15.63        0.75  11.72
   Total                                41.23
   ======= ========= ============ ===== ==============

At a use of 70%, 3,182 wires need 3,182 / (0.70 x 41.23) = 110.25 um of
strip. Rounded up to whole rows above the bank array, the strip is 110.43 um
tall and offers 4,553 usable tracks.

The first plan reckoned 2,100 wires and gave a strip of 72.90 um. Its
placements measured 2,675 to 3,182 nets at the busiest cut, 89% to 106% of
the usable tracks, and global route overflowed by 3,763 to 36,741 tracks
(runs T4 and T5). The change is listed below.

.. table:: Strip before and after

   ============================== ================== ==================
   Figure                         Run T5             Run T7
   ============================== ================== ==================
   Wires planned                  2,100              3,182
   Strip height                   72.90 um           110.43 um
   Die                            636.12 x 318.06 um 711.18 x 355.59 um
   West margin                    51.84 um           126.144 um
   Nets across the busiest cut    3,182 (106%)       2,819 (62%)
   Global route overflow          36,741 tracks      293 tracks
   ============================== ================== ==================

2.3 Die
-------

The bank array spans 583.848 x 245.16 um from the die's south edge,
including the south margin. The strip sets the height at
245.16 + 110.25 um, rounded up to 355.59 um, and the die is twice as wide,
711.18 um. A west margin of at least 40 um alone would need a height of
only 312.66 um, so the strip binds, and the west margin takes the slack
(126.144 um). The bank array stands against the east edge, 1.188 um from
it.

2.4 Rows, channels and margins
------------------------------

Cells are placed only in the strip. No row crosses the height of the bank
array, west margin included, so the channels hold wires alone. The south
banks' ports are reached on M7 over the north banks and dropped into the
channel between the rows, next to the drain wires that cross it from each
south bank to the bank above. Buffers on those wires would otherwise be
legalized into the channels beside the north banks, whose vertical tracks
they then fill. Rows in the west margin drew the drivers of bank 1 in the
same way: about 4,400 cells stood there in run T4, and their wires entered
the channel between the rows at its west end, which overflowed by 1,426
tracks.

The drain inputs of the south banks face the die's south edge and are tied
off by the top. Eight rows (2.16 um) of margin under the south row give the
router access to these pins from below. The margin first held rows for the
tie cells, but in run T11 (section 9) it drew 4,487 repair buffers of the
south banks' outputs, whose pins lie nearer to it than to the strip, and
global route overflowed there by 439 tracks. Fed from the strip instead,
the ties' nets ran 300 um and broke the slew limit. The margin is now an
exclusive region that holds only its taps and 280 tie cells, one for every
eight drain input pins of a south bank, kept from the repairs.

The lowest 20 um of the strip, where the north banks' pins enter it, is a
soft placement blockage: global placement keeps cells out, and
legalization may still use it. The wires from those pins turn east and
west there on M4 and M6, and in run T9 the cells packed into that band left
56 tracks of overflow at its M5 strap columns.

3. Pins
=======

3.1 North edge
--------------

All flit and memory ports lie on the north edge, from west to east in the
order ``treq_``, ``trsp_``, ``mrd_``, ``mwr_``, ``mrq_``. Within a group
the buses follow by name, each in ascending bit order. The pins alternate
between M5 and M7 on the routing tracks and skip the places where the M5
supply straps reach the edge. In the LEF view of layout T29 their centers
stand at a median pitch of 0.252 um. The spans of the groups in that view,
from the west side of the first pin to the east side of the last, are
listed below.

.. table:: North edge pins (LEF view of T29)

   ========== ====== ===================
   Group      Pins   x span (um)
   ========== ====== ===================
   ``treq_``  578    3.36 to 173.92
   ``trsp_``  578    174.14 to 346.14
   ``mrd_``   578    346.37 to 518.69
   ``mwr_``   578    518.88 to 691.17
   ``mrq_``   54     691.39 to 708.13
   ========== ====== ===================

In the four groups of 578 pins the ``ready`` and ``valid`` pins follow the
data bus. The last bit of ``treq_data`` thus ends at 173.41 um, and
``treq_valid`` at 173.92 um.

3.2 West edge
-------------

The west edge pins alternate between M4 and M6. In the LEF view of T29
their centers stand 0.33 to 0.53 um apart (median 0.43 um), with a few
wider gaps of up to 1.14 um. They are listed below from north to south,
with their spans in that view.

.. table:: West edge pins (LEF view of T29)

   ================================================ ===================
   Pins                                             y span (um)
   ================================================ ===================
   register port with ``reg_clk`` and ``reg_rst_n`` 316.08 to 354.36
   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``   299.07 to 300.22
   ``scan_in``, ``scan_out``                        267.01 to 298.68
   ================================================ ===================

``clk`` enters at the middle of the strip, where its trunk starts. The
register port pins take the strip's edge above it, with ``reg_clk`` and
``reg_rst_n`` in the middle of their group, so that the register port logic
and its clock stay in the north-west corner of the strip.

4. Power grid
=============

The top's mesh runs on M8 and M9 over the whole die. It reaches the cell
rows of the strip and the south margin through M5 straps, and the banks' M6
straps through M7 straps over each bank. The top routes signals up to M7
only, and M4 and M6 carry no supply straps, so that the strip keeps its
horizontal tracks. The straps are listed below.

.. table:: Supply straps

   ======= ============ ========= ========== ==================================
   Layer   Direction    Width     Pitch      Where
   ======= ============ ========= ========== ==================================
   M1, M2  horizontal   0.018 um  0.27 um    cell rails
   M5      vertical     0.504 um  10.80 um   outside the banks
   M7      vertical     0.544 um  13.60 um   over each bank
   M7      vertical     0.544 um  group of 4 over each bank's center line
   M8      horizontal   2.000 um  10.00 um   outside the banks
   M8      horizontal   2.000 um  6.08 um    over each bank
   M9      vertical     2.000 um  6.00 um    whole die, supply pins
   ======= ============ ========= ========== ==================================

Each pitch holds one VDD and one VSS strap. Vias from M6 to M7 and from M7
to M8 have a cut pitch of 0.078 um, and vias from M8 to M9 one of 0.114 um,
since the generated pitches break the via spacing rules. The stacked vias
from M5 to M8 have at most two rows of cuts, which keeps their M6 and M7
landings small; with one row the strip's lowest rows dropped 1.58%. The
stacks from the rails to M5 have two columns of cuts at a cut pitch of
0.06 um. With cuts across the whole strap, each M5 strap closed about 13
M3 tracks, and the global route overflowed under the straps
(``runs/r15_route_demand.rst``). The pitch gives the rail stacks names
that the bank's own stacks do not use: the GDS merge joins cells of one
name, and at the default pitch it drew the top's wider stacks into the
bank. The static drop allowed above the banks is 1.5% of the
supply.

Sign-off feeds the mesh at the chip's supply bumps, which are assumed to
stand on a 40 um grid for each rail, the VSS grid offset by half a pitch
from the VDD grid, each bump a 16 um pad over an M9 strap of its own net.
``flow/occ_validator/bumps.py`` places them on the routed top's M9 straps
and writes the feed points to ``signoff/occ_validator.bumps.toml``, which
is written again whenever the M9 straps move. A pad feeds every M9 strap of
its net that lies wholly under it (three at the 6 um pitch), in 2 um boxes
along its 16 um, as the pad's vias would.

Sign-off takes each bank's current, 69 mA, at the middle of each of the
bank's 21 M6 straps of a net. With M7 straps every 13.6 um that current ran
up to 4.4 um along a 0.288 um M6 strap and then up to 10 um along M7 to
the next M8 strap, and the bank nodes dropped 4.49% (run T19,
``runs/r12_top_grid.rst``). A group of four M7 straps (VDD, VSS, VDD, VSS,
0.2 um apart) therefore stands over each bank's center line, and M8, which
carries no signals at the top, has a strap for each net every 6.08 um over
the banks, 1.04 um apart. M9 carries a strap for each net every 6 um, at
the 1 um spacing that wide M9 needs. In the strip M8 has a strap for each
net every 10 um, 3 um apart. The spine's data registers draw 3 to 4 W/mm2
in a band across the strip, and with M8 every 20 um their current ran up
to 14 um along M5 and 0.48 mA through each stack of vias to M8: the strip's
cells dropped 2.10% on their own (run V4), 1.84% with every M8 and M9
crossing fed as if it were a bump, and 1.08% on a copy with the straps
doubled (``runs/r13_top_strip_grid.rst``). Each strap brings a row of
stacked vias down to M5 that M6 and M7 wires pass around. The offset puts
a VSS strap over the strip's lowest rows, next to the north banks, where
the repeaters had drawn their current 15 um along M5.

5. Clock
========

``clk`` enters on the west edge at the middle of the strip, and
``reg_clk`` next to it. Each clock has one tree of BUFx12 buffers from its
pin, built by the tree builder with a skew bound of 30 ps and with clock
wires estimated on M5. Each bank's clock pin lies at the middle of its north
edge. The builder reads each bank's insertion delay from the
``max_clock_tree_path`` arcs of the bank's timing view and reaches the bank
pins that much ahead of the top's registers, so that the registers of both
levels line up. It balances the branches behind the 159 clock gates against
the rest of the tree. ``reg_clk`` clocks the 82 registers of the register
port's own side in the north-west corner of the strip.

The views of bank layout R2, on which the trees of runs T9 and T12 were
built, gave 278 to 350 ps at SS and 153 to 190 ps at FF on the max arcs,
by the clock's slew. The clock-tree arcs of pin ``clk`` in the bank's
current views, those of layout R5, are listed below in ps. The whole table
spans input transitions of 0 to 308 ps and both edges.

.. table:: Bank clock-tree arcs (views of R5, ps)

   ====== ============== ============== ================ ================
   Corner Min arc, 20 ps Max arc, 20 ps Max arc, whole   Both arcs, whole
          rising edge    rising edge    table            table
   ====== ============== ============== ================ ================
   SS     254.43         308.87         301.26 to 400.95 246.85 to 400.95
   FF     137.79         168.23         162.50 to 218.28 132.05 to 218.28
   ====== ============== ============== ================ ================

A trunk of the plan's own was built first (run T8): a line of BUFx12f
buffers 4 um above the north banks, split at the middle of the array and
between each pair of columns, with the tree builder working only below the
four column taps and behind the clock gates. The builder then strung up to
eleven single-fanout buffers under each tap to balance the gated branches
against the banks, and the top's registers came 1,367 ps after the clock
pin at SS. After repair the placed top missed setup by 190 ps (TNS 29.6 ns)
and hold by 274 ps. The single tree of run T9 reached the registers in 689
to 1,014 ps, and setup after repair missed by 55 ps before routing, so the
trunk was dropped.

The clock pin stands 600 um from the farthest bank, and the bank's own
tree adds to that. With the views of R2 it added 278 ps, and the top's
registers saw about 1 ns of insertion at SS. In the sign-off run B9 on
layout R5 the bank's registers are reached 298.7 ps after its clock pin on
average at SS, and in the sign-off run V9 on layout T29 the top's registers
are reached 856.1 ps after ``clk`` on average at SS (``runs/index.rst``).
The port budgets count from the mean arrival, and with 5% of variation on
each side the port paths lose about 86 ps to the length of the tree.
Clock gates sit high in the tree, up to 330 ps before the mean arrival, so
no port may reach a gate's enable directly (section 9).

6. Timing constraints
=====================

The functional mode times ``clk`` at 1,000 ps and ``reg_clk`` at 5,000 ps
at the slow corner, with 30 ps of setup and 8 ps of hold uncertainty and
derates of 5% early and late on cells and nets. Every input is driven by a
BUFx4 and every output sees 4 fF. Port delays count from the mean clock
arrival at the registers once the tree is built. The budgets outside the
block are listed below.

.. table:: Port budgets

   ======================================= ======== =========== ===========
   Ports                                   Clock    Max (ps)    Min (ps)
   ======================================= ======== =========== ===========
   ``treq_``, ``trsp_``                    clk      400         0
   ``mrd_``, ``mwr_``, ``mrq_``            clk      500         0
   register port                           reg_clk  2,000       0
   ``scan_in``, ``scan_out`` 0 to 38       clk      100         0
   ``scan_in[39]``, ``scan_out[39]``       reg_clk  500         0
   ======================================= ======== =========== ===========

The two clocks are asynchronous. Paths between them are bounded to one
``clk`` period by ``set_max_delay -ignore_clock_latency`` and are not
checked for hold, since the request and acknowledge cross through two-flop
synchronizers while the address and data are held. Each reset input is
bounded to one period of its own clock, from the port to the asynchronous
pins of its synchronizer, with no hold check.

Scan data moves only in shift, so the paths of the ``clk`` chains' ports
get ten ``clk`` cycles for setup in the functional mode. Chain 39 holds the
``reg_clk`` flops and is timed against ``reg_clk`` in one period. ``scan_en`` and
``test_mode`` are static and have no port delay. The layout flow leaves both
free, so that the shift paths are timed and repaired for hold, and sign-off
holds them at 0 in the functional mode. The shift mode runs both clocks at
10,000 ps with ``scan_en`` and ``test_mode`` at 1, bounds each reset to one
shift period, and gives every port half a period.

Before the tree is built, the timer takes the banks' internal insertion
delay out of their arcs, so placed timing with ideal clocks already sees
the banks' registers aligned with the top's.

7. Synthesis
============

The top is synthesized from the sources of ``design.json`` without the
bank's own. ``occ_bank`` stays a black box, timed by the slow timing view
that the bank's flow writes. The flow target is ``synth-occ_validator``
(``tools/README.rst``), and the netlist goes to
``build/synth/occ_validator/occ_validator.v`` with the count by module in
``cells_by_module.txt``. Run T3 gave 41,610 cells with the eight banks, of
which 19,675 are flip-flops, and 8,338 um2 of cell area without the banks.
The layout estimate misses 1.0 ns by 18 ps on the ``mwr_valid`` output,
which placement repairs. The count by unit is listed below.

.. table:: Cells by unit (run T3)

   ========================== ========
   Unit                       Cells
   ========================== ========
   response                   15,793
   drain                      7,943
   ingress                    6,817
   sequencer                  5,890
   spine                      2,697
   register port, counters    1,488
   top level                  720
   resets, clock gates        14
   ========================== ========

The sign-off size bar is 48,000 logic cells, 1.5 times the specification's
32,000.

8. Scan
=======

Every flip-flop of the top becomes a scan flip-flop after the floorplan,
except the four of the two reset synchronizers, which have an asynchronous
reset that no scan flip-flop of the kit has. After global placement the top's
flops are stitched by place into eight chains on ``scan_in[39:32]`` and
``scan_out[39:32]``. Each clock keeps chains of its own, and no chain ends on
the first stage of a synchronizer, since ``scan_out`` would then load it.
The banks' chains on ``scan_in[31:0]`` and ``scan_out[31:0]`` are wired in
the RTL. ``scan_en`` reaches the scan flops, the 159 clock gates and the
banks through a buffer tree that the placement's repair builds. In run T7
the top had 19,671 scan flops and the tree 1,184 buffers in up to 24
levels. The final netlist of layout T29 has 19,673 scan flops. The chains
of run T7 and those that the scan shift check traces in the final netlist
of T29 are listed below.

.. table:: Top scan chains

   ========== ========== ================ ============= =================
   Chains     Clock      Flops each, T7   Flops each,   Ports
                                          T29
   ========== ========== ================ ============= =================
   32 to 38   clk        2,798 to 2,799   2,799         west edge, strip
   39         reg_clk    79               80            west edge, strip
   ========== ========== ================ ============= =================

9. Results
==========

The runs below used the netlist of run T3 and the bank's abstract and slow
timing view as written by the bank's flow. Timing is at the slow corner with
ideal clocks, after setup repair. Cells are counted without taps and end
caps, and area without the banks and taps. Run T4 placed the first
floorplan. Run T5 took the rows out of the west margin (section 2.4), and
its strip then ran short across its whole middle. Run T6 gave the strip its
measured demand (section 2.2), and run T7 added the cell bars to the
floorplan step. The figures are listed below.

.. table:: Placement runs

   ================================ ========== ========== ========== ==========
   Figure                           T4         T5         T6         T7
   ================================ ========== ========== ========== ==========
   Strip height (um)                72.90      72.90      110.43     110.43
   Cells                            75,450     76,206     74,857     74,450
   of which repair buffers          31,690     32,444     31,137     30,670
   Area (um2)                       12,760     13,142     13,028     13,045
   SLVT share                       5.3%       3.1%       2.9%       4.0%
   Setup WNS (ps)                   -2.2       +44.9      +37.6      +49.4
   Setup TNS (ps)                   -2.2       0          0          0
   Hold WNS, ideal clocks (ps)      +20.0      +7.3       +22.4      +22.5
   Nets across the busiest cut      2,675      3,182      2,856      2,819
   Global route overflow (tracks)   3,763      36,741     32         293
   ================================ ========== ========== ========== ==========

In run T4 the overflow lay at the west end of the channel between the rows,
beside bank 1 (1,426 tracks), and in the strip (2,226 tracks). In run T7,
251 of its 293 tracks lie in the lowest 30 um of the strip, above the banks'
pins, in tiles of at most 38 tracks. Hold is repaired only after the clock
tree.

The routed runs are listed below, with the bank's views of the run named.
Slack is the flow's own at the end of the repair on the routes, and the
cells are the top's own without fill, taps and banks. Their causes and
fixes are in ``runs/r10_top_clock_route.rst``,
``runs/r11_top_signoff.rst`` and ``runs/r13_top_strip_grid.rst``.

.. table:: Routed runs

   ================================ ========= ========= ========= ========= ========= =========
   Figure                           T9        T12       T13       T18       T21       T29
   ================================ ========= ========= ========= ========= ========= =========
   Bank views                       R2        R2        R3        R4        R4        R5
   Global route overflow (tracks)   56        4         118       5         22        3
   Detailed route violations        0         0         0         0         0         0
   Setup WNS, SS (ps)               -18.8     met       met       met       met       met
   Hold (ps)                        -1.4      +3.7      +3.2      +10.7     +14.7     +11.5
   Slew and load lines broken       456       578       84        0         0         0
   Cells                                      113,403   103,127   127,009   124,747   131,976
   SLVT share                                 6.1%      4.5%      10.3%     9.5%      11.9%
   ================================ ========= ========= ========= ========= ========= =========

The first whole sign-off run V1, on T13, failed structure, crossings,
electrical, hold at one scan input, and the static drop (5.16%), and was
stopped in DRC. On T18 the checks run with ``--only`` are listed in
``runs/r11_top_signoff.rst``.

After the stock repair on the routes, a second pass
(``flow/occ_validator/eco_slew.tcl``) takes every bank input within 15% of
its slew limit or over it, since sign-off read up to 15% more than the
flow at these pins (run V6). A south bank's input is reached over the
north bank or along the channels between the banks, where no repeater
can stand, so the pass gives a buffer driver the 16-finger buffer of its
threshold voltage (the 24-finger one in a second round), moves a
24-finger driver that still misses over its pin's column in a third, and
routes the net again from the global route up. The whole sign-off run V5
on T21 ended in SIGNOFF PASS, and so does V8 on T29, the top on the RTL of
``b0c82c5`` (``runs/r16_drain_turns.rst``).


10. Revision B
==============

Revision B raises ``clk`` to 1.05 GHz (952 ps) with the port shares of
revision A, by a timing ECO on the routed database of each level, the bank
first. The register port's clock and the scan shift mode are unchanged,
and so are the RTL, the bench and every script of revision A
(``eco/README.rst``). The ECO runs on a copy of each level's database after
revision A's repair on the routes, in the stock flow's variant ``revb``:

* Every clock net, and every cell that drives one, is held, so that the
  clock tree stays as built.
* The setup repair sizes, swaps threshold voltages, buffers and moves, but
  rebuilds no logic, swaps no pins, clones no gates, copies no register
  and makes no change to the clock tree. A round that makes timing worse
  is undone.
* Hold is repaired only where the ECO breaks it. Revision A left hold met
  with its margin, and hold does not depend on the period.
* Instances added or removed, and those whose master, place or pin
  connections changed, are counted against the start, fillers aside, and
  the target script holds them to 4% of each level's instances with no
  pin swap.

Revision B has a sign-off configuration for each level with revision A's
limits and supply bumps, the locked revision B limits (the period, and
sign-off's added, removed, resized and moved counts summed within 4% of
the level's instances), and a frozen table that holds ports, logic, clock
tree, pins, pin order and outline to revision A's final layout. Its
figures are in ``runs/r23_revision_b_again.rst``, and those of earlier
ECOs in ``runs/r14_revision_b.rst`` and ``runs/r16_drain_turns.rst``.

.. table:: Revision B against revision A (flow timing at SS)

   ================================ ============ ============ ============ ============
   Figure                           bank A (R5)  bank B (E7)  top A (T29)  top B (E8)
   ================================ ============ ============ ============ ============
   clk period (ps)                  1000         952          1000         952
   Setup WNS before the ECO (ps)                 -17.2                     -18.2
   Setup WNS after (ps)             +30.8        +6.7         +18.4        +5.2
   Hold (ps)                        +8.2         +8.2         +11.5        +11.5
   Instances touched                             47 (0.14%)                240 (0.17%)
   ================================ ============ ============ ============ ============

On the layout of T21 the top's ECO (E3) had started 3.4 ps short and
touched 54 instances (``runs/r14_revision_b.rst``).
