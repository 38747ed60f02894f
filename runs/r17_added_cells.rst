.. ===========================================================================
.. r17_added_cells.rst : the top's added cells of T29 counted by cause
.. ===========================================================================

======================================================================
Layout T29 and sign-off run V8: the top's added cells counted by cause
======================================================================

1. Cells of T29
===============

The top synthesizes to 43,772 cells and T29, signed off by V8, routes to
131,976. Both counts leave out the eight banks, and the routed count also
leaves out fill, tap and decap cells. No layout was made for this record.
The final DEF was compared with the synthesized netlist, and each added
cell was traced to the first of the stock flow's databases that holds it
(``2_floorplan.odb`` to ``6_final.odb``). The totals are listed below.

.. table:: Cells of T29

   ============================================ ========
   Figure                                       Cells
   ============================================ ========
   Synthesized                                  43,772
   Removed by the layout (mostly buffers)       965
   Kept                                         42,807
   Added                                        89,169
   Final                                        131,976
   ============================================ ========

The added cells are named by the step that inserts them. Their counts by
name and by stage, with the script or stock step behind each stage, are
listed below. No added cell is missing from a database between its first
stage and the final one.

.. table:: Added cells by name and stage (layout T29)

   ============ ======= ================================================================
   Name         Cells   Stage that inserts them
   ============ ======= ================================================================
   hold*        33,887  hold repair: after the tree in ``post_cts.tcl`` (15,878), after
                        global routing in the stock step (11,877), on the routes in
                        ``flow/common/eco.tcl`` (6,132)
   load_slew*   24,781  slew and load repair after global routing (23,547), after
                        global placement (1,098), on the routes (136)
   rebuffer*    24,539  timing-driven global placement, which keeps its repair
                        buffers (23,514), setup repair of ``place.tcl`` (568), after the
                        tree (294), after global routing (163)
   wire*        1,950   buffers on wires that the repair on the routes left over their
                        slew (1,927), after global routing (21), two of them tie cells
   output*      1,063   port buffers of global placement
   remap*       932     logic rebuilt by the setup repair of ``place.tcl`` (824), after
                        the tree (29), after global routing (79)
   clkbuf_*     1,094   clock tree (``clock_tree.tcl``), 808 of them leaf buffers
   input*       466     port buffers of global placement
   tie_south*   280     ties of the south banks' drain inputs (``macros.tcl``)
   max_length*  97      wire length repair after global placement (96), on the routes (1)
   (load names) 80      tie cells copied to their loads and buffers behind ties, after
                        global placement
   ============ ======= ================================================================

The hold buffers are the largest group, 38% of the added cells.

2. Repair buffers by net
========================

The 52,909 repair buffers are the added buffers other than the hold and
clock buffers, the port buffers and the buffers behind ties included. Each
is traced back through added buffers to the first driver that synthesis
made (a cell pin, a port or a bank pin), and forward to the loads of that
original net. The driver and the loads decide the class, by the rules
below, the first rule that matches winning. Banks stand in column
``b / 2`` and row ``b % 2``, row 0 being the north row (``plan.tcl``), so
the south row holds ``u_bank1``, ``u_bank3``, ``u_bank5`` and ``u_bank7``.

.. table:: Classes of repair buffers

   ===================== ===================================================================
   Class                 Original net
   ===================== ===================================================================
   scan_en               driven by the port ``scan_en``
   drain gather          driven by ``drn_valid``, ``drn_data``, ``drn_addr``, ``drn_batch``
                         or ``drn_south`` of a north bank, which feed ``u_drain``
                         (``column_drn_*`` in ``occ_validator.sv``)
   south-bank results    driven by ``vote_*``, ``res_*``, ``rel_valid``, ``cr_*`` or
                         ``clr_busy`` of a south bank, which feed ``u_sequencer``,
                         ``u_response`` and ``u_ingress``
   flit fan-out          loads an ``op_*`` pin of a bank (``u_spine``'s column registers,
                         column ``c`` feeding ``u_bank2c`` and ``u_bank2c+1``), or is driven
                         in ``u_ingress`` and loads ``u_spine`` (``flit_*``)
   other                 every other net, in the parts listed below the next table
   ===================== ===================================================================

The counts are listed below, with the buffers by name.

