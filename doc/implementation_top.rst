.. ===========================================================================
.. implementation_top.rst : top level floorplan, pins, power and clock
.. ===========================================================================

===================================================
OCC commit validator: top level implementation
===================================================

1. Design
=========

The top level ``occ_validator`` is a 2:1 rectangle. Its eight ``occ_bank``
partitions stand in two rows of four in the south part of the die, and the
top's own logic is placed in a strip along the north edge. A margin on the
west edge holds the register port, the resets, the clock entry and the scan
ports. Every size below is derived from the bank outline by the floorplan
scripts, so a new bank outline moves the die with it. The main figures for
the bank outline of 138.024 x 115.56 um are listed below.

.. table:: Main figures

   ============================== ==================== =======================
   Figure                         Value                Set by
   ============================== ==================== =======================
   Die                            636.12 x 318.06 um   strip height, 2:1 shape
   Strip height                   72.90 um             routing demand (2.2)
   West margin                    51.84 um             die width (2.3)
   Channel between columns        10.584 um            12 um at most
   Channel between rows           11.88 um             12 um at most
   South margin                   2.16 um              tie cells (2.4)
   East margin                    0.432 um             grid snapping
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
   0        51.840  129.60    2.16
   1        200.448 129.60    2.16
   2        349.056 129.60    2.16
   3        497.664 129.60    2.16
   ======== ======= ========= =========

The column pitch is 148.608 um and the row pitch 127.44 um, the largest
multiples of the grids that keep each channel at 12 um or less.

2.2 Strip height
----------------

The strip must carry the spine, the read data and the drain side by side.
About 2,100 wires cross it east to west at its busiest cut, between the
``trsp_`` and ``mrd_`` pins. The top routes east to west on M2, M4 and M6.
M2 gives half of its tracks to cell pins and rails, and M4 and M6 lose a
quarter to vias and blockages. The usable tracks are listed below.

.. table:: Usable horizontal tracks

   ======= ========= ============ ===== ==============
   Layer   Pitch     Tracks/um    Share Usable/um
   ======= ========= ============ ===== ==============
   M2      0.036 um  27.78        0.50  13.89
   M4      0.048 um  20.83        0.75  15.63
   M6      0.064 um  15.63        0.75  11.72
   Total                                41.23
   ======= ========= ============ ===== ==============

At a use of 70%, 2,100 wires need 2,100 / (0.70 x 41.23) = 72.76 um of
strip. Rounded up to whole rows above the bank array, the strip is 72.90 um
tall and offers 3,006 usable tracks.

2.3 Die
-------

The bank array spans 583.848 x 245.16 um from the die's south edge,
including the south margin. The strip sets the height at
245.16 + 72.76 um, rounded up to 318.06 um, and the die is twice as wide,
636.12 um. A west margin of at least 40 um alone would need a height of
only 312.66 um, so the strip binds, and the west margin takes the slack
(51.84 um). The bank array stands against the east edge, 0.432 um from it.

2.4 Rows, channels and margins
------------------------------

Cells are placed only in the strip, the west margin and the south margin.
The rows across the bank array are cut back to the west margin before the
tap cells go in, so the channels hold wires alone. The south banks' ports
are reached on M7 over the north banks and dropped into the channel between
the rows, next to the drain wires that cross it from each south bank to the
bank above. Buffers on those wires would otherwise be legalized into the
channels beside the north banks, whose vertical tracks they then fill.

The drain inputs of the south banks face the die's south edge and are tied
off by the top. Eight rows (2.16 um) under the south row hold these tie
cells and give the router access to the pins from below.

3. Pins
=======

3.1 North edge
--------------

All flit and memory ports lie on the north edge, from west to east in the
order ``treq_``, ``trsp_``, ``mrd_``, ``mwr_``, ``mrq_``. Within a group
the buses follow by name, each in ascending bit order. The pins alternate
between M5 and M7 on the routing tracks, 0.249 um apart, and skip the places
where the M5 supply straps reach the edge. The spans of the groups are
listed below.

.. table:: North edge pins

   ========== ====== ===================
   Group      Pins   x span (um)
   ========== ====== ===================
   ``treq_``  578    2.60 to 156.56
   ``trsp_``  578    156.78 to 310.74
   ``mrd_``   578    310.96 to 464.91
   ``mwr_``   578    465.13 to 619.02
   ``mrq_``   54     619.31 to 633.23
   ========== ====== ===================

3.2 West edge
-------------

The west edge pins alternate between M4 and M6, 0.4 to 0.5 um apart. They
are listed below from north to south.

.. table:: West edge pins

   ================================================ ===================
   Pins                                             y span (um)
   ================================================ ===================
   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``   280.2 to 281.4
   ``scan_in``, ``scan_out``                        248.1 to 279.9
   register port with ``reg_clk`` and ``reg_rst_n`` 103.4 to 141.6
   ================================================ ===================

