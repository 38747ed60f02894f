.. ===========================================================================
.. r15_route_demand.rst : route demand of the top, T24, and bank mutants
.. ===========================================================================

=====================================================================
Run T24 and the route demand of T22: the top's remaining global route
=====================================================================

1. Route demand of T22
======================

The maps below bin the guides of T22's global route, as they stand after
the repairs of the global-route stage, into the router's gcells (0.57 um).
Each gcell shows the wires on its edges in one direction over the tracks
that the layers of that direction offer there, less the router's 25%
reserve. Supply wires are not taken off, so a gcell under an M5 strap can
read low although the router counts it full. Grey marks the banks, where
M2 to M6 are closed. The maps and figures come from ``make top-route-map``
(``flow/occ_validator/route_demand.tcl`` and ``route_map.py``); T22 has
T21's layout to the ps, so they hold for the signed-off revision A.

.. image:: ../doc/img/route_t22_ew.png
   :width: 640
   :alt: east-west demand of T22's global route

.. image:: ../doc/img/route_t22_ns.png
   :width: 640
   :alt: north-south demand of T22's global route

The script printed the following figures:

.. code-block:: text

   ew: gcells of the strip over 80% 18.82%, over 100% 1.73%, highest 208%
   ns: gcells of the strip over 80% 5.89%, over 100% 1.36%, highest 168%
   busiest cut x = 283.9 um: M2 1104, M4 1019, M6 894, 3017 in all, 5320 tracks at the reserve (57%)
   M7 over u_bank0 at y = 187.4 um: 566 wires, 2157 tracks (26%), busiest 5 um 40 of 78
   M7 over u_bank2 at y = 187.4 um: 557 wires, 2157 tracks (26%), busiest 5 um 39 of 78
   M7 over u_bank4 at y = 187.4 um: 562 wires, 2157 tracks (26%), busiest 5 um 40 of 78
   M7 over u_bank6 at y = 187.4 um: 539 wires, 2157 tracks (25%), busiest 5 um 38 of 78

The east-west demand fills a band across the strip from y = 262 to 318 um,
where rows between x = 125 and 490 um average 70% to 79% of the open
tracks, and the row of gcells along the north edge, where the bus pins
stand (98%). The lowest 15 um of the strip, next to the north banks, stays
under 20%. The north-south demand runs over 100% of the open tracks in
gcells between x = 300 and 490 um, most of them about 25 um above the
strip's south edge, where the wires turn down towards the banks; most of
the 20 M3 edges of T22's overflow lie there. Over the north banks, M7 carries the wires
to the south banks at a quarter of its tracks, and the busiest 5 um of any
bank at half of them, so M7 there is not short. The busiest cut of the
global route (3,017 wires, 57% of the tracks at the reserve) lies 9 um west
of the placement's (``3_placed_report.log``: 2,786 nets at x = 293.1 um).

2. T24, a fifth attempt at no overflow
=======================================

T24 starts from T22's database after the tree (``4_cts.odb``, equal byte
for byte) and builds the grid again before global routing, so that
placement and tree stay those of the signed-off layout. T23 had changed the
grid at the floorplan, and its placement and tree came out different
(``r14_revision_b.rst``). Three changes were made, each for a cause seen in
T22's layout:

* (A) two columns of cuts in each stack from an M2 rail to an M5 strap
  (T23's change), which frees the M3 tracks under the straps,
* (B) one row of cuts instead of two in the stacks from M5 to M8, whose M6
  pad takes two or three M6 tracks at each crossing of an M5 and an M8
  strap of one net,
* (C) a 10% reserve on M7 outside the strip instead of 25%, since M7 reaches
  no cell pin over the banks.

The grid's shapes next to one of the strip's overflowing edges in a first
trial show what a strap column takes (``VIA45`` is the rail stack's top,
``VIA56`` the foot of the stack to M8):

.. code-block:: text

   VDD M5 477.668 246.487 478.172 355.613
   VDD via VIA45_1_2_58_58 at 477.668 292.387 478.172 292.433 M4:104x24 M5:504x46
   VDD via VIA56_2_6_78_78 at 477.668 292.434 478.172 292.566 M5:504x132 M6:436x132

Six global routes were made in the flow's own stage on that database. The
overflow is the total of the router's final report.

.. table:: Global routes from T22's tree

   ===== ================================================ ======== ==========================================
   Trial Change ahead of global routing                   Overflow Where
   ===== ================================================ ======== ==========================================
   T22   none                                             22       20 M3 edges under the strip's M5 straps
   G1    (A)                                              7        M2, M4 and M6 in the strip
   G2    (A), M4 reserve 20%, M6 and M7 10%               6        4 at M5 straps, 2 jogs inside bank 0
   G3    (A), M4 20%, M6 10%, M7 0% (10% in the strip)    0        rounds ended at 20; router: 110% of
                                                                   what detailed routing can fill on 2% of
                                                                   the die
   G4    (A), (B), M6 and M7 10%                          1        M2; router: 108% on 0.5% of the die
   G5    (A), (B), (C)                                    2        M7 in the strip at M5 straps
   G6    (A), (B), M7 10% everywhere                      7        3 at M5 straps, 4 jogs inside bank 2
   ===== ================================================ ======== ==========================================

A jog is a step of one gcell east or west inside a north bank, where no
east-west layer is open, on a wire from the strip to a south bank's pin.
Section 1 shows that M7 there is not short; the cause of the jogs was not
found. Seven further trials outside the flow's stage (same database and
grid, no timing) ended between 0 and 15 tracks: change (A) with the
reserves of G2 left none there and 6 in the flow. The residue of one to
seven single tracks therefore moves with any change of the router's
input, while change (A) alone removes the 20 M3 edges.