.. table:: Repair buffers by class (layout T29)

   ========================== ======== ====== ========= ========== ====== =======
   Class                      Buffers  Nets   rebuffer  load_slew  wire   others
   ========================== ======== ====== ========= ========== ====== =======
   flit fan-out               24,880   3,379  16,299    6,943      1,629  9
   of which ``op_*``          18,170          14,098    2,443      1,627  2
   of which ``flit_*``        6,710           2,201     4,500      2      7
   drain gather               8,803    2,070  2,505     6,218      16     64
   south-bank results         741      264    241       252        248    0
   scan_en                    2,131    1      962       1,167      0      2
   other                      16,354   6,489  4,532     10,201     55     1,566
   all                        52,909   12,203 24,539    24,781     1,948  1,641
   ========================== ======== ====== ========= ========== ====== =======

The other class holds the top's own logic (10,628), the output ports
(3,187, with the 1,035 output port buffers), the input ports (1,217), the
banks' scan chains (760), the north banks' results (260), the decision to
the banks (193), the banks' resets, test mode and ties (78) and the drain
credits to the banks (31). The flit fan-out is the largest class: 16,211
of its buffers come from global placement and 6,415 from the repair after
global routing. The south-bank results draw 741 buffers on 264 nets.

3. Hold buffers by path
=======================

Each hold buffer reaches one or more timing endpoints. At the fast corner
FF, in the functional mode, the endpoint with the least hold slack among
them is taken, and the start point of that endpoint's worst hold path
decides the class. The constraints are ``constraints/occ_validator_func.sdc``
as the flow's repairs read them, with ``scan_en`` and ``test_mode`` free,
so the shift paths are timed in this mode as well. The classes are:

* scan: the endpoint is the scan input of a top flop or a bank, or the path
  starts at a ``scan_in`` port or ends at a ``scan_out`` port.
* input ports: the path starts at any other input port.
* bank to top: the path starts at a bank output and ends in the top.
* top to bank: a top register to a bank input. No buffer is of this class.
* inside the top: a top register to a top register.
* output ports: a top register to an output port.

The timing runs read the final netlist, the frozen SPEF of V8
(``SS.spef``, ``FF.spef``) and the bank views of R5. They gave setup
+27.4 ps at SS and hold +11.3 ps at FF, where V8 read +25.4 ps and
+11.3 ps on the same worst paths. The register that the port delays count
from is chosen by each timer, and the two chose different ones. The counts
are listed below.

.. table:: Hold buffers by class (layout T29, FF, functional mode)

   ============== ======== ========= ======== ======== ======== ========= ========
   Class          Buffers  Endpoints Per      Worst    Worst    Needed    Spare
                                     endpoint FF (ps)  SS (ps)
   ============== ======== ========= ======== ======== ======== ========= ========
   scan           17,028   8,906     1.91     +17.3    +50.7    7,618     2,646
   input ports    10,176   1,477     6.89     +17.9    +36.7    3,247     1,176
   inside the top 2,731    1,002     2.73     +22.4    +46.2    120       1,230
   bank to top    2,529    661       3.83     +30.8    +87.1    272       1,266
   output ports   1,423    573       2.48     +28.3    +93.2    41        1,341
   all            33,887   12,619                               11,298    7,659
   ============== ======== ========= ======== ======== ======== ========= ========

"Needed" is an estimate: for each endpoint, the hold buffers of the mean
delay (14.4 ps at FF, 30.2 ps at SS) that its worst path would need for
the flow's margin of 8 ps at both corners once the hold buffers' own
delays are taken off it. "Spare" counts the buffers whose worst path would
still meet 8 ps at both corners with every hold buffer on it taken off. By
the estimate, the final timing needs about a third of the hold buffers
that the layout holds. The two methods of class agree for 32,067 buffers: classed by the worst
hold path through each buffer itself, 1,028 buffers of inside the top go
to input ports and 770 the other way.

In the shift mode (``occ_validator_shift.sdc``) the 8,906 scan endpoints
have the same worst start points and the same worst hold, +17.3 ps.

The worst setup path at SS through the hold buffers of each of the three
largest classes is listed below.

.. table:: Worst setup path through each class's hold buffers (SS)

   ============== ======== ======= ========= ==================================================
   Class          Slack    Hold    Their     Path
                  (ps)     buffers delay
   ============== ======== ======= ========= ==================================================
   scan           +187.1   2       54.6 ps   ``u_ingress.hash_data[23]`` to
                                             ``u_spine.g_column[3].data_n[23]``
   input ports    +32.1    6       239.2 ps  ``mrd_data[204]`` to
                                             ``u_response.g_data_place[1].line_q[204]``
   inside the top +27.4    6       216.2 ps  ``treq_data[40]`` to
                                             ``u_ingress.skid_entry_n[610]``
   ============== ======== ======= ========= ==================================================

The input port path, from ``slow_func_setup.rpt``:

