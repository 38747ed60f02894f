.. ===========================================================================
.. r10_top_clock_route.rst : top clock tree, routing and repair
.. ===========================================================================

==================================================
Runs T8 to T12: top clock tree, routing and repair
==================================================

Runs T8 to T12 took the placed top through the clock tree, global and
detailed routing and the repair on the routes. T8 ran the trunk script of
``b9a8fab`` with early versions of the stage scripts that ``f27d11b``
holds. T9 and T10 ran on the RTL of ``27bf943``, T11 and T12 on the drain
change of ``8f40ee9``, all with the bank views of run R2. T12 is the tree
of ``f27d11b``.

Trunk, run T8. The plan's trunk of BUFx12f buffers along the strip, with
the tree builder working only below the four column taps and behind the
clock gates, put up to eleven single-fanout buffers under each tap to
balance the gated branches against the banks. The strip's registers came
1,367 ps after the clock pin at SS, against 718 ps at the bank pins:

.. code-block:: text

   1366.63 source latency u_spine.g_column[3].data_n[245]$_DFF_P_/CLK ^
   -717.95 target latency u_bank6/clk ^
   wns max -190.49   tns max -29606.15   worst slack min -273.77

Fix, run T9: one tree from each clock pin, BUFx12 with a 30 ps bound, the
builder reading the banks' insertion delay from their views. Latency 600 to
942 ps, and setup after the tree's repair -55 ps. Global route overflowed
by 56 tracks, all at M5 strap columns in the lowest 40 um of the strip,
where the north banks' wires turn east and west among packed cells.
Detailed routing ended with no violation in 78 s, but the routed top missed
setup by 18.8 ps (``treq_data`` inputs) and hold by 1.4 ps, and the bank
outputs broke the slew limit (696 ps against 320).

Run T10 added a soft placement blockage over the lowest 20 um of the strip
and the repair on the routed top (``eco.tcl``). Overflow fell to 2 tracks.
The repair left setup at -21.8 ps on the gather gate's enable, which
``mwr_ready`` drove (the gate is clocked 326 ps before the mean arrival),
and the ``mrd_data`` inputs at -14 ps behind hold buffers that the repair
after the tree had put in with placement wires: at FF their hold slack was
57 ps. The drain change of ``8f40ee9`` took ``mwr_ready`` off both gate
enables, and hold is now padded to 4 ps after the tree, not 10.

Run T11 then overflowed by 439 tracks, all in the south margin. The rows
there had drawn 4,487 repair buffers of the south banks' outputs, whose
pins at the banks' north edges lie 115 um from the margin and 128 um from
the strip. One input of bank 5 missed setup by 138 ps at global route on a
detour through the margin. Run T12 has no rows in the margin.

.. table:: Runs T9 to T12 (slow corner setup, worst hold, ps)

   =============================== ========= ========= ========= =========
   Figure                          T9        T10       T11       T12
   =============================== ========= ========= ========= =========
   Setup after the tree's repair   -55.1     -47.7     -9.5      -80.3
   Setup at global route           -4.6      -65.5     -138.3    -2.1
   Hold at global route            +11.0     +10.6     -25.7     +4.2
   Global route overflow (tracks)  56        2         439       4
   Detailed route violations       0         0         n/a       0
   Setup WNS / TNS, final          -18.8/    -21.8/    n/a       0.0/0
                                   -574      -2,519
   Hold, final                     -1.4      +11.3     n/a       +3.7
   Slew and load lines broken      456       337       n/a       578
   =============================== ========= ========= ========= =========

T12's four tracks of overflow are single tracks of M7 in four tiles at the
south edge of the north banks, where wires to the south banks' pins drop
into the channel. Its repair on the routes met setup and hold, and the
detailed route check found nothing. But the slew and load limits are
broken on 578 lines of the final report, 329 of them at result outputs of
the south banks and the rest at the buffers that these drive:

.. code-block:: text

   u_bank7/res_ticket[5]                  23.04   32.20   -9.16 (VIOLATED)
   load_slew71833/A                      320.00  625.37 -305.37 (VIOLATED)

Each such net runs 131 um from the pin, over the bank above it on M7, to
the first row of the strip. The top cannot place a cell nearer, so the fix
is the bank's: its result outputs are now constrained with a load of 35 fF
(``occ_bank_common.tcl``), and the bank is rebuilt (run R3).

Not checked in these runs: the sign-off command, which runs on the layout
after R3.
