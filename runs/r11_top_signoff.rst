.. ===========================================================================
.. r11_top_signoff.rst : first whole sign-off of the top, and the fixes after it
.. ===========================================================================

===========================================================
Runs R3 to T17: first whole sign-off of the top, and after
===========================================================

Bank, runs R3 and F4. The bank was rebuilt with its result outputs
constrained at 35 fF (``r10_top_clock_route.rst``) and with the repair on
the routes. Its outputs now allow 92 fF, and the routed bank broke no
limit. The whole sign-off run F4 (commit ``8750f0e``, 45 minutes with six
threads beside other runs) ended in SIGNOFF PASS: setup +27.3 ps at SS,
hold +9.6 ps at FF, skew 27.2 ps, IR drop 0.62%, 48.4 mW, DRC and LVS
clean, 32,633 cells.

Top, run T13, on the views of R3 and the scripts of ``8750f0e``. The
repair on the routes met setup and hold (+3.2 ps) by the flow's own
timing, but global route overflowed by 118 tracks, most of them in the
strip's lowest 60 um near x = 400 um, and the detailed router still ended
with no violation. The whole sign-off run V1 (``signoff run
signoff/occ_validator.toml -j 6 --record``, with a patience of 3) gave:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 24 constant outputs not listed ...: mwr_data[552] ...
         fail unread_input: 70 unread inputs not listed ...: mrd_data[512] ...
   FAIL  crossings    5 of 6 items passed
         fail reset/rst_n: rst_n to bank_reset[0]: stage 1 of 2 (bank_reset[0]) must
         feed one flip-flop of its own clock and nothing else, and feeds u_bank0.rst_n ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 985 pins over; worst u_bank5/sin_data[247] 0.5814 ns (at most 0.3025)
   FAIL  slack        38 of 42 items passed
         fail hold/func/SS: -0.000948 ns (at least 0), scan_in[32] to
         u_sequencer.g_queue[0].g_entry[2].entry_q[30]$_DFF_P_/SI
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.159 % (at most 1.5), 36.1 mV at u_bank1 (195.156, 58.137)
         fail drop/VSS: 4.2861 % (at most 1.5), 30 mV at u_bank7 (640.98, 57.753)
   PASS  equiv, rtl, bench, coverage, gatesim, grid, macros, placement,
         parasitics, corners, lvs, power, routing

The causes, one by one:

* Structure: the read data sideband and request sideband bits 63 to 58 are
  unused by the interface, and the upper 24 sideband bits of ``mwr_data``
  are driven low. They are now listed under ``[[allow]]`` with their
  reasons.
* Crossings: the search takes ``bank_reset``, the last register of the
  reset pipeline to the banks, for the first stage of a chain, since it
  cannot see the register that each bank puts behind its ``rst_n``. The
  entry is now of the scheme ``other`` with that reason.
* Electrical: the drain outputs of the south banks were driven at the
  bank's 4 fF, too weakly for the inputs of the bank above, which allow
  about 300 ps. The tie-offs of the south banks' drain inputs came from
  the strip through 300 um of wire. Fixes: the bank's drain outputs are
  constrained at 15 fF and its scan outputs at 35 fF (run R4), and the
  south margin is an exclusive region of 280 tie cells, eight pins each,
  kept from the repairs, with its taps (T15, T16). The outputs on the
  south banks' south edge, which nothing reads, are taken off their nets
  (T17), since the repairs had buffered the wire of such a net.
* Hold at a scan input: the flow read 4.6 ps more hold slack than sign-off
  did, so the repair on the routes now keeps 8 ps in hand, not 3.
* IR drop: the mesh had one 1.6 um strap for each net every 20 um on M8
  and M9. Sign-off takes each bank's 48 mW at one node, and the bank nodes
  and the strip's cells (3.7% at worst) both missed the 1.5% share. M9 now
  has a 2 um strap, the widest allowed, for each net every 10 um, and M8 2
  um straps every 20 um (T17). Halving the M8 pitch as well (first try of
  T17) doubled the stacked vias to M5 and left 66,350 tracks of overflow
  at global route.