.. code-block:: text

                  33.545    1.133  909.120 ^ u_response.g_slot[2].g_line[0].wait_left[1]$_DFFE_PP_/CLK (SDFHx1
                          500.000 1409.120 v input external delay
     1   10.266   43.453   16.655 1425.775 v mrd_data[204] (in)
     1    9.459   44.270   60.047 1485.821 v load_slew50424/Y (BUFx3_ASAP7_75t_R)
     1    0.629   15.548   60.500 1546.321 v hold39989/Y (BUFx4_ASAP7_75t_R)
     ...
     1    0.611   10.774   28.385 1732.952 v hold79405/Y (BUFx2_ASAP7_75t_R)
                                    32.124   slack (MET)

4. Clock arrival
================

The flat timing of T29 with R5 (the inputs of FL5) was run again with the
figures of each bank copy and of the port registers added to its summary.
It gave the figures of FL5 (setup +29.5 ps and hold +6.1 ps at SS, hold
+9.2 ps at FF). A register's arrival is the mean of its early and late
arrival. The port registers are those that the port budgets of the
constraints count for: the ``clk`` registers that capture a path from a
transport or memory input (``treq_``, ``trsp_ready``, ``mrd_``,
``mwr_ready``, ``mrq_ready``) or launch one to a transport or memory
output. There are 4,160, all in the top. A bank copy's registers are its
flops and memories, and its clock pin is taken at the first cell of its
own tree. The arrivals of ``clk`` are listed below.

.. table:: Arrival of clk (ps, functional mode, flat timing)

   ======================== ================= ================= ============ ============
   Registers                SS                FF                Pin, SS      Pin, FF
   ======================== ================= ================= ============ ============
   top, all                 825.4 to 875.4    464.5 to 494.8
   top, port registers      830.6 to 872.8    470.9 to 494.8
   ``u_bank0``              807.6 to 848.3    453.0 to 476.6    548.7        317.7
   ``u_bank1``              806.3 to 847.1    463.6 to 487.3    522.3        313.6
   ``u_bank2``              796.8 to 837.4    451.5 to 475.1    537.8        316.1
   ``u_bank3``              811.8 to 852.5    468.6 to 492.3    529.0        319.1
   ``u_bank4``              805.5 to 846.2    456.2 to 479.8    546.6        320.8
   ``u_bank5``              804.9 to 845.6    466.9 to 490.5    520.8        316.9
   ``u_bank6``              811.1 to 851.7    460.7 to 484.3    552.2        325.4
   ``u_bank7``              810.6 to 851.3    471.5 to 495.1    526.7        321.5
   ======================== ================= ================= ============ ============

From the pin to the mean of its flops, the bank's own tree adds 272.6 to
272.7 ps at SS (146.3 to 146.4 ps at FF) in the north copies and 296.6 to
297.8 ps (160.5 to 161.0 ps) in the south copies. The flops of the north
copies sit 10.8 to 20.0 ps ahead of the top's mean (482.4 ps) at FF, and
those of the south copies 0.0 to 7.8 ps. At SS every copy is 26.6 to 41.6 ps ahead of the top's
mean of 852.2 ps.

5. Causes and fixes
===================

5.1 Scan
--------

All 8,904 padded scan inputs that a top flop feeds have their launching
flop on another clock net than the capturing flop. Of the top's shift
paths, 7,607 stay on one leaf net and none of them is padded, and of the
12,058 that cross to another leaf 8,904 are padded. Across a leaf the late
capture arrival leads the early launch arrival by a median of 61.9 ps
before the common-path credit, against clock-to-output delays of 36 to
41 ps at FF in the reports. The worst setup path through the class is a
data path (+187.1 ps) that passes two of its buffers. Holding ``scan_en``
low in the functional constraints would remove none of these buffers,
because hold does not depend on the period and the shift mode times the
same paths with the same +17.3 ps.

Fix: retime the shift path to the falling edge where a chain crosses
between leaves, by a lockup latch open while the clock is low or a flop of
the falling edge at the crossing. The hold check across a crossing then
has half a clock period (5,000 ps in shift, 500 ps in the functional mode
as the flow times it), and the 7,618 buffers that the class needs go. Stitched leaf by leaf, the chains would cross about as often as
the top has clock nets (844), instead of 12,058 times.

5.2 Input ports
---------------

The minimum input delay of 0 counts from the reference register's early
arrival, 457.4 ps at FF, while its late arrival is 519.9 ps and its mean
488.7 ps. A port path gets no common-path credit against its capturing
register, whose late arrival has a median of 516.1 ps, so the path starts
a median 58.7 ps behind its capture edge. The port registers themselves
span only 470.9 to 494.8 ps, and most of the 58.7 ps is the 5% derate
applied to about 490 ps of tree at both ends. The setup path of section 3
shows the cost: six hold buffers take 239.2 ps of an input port path with
+32.1 ps of slack, and the top's worst path (``treq_data[40]``, 5.3)
carries six more.

Fix: input delays that follow the tree, as the port budgets do. Counted
from the reference register's mean arrival (31.3 ps later at FF), the
minimum delays leave an estimated 1,762 of the 3,247 needed buffers, and
counted from the clock of the register that captures each port, 696. The
remainder sits on port paths shorter than the hold uncertainty and the
flop's hold time together, such as ``mrd_data[471]`` to
``u_response.g_data_place[1].line_q[471]``.

5.3 Inside the top
------------------

Of the 1,002 endpoints, 291 with 1,283 buffers are registers whose worst
hold path is their own loop through the enable mux, such as
``u_ingress.skid_entry_n[941]`` (+50.0 ps with one buffer, the whole
clock path credited). The buffers behind them lie on input port
branches: the worst setup path through the class starts at
``treq_data[40]``, and classed by the path through each buffer, 1,028 of
the class go to input ports. These go with the fix of 5.2. The other 707
endpoints are launched from another leaf, as in 5.1, but only 30 of them
would miss hold at FF without their buffers, by at most 19.2 ps, and the
class needs an estimated 120 buffers. Beyond 5.2 the figures point to no
clock or constraint change for this class.

5.4 Bank to top
---------------

Bank to top is the fourth class by the method of section 3 (2,529
buffers) and the third by the path through each buffer (inside the top
then holds 2,451). Of its buffers, 2,472 lie behind the north copies
(1,890 behind ``u_bank4``), and 441 of its 661 endpoints take
``drn_data``. Without them the worst path would miss hold at FF by at
most 10.5 ps (``u_bank2``) and 9.6 ps (``u_bank4``), and at SS by none.
The north copies' flops lead the top's mean by 10.8 to 20.0 ps at FF.

Fix: a top tree balanced to the bank's insertion as measured, so that each
copy's flops meet the top's mean. The north banks' clock pins would then
be reached 10.8 to 20.0 ps later at FF (27.4 to 41.6 ps at SS). That
covers the misses themselves (10.5 ps against 20.0 ps for ``u_bank2``,
9.6 ps against 15.3 ps for ``u_bank4``), and with the flow's margin of
8 ps ``u_bank4`` would still need 2.3 ps. The flat timing leaves room for
it: the north copies' paths to the top have +93.7 ps of setup at SS at the
least, and the paths from the top to every copy +82.9 ps of hold at FF.

6. Running
==========

``flow/occ_validator/added_cells.tcl`` lists the cells of each stage's
database and of the final DEF, and times the final netlist at FF (both
modes) and at SS. ``flow/occ_validator/added_cells.py`` classes the hold
buffers between the FF and SS runs, and at the end writes
``build/occ_validator/added_cells/added_cells.txt`` and
``added_cells.json``. It stops with an error on a missing input, a line
that does not read, or counts that do not add up to the final DEF's
components. Its summary begins:

.. code-block:: text

   synthesized   43,772   removed    965   kept   42,807
   added         89,169   final    131,976   (DEF components less fill, taps, decaps and banks)

The whole count, flat timing included, took 3.6 minutes with 4 threads,
one run at a time.

``make top-added-cells ADDED_SPEF=FOLDER`` runs the whole count, where
FOLDER holds sign-off's ``SS.spef`` and ``FF.spef`` of the layout (by
default the top's last sign-off run). It is not part of ``make``, since it
reads a sign-off run's parasitics. Run through this target on the
parasitics of V9, it gave the counts and arrivals above in 3.4 minutes.

7. Not checked
==============

* The needed and spare buffers and the effect of each fix are estimates
  on the final timing: the hold buffers' own delays are taken off the worst
  paths, with their wires, loads and slews left as they are. No layout was
  made without the buffers or with changed constraints.
* Why a fifth of the hold buffers are spare on the routed layout was not
  examined. With the flow's own SPEF in place of V8's the count is 8,067
  against 7,659.
* A buffer that reaches several endpoints takes the class of the most
  critical one, and 1,820 buffers change class when the path through each
  buffer decides.
* The counts by stage follow the names: a name removed and used again
  later would count at its first stage. No such gap was found.
* The fixes of section 5 were not tried, and none of them was timed for
  setup beyond the figures given.