T24 took G5 on to GDS with the flow's stages. Its detailed route has no
violation. The flow's timing after the repair on the routes lost 9.7 ps of
setup against T22, on input port paths whose wires the new global route
laid differently:

.. table:: T22 and T24 (flow figures)

   ================================ ================= =================
   Figure                           T22               T24
   ================================ ================= =================
   Global route overflow (tracks)   22                2
   Detailed route violations        0                 0
   Setup slack, SS (ps)             +43.3             +33.6
   Hold slack (ps)                  +14.7             +11.9
   Worst setup path                 ``treq_valid`` to ``mrd_data[53]`` to
                                    ``u_ingress``     ``u_response``
   Cells (no fill, taps, banks)     124,747           124,799
   ================================ ================= =================

T24 was not taken. It still misses the target of no overflow, and taking it
means a new top layout for both revisions, two whole sign-off runs of the
top and a revision B ECO with 10 ps less to start from. Five attempts have
now missed the target (T19, T20, the lower placement density on T21, T23
and T24). The signed-off layouts keep 22 tracks, all of them cleared by
detailed routing; the best figure is T24's 2. The trial's grid and route
changes were scratch copies and are not in the repository.

3. The bank's two surviving mutants
===================================

Numbers 5 and 97 of the bank's draw were written by hand into scratch
copies of the RTL and run on the bench of ``d70097b`` with ``signoff run
signoff/occ_bank.toml --only bench -j 4``. Both pass all 12 runs with the
cycle counts and figures of the real RTL. The bench is unchanged.

Mutant 5 inverts the clock of the address clock gate of staging slot 16.
Its register then loads at the falling edge, half a cycle early, with the
same value. Only a read at the edge that ends the arrival cycle could see
that. The register's one reader is ``own_address``, which reaches
``drn_addr`` only while ``own_out`` is high (``occ_bank_staging.sv`` lines
107, 112 and 262, ``occ_bank_drain.sv`` line 136). A slot stays present
until its line is accepted, and a line arrives only in a free slot (the
assertion at ``occ_bank_staging.sv`` line 268). A probe in a scratch copy
counted 14,066 slot reads and 20,875 slot writes over the 12 runs and eight
banks: no write fell in a cycle that read its slot, and at least 12 cycles
lay between a read and the slot's next write. With ``scan_en`` low no other
path reads the register, so no test at the ports can show this mutant.

Mutant 97 lets a north bank send a second line of its own right after the
first while a line from the south bank waits. A probe on the real RTL found
5 cycles over the 12 runs in which its choice differs (3 in the
back-pressure run and 1 in each random run). Under the mutant every bank's
lines keep their order on ``mwr_``, 8 lines change places with lines of the
neighbouring bank, some status flits come up to 2 cycles later, and in the
second random run a status flit falls between the flits of a read batch.
The interface specification leaves all of this free (sections 5.2 and
7.3), and the workload run's rates stay at 9, 39.05 and 9 cycles. A test
that kills it would have to fix the order in which a bank merges the south
buffer's lines with its own, which no specification states.

The bank's run ``--only bench,coverage,mutants -j 4`` on ``d70097b`` gave
29 of 30 for the whole draw and 19 of 20 for the control draw (bars 26 and
14), 100% of lines and 157 of 158 branches.

4. Timing views
===============

The corrected sign-off note asks that each corner's view of a partition be
written in a session of its own, from constraints without
``set_driving_cell``. ``tools/flow.mk`` and ``tools/revb.mk`` already do
so for the bank (and for the top's own views), so nothing changed.

Not run: any whole sign-off run, since no layout of either revision
changed; T24 beyond the flow's own reports.