A try between T13 and T14, with every net of a south bank held to M6 and
M7 (``set_net_routing``), overflowed global route by 1,625 tracks and was
dropped.

.. table:: Runs T13 to T17 (flow figures; slack in ps)

   ================================ ======= ======= ======= ======= =======
   Figure                           T13     T14     T15     T16     T17
   ================================ ======= ======= ======= ======= =======
   Bank views                       R3      R4      R4      R4      R4
   Global route overflow (tracks)   118     6       2       2       5
   Detailed route violations        0       0       0       0       0
   Setup WNS, final, SS             met     met     met     met     met
   Hold, final                      +3.2    +3.3    +8.1    +12.1   +10.7
   Slew and load lines broken       84      7       27      10      0
   Cells (no fill, taps, banks)     103,127 105,460 126,844 123,695 127,009
   SLVT share                       4.5%    4.9%    12.5%   10.7%   10.3%
   ================================ ======= ======= ======= ======= =======

T17's netlist named a tie cell and its net alike, which the sign-off's
netlist reader refused, so T18 gives the nets names of their own. T18 is
otherwise T17, with the same figures.

Run V2: twenty checks of the sign-off command with ``--only`` on T18
(``design, structure, crossings, size, equiv, rtl, placement, macros, grid,
routing, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions``) with eight threads. Fifteen passed and ``ir``
failed within 48 minutes:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.4854 % (at most 1.5), 24.4 mV at clkbuf_leaf_11_u_spine__0004_ (469.368, 282.15)
         fail drop/VSS: 4.348 % (at most 1.5), 30.4 mV at wire95025 (471.582, 246.78)

The worst drop has moved from the bank nodes to the strip's cells. Each
0.12 um M5 strap carries the current of its rows up to 10 um to the next
M8 strap of its net, where the stacked vias stand. From T19 on the M5
straps are 0.504 um wide.

The project's own checks on T18 and the bank of R4:

.. table:: Own checks on T18 and R4

   ============================== ===============================================
   Check                          Result
   ============================== ===============================================
   scan shift, bank               4 chains of 2,220 and 2,221 flops, 17,839 bits
   scan shift, top                40 chains, 245,840 bits, every chain as traced
   four-state reset               no unknown control output, RTL and netlists
   flat timing (FL1)              setup +16.9 ps SS, hold +9.2 ps FF, TNS 0
   floorplan and pins             bank 17 of 17, top 20 of 20
   ============================== ===============================================

Not checked on T18: DRC, LVS, gate-level simulation, mutants and goals, and
so no whole run.

Bank, run F5. The layout of R4 (commit ``1ad42c3``) passed its whole
sign-off run F5 (``signoff run signoff/occ_bank.toml --record -j 6``, 32
minutes): SIGNOFF PASS with setup +42.4 ps at SS, hold +6.9 ps at FF, IR
drop 0.62%, 48.2 mW, 31,707 cells and a tree skew of 35.3 ps.

.. code-block:: text

   figures: ... power_mw=48.216 period_ns=1 setup_slack_ns=0.042373 hold_slack_ns=0.006859
   SIGNOFF PASS occ_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

Top, run T19 (commit ``a76d73e``): M5 straps of 0.504 um. The flow met
setup and hold (+13.1 ps) with no limit broken and a clean route, but the
wider straps took M5 tracks, and global route overflowed by 25 tracks.
Run V3 (``--only power,ir`` on T19, 40 minutes) counted the banks'
current and read 4.49% on VDD at the bank nodes, where sign-off takes each
bank's 48 mW, and 1.72% at the strip's worst cell. It was stopped before
the VSS result. V2's bank nodes had shown no drop at all (0.04%), so the
banks' current appears not to have been counted in V2, and its 3.49% is
the strip's alone. The bank nodes are the next target, with the M7 strap
ends of review finding C1.

.. code-block:: text

   Average IR drop  : 2.89e-03 V
   Worstcase IR drop: 3.14e-02 V
   Percentage drop  : 4.49 %

V2's timing audits (``clocks``, ``sdc``, ``constrained``, ``exceptions``)
had not ended 100 minutes into the run and were stopped, so they are
not judged on T18.