``clk`` enters at the middle of the strip, where its trunk starts. The
register port pins are centred on the bank array, and ``reg_clk`` and
``reg_rst_n`` sit in the middle of that group, so that the register port
logic and its clock stay in the west margin.

4. Power grid
=============

The top's mesh runs on M8 and M9 over the whole die. It reaches the cell
rows of the strip and the margins through M5 straps, and the banks' M6
straps through M7 straps over each bank. The top routes signals up to M7
only, and M4 and M6 carry no supply straps, so that the strip keeps its
horizontal tracks. The straps are listed below.

.. table:: Supply straps

   ======= ============ ========= ========== ==================================
   Layer   Direction    Width     Pitch      Where
   ======= ============ ========= ========== ==================================
   M1, M2  horizontal   0.018 um  0.27 um    cell rails
   M5      vertical     0.120 um  10.80 um   outside the banks
   M7      vertical     0.544 um  13.60 um   over each bank
   M8      horizontal   1.600 um  20.00 um   whole die
   M9      vertical     1.600 um  20.00 um   whole die, supply pins
   ======= ============ ========= ========== ==================================

Each pitch holds one VDD and one VSS strap. Vias from M6 to M7 and from M7
to M8 have a cut pitch of 0.078 um, and vias from M8 to M9 one of 0.114 um,
since the generated pitches break the via spacing rules. The stacked vias
from M5 to M8 have at most two rows of cuts, which keeps their M6 and M7
landings small. The static drop allowed above the banks is 1.5% of the
supply.

5. Clock
========

``clk`` enters on the west edge at the middle of the strip. A trunk of
BUFx12f buffers runs 4 um above the north banks. It splits at the middle of
the bank array and again between each pair of columns, so that every column
tap lies 222.9 um of trunk from the split. A repeater halves each branch
between the split and a pair, and three repeaters share the 340 um run from
the clock pin to the split, so that no trunk buffer drives more than about
90 um of wire. Each column tap drives the clock pins of its two banks, at the
middle of their north edges, and the tree of the strip's registers and clock
gates above that column. The west margin's ``clk`` registers join column 0.
The tree is built only below the taps, behind the clock gates and on
``reg_clk``, and its registers are balanced against the insertion delay
that the banks' timing views give. The trunk's places are listed below.

.. table:: Clock trunk (um)

   ======================== ======= ======
   Buffer                   x       y
   ======================== ======= ======
   root, at the clock pin   4.000   281.44
   entry repeaters          88.941  249.16
                            173.882 249.16
                            258.823 249.16
   split                    343.764 249.16
   west and east repeaters  269.460 249.16
                            418.068 249.16
   west and east pairs      195.156 249.16
                            492.372 249.16
   column taps 0 to 3       120.852 249.16
                            269.460 249.16
                            418.068 249.16
                            566.676 249.16
   ======================== ======= ======

The places are the targets before legalization, which moves a buffer by at
most one row. ``reg_clk`` has a tree of its own in the west margin, next to
the register port.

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
   ``scan_in``, ``scan_out``               clk      100         0
   ======================================= ======== =========== ===========

The two clocks are asynchronous. Paths between them are bounded to one
``clk`` period by ``set_max_delay -ignore_clock_latency`` and are not
checked for hold, since the request and acknowledge cross through two-flop
synchronizers while the address and data are held. Each reset input is
bounded to one period of its own clock, from the port to the asynchronous
pins of its synchronizer, with no hold check.

Scan data moves only in shift, so the paths of ``scan_in`` and ``scan_out``
get ten ``clk`` cycles for setup in the functional mode. ``scan_en`` and
``test_mode`` are static and have no port delay. The layout flow leaves both
free, so that the shift paths are timed and repaired for hold, and sign-off
holds them at 0 in the functional mode. The shift mode runs both clocks at
10,000 ps with ``scan_en`` and ``test_mode`` at 1, bounds each reset to one
shift period, and gives every port half a period.

Before the tree is built, the timer takes the banks' internal insertion
delay out of their arcs, so placed timing with ideal clocks already sees
the banks' registers aligned with the top's.

7. Results
==========

The placement run below used the bank's abstract and slow timing view as
written by the bank's flow, and a netlist of the current RTL synthesized
directly, with the bank as a black box, in place of the synthesis script's
netlist, which does not exist yet. Timing is at the slow corner with ideal
clocks, after setup repair. The figures are listed below.

.. table:: Placement run ``place-1``

   ========================================== ===========================
   Figure                                     Value
   ========================================== ===========================
   Cells, without taps and end caps           73,407
   of which repair buffers                    29,363
   SLVT share                                 3.6%
   Setup WNS / TNS                            +11.6 ps / 0 ps
   Nets across the busiest strip cut          2,592 at x = 338 um (86%)
   Global route overflow                      about 2,050 tracks
   Die area above 100% of routing capacity    0.1%
   ========================================== ===========================

The overflow lies mostly at the west mouth of the channel between the rows,
beside bank 1 (1,700 tracks), and over the banks' edges (215 tracks). The
strip itself is short by 85 tracks. Hold is repaired only after the tree.
