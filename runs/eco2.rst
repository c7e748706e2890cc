ECO 2: pixel ports held low in a core reset (trials X0a to X4)
==============================================================

ECO 2 makes release 1.2 from the ECO 1 database (plan, "Release 1.2: pixel ports held low in a core reset"). The
ECO 1 database of this machine was still being rebuilt (a clean clone of commit 7ec4ba1, ``make eco1`` at 12
threads, started 19:18 UTC on 2026-12-28) when these trials ran, so they applied the patch to that build's global
route database of release 1.0 (``5_1_grt.odb``). Outside ``u_regs``, which ECO 2 does not touch, the ECO 1
database has the same cells and names. The trials judge only the patch and the placement of its cells, with
placement estimates for every net. Trial X2 then ran the whole ECO 2 stage, routing included, on the same build's
routed database of release 1.0 before closure (``5_route.odb``).

Patch points
------------

The first patch took its points between ECO 1's synthesized netlist and ECO 2's. Its lines::

    eco_patch: 13692 shared endpoints compared: 112 cec, 13 different, 100 exhaustive, 13467 structure; 0 new, 0 gone
    eco_patch: 13 patch points, 0 new flops, 16 gates, 36452 released nets reusable, script build/twinspot_dof_eco2/patch.tcl

The 13 points are the four ports and the data inputs of the nine beat position flops of ``u_input``, as the plan
expects. Trial X0a applied this patch and connected the gate of ``pix_out_first`` to ``u_output.cell_2163``, which
is an ``INVx1`` driving ``pix_out_first`` in ECO 1's netlist but an ``AND4x1`` fed from ``u_col_lane_0`` in the
database. The worst path to the port then started at ``u_col_lane_0.result_valid``. A synthesis of ECO 1's RTL
numbers the gates of every unit anew, while the ECO 1 database keeps release 1.0's names outside ``u_regs``, so
the patch named the wrong cells. The equivalence check of sign-off would have failed the layout.

The patch points are now taken between release 1.0's synthesized netlist and a synthesis of the 1.0 RTL with ECO
2's patch alone (``flow/eco2.mk``), and the step fails if a point is also a patch point of ECO 1::

    eco_patch: 13690 shared endpoints compared: 112 cec, 13 different, 77 exhaustive, 13488 structure; 0 new, 0 gone
    eco_patch: 13 patch points, 0 new flops, 16 gates, 37230 released nets reusable, script build/twinspot_dof_eco2/patch.tcl

The same 13 points, now with 1.0's names (``u_output.cell_2170``, the ``INVx1`` before ``pix_out_first``). The
sweep removes 17 cells: the eight ``NOR2x1`` gates of the old beat position inputs (``u_input.cell_129`` to
``cell_134``, ``cell_157`` and ``cell_158``) and the nine hold cells in front of those flops. The hold step then puts
a new hold cell on each of the nine inputs, which had between -10.4 and 9.0 ps of hold on estimated wires in X0 and X1.

Given a copy of ECO 1's patch points with ``pix_out_valid`` added, the step printed ``eco2: patch points that ECO
1 also changed: pix_out_valid``, removed the patch script and failed.

Placement of the port gates
---------------------------

In trial X0 every new cell started at the mean place of the pins of its nets, as in ECO 1. The four ``AND2`` gates
read ``core_reset_n``, whose driver and first buffers lie between (122, 89) and (146, 97) um, and all four came to
rest between (130, 90) and (144, 83) um. The pixel output ports and their buffers are on the south edge near x = 191 um,
so the gate of ``pix_out_last`` added about 80 um of wire on each side of it::

    22.7  362.6  210.9  877.5 ^ u_output.cell_4/Y (INVx1_ASAP7_75t_R)
    22.6  186.3  198.2 1075.8 ^ eco2_cell_20/Y (AND2x2_ASAP7_75t_R)
     3.4   31.4   98.8 1174.6 ^ output4193/Y (BUFx2_ASAP7_75t_L)
                        90.4   slack (MET)

Trial X1 leaves nets of more than eight pins out of the starting places and moves each gate input on such a net to
the net of its buffer tree whose driver is nearest to the gate, which carries the same signal
(``ECO_MEAN_PINS=8``). Each new cell also clears only the fill within 3 um of itself (``ECO_CELL_WINDOWS=1``),
because the cells now lie from ``u_input`` to the south edge. ECO 1's stage runs without either setting::

    eco: eco2_cell_21/A reads _32324_, 3.7 um away, in place of core_reset_n
    eco: eco2_cell_18/A reads _20478_, 11.3 um away, in place of core_reset_n
    eco: eco2_cell_20/A reads _20478_, 38.5 um away, in place of core_reset_n
    eco: eco2_cell_17/B reads _20478_, 19.9 um away, in place of core_reset_n
    eco: u_input.eco2_cell_106/C reads _32318_, 3.7 um away, in place of core_reset_n

Setup at SS and hold at FF of each port, in ps, on placement estimates (``trials/eco2_patch_timing.tcl``), with
the whole design's worst slacks:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - port
     - release 1.0 (grt database)
     - X0
     - X1
   * - ``pix_in_ready``
     - 485.8 / 122.5
     - 474.1 / 123.1
     - 351.2 / 125.0
   * - ``pix_out_valid``
     - 468.3 / 100.5
     - 320.6 / 154.2
     - 297.3 / 101.6
   * - ``pix_out_first``
     - 503.8 / 80.3
     - 291.5 / 153.6
     - 319.6 / 87.0
   * - ``pix_out_last``
     - 498.6 / 86.0
     - 90.4 / 151.3
     - 343.3 / 96.1
   * - design, setup / hold
     - 39.7 / -1.3
     - 39.7 / -1.3
     - 39.7 / -1.3

The design's worst slacks are those of the database before closure and do not move.

Routing (trial X2)
------------------

Trial X2 ran ``make eco2`` at 3 threads with the ECO 1 stage's database replaced by the base build's routed 1.0
database before closure (``5_route.odb``, the build of commit 7ec4ba1 named above), from 21:50 to 00:11 UTC on
2026-12-28. The patch and placement step gave the lines of X1. The first routing attempt stopped 27 minutes in::

    [ERROR DRT-1231] Pin u_regs.g_table\[10\].g_entry\[3\].entry\[1\]$_DFF_P_/SE does not have access point

This is the pin of run F6's stop (record "ECO 1", section DRT-1231), on a net that the patch did not touch. The
stage now writes such a pin to ``access_pins.txt`` and routes again with the pin's net routed too
(``ECO_ACCESS_PINS``), up to three attempts. The second attempt routed in 71 minutes::

    eco route: 52986 nets held as FIXED wiring (53041 entries), 102 to route (55 released, 1 for pin access), in 31 s
    eco route: 1 router violations left after 16 iterations, no held net changed, no routed net within 0.5 um of a held special net

The violation was a short on M4 between two routed nets, ``_31365_`` and ``_33175_``. The repair pass routed those
two again and left one violation, a short on M5 between ``_31365_`` and the held net ``net5247``, so its routing
was not kept, and the stage ended with one short in the final layout. The repair is now done in up to three
rounds, and a round whose result is not kept adds its violations' nets to the next round, so that a held net that
a short moved onto is routed too (``flow/eco2.mk``). X2 ran before that change, and no run has tried it yet.

The final report of X2, against the database it started from:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 before closure (``5_route``)
     - X2 final
   * - setup SS, worst / TNS
     - -22.5 / -1004.3 ps
     - -22.6 / -1019.1 ps
   * - hold FF, worst / TNS
     - -6.6 / -95.3 ps
     - -5.3 / -58.2 ps
   * - cells
     - 116,848
     - 116,864
   * - setup SS at ``pix_in_ready``, ``pix_out_valid``, ``pix_out_first``, ``pix_out_last``
     -
     - 344.6, 332.3, 332.9, 354.4 ps

The worst setup endpoints at SS (``u_row_lane_0.channels[2].u_forward``, ``y[0]``, ``y[2]``, ``y[1]``, ``a[5]`` and
``a[6]``) are the same five in both reports, in ``u_row_lane_0``, which the patch does not touch: they are the
misses of the database before closure, which release 1.0's closure stage mends. Every pixel port met its budget
with its routed wires by 332 ps or more.

ECO 1 and ECO 2 on a final database (trial X3)
----------------------------------------------

Trial X3 ran ``make eco2`` at 3 threads from the base build's final 1.0 database (commit 7ec4ba1, written at 23:49
UTC on 2026-12-28), so that ECO 1's stage ran first with the scripts as they now are, from 03:50 UTC on 2026-12-29.
The base build's detailed routing took another course than R5's from the clock tree on (22 iterations), so this
1.0 database is not R5's. ECO 1's patch and placement step wrote a patched DEF equal byte for byte to the one that
the base build's own ECO 1 stage (commit 7ec4ba1, before ``flow/eco1.tcl`` took its options) had written from the
same database, with the same 131 added and 125 removed cells.

ECO 1's routing at 3 threads then stopped 9 minutes in with DRT-1231 on the pin of X2's and F6's stop, which R5's
ECO 1 stage at 12 threads did not meet. The stage then had no second attempt, so the attempts of X2's ECO 2 stage
now serve both ECO levels (``flow/eco_route.sh``), and X3 was started again from ECO 1's patch step. Its lines::

    eco route: attempt 1 stopped with DRT-1231 on u_regs.g_table\[10\].g_entry\[3\].entry\[1\]$_DFF_P_/SE, whose net is routed too in the next
    eco route: 52855 nets held as FIXED wiring (53002 entries), 318 to route (147 released, 1 for pin access), in 58 s
    eco route: 4 router violations left after 16 iterations, no held net changed, no routed net within 0.5 um of a held special net
    eco route: 53165 nets held as FIXED wiring (53165 entries), 8 to route (0 released), in 21 s
    eco route: 0 router violations left after 16 iterations, no held net changed, no routed net within 0.5 um of a held special net

The four violations were three shorts and one cut spacing, and the repair pass left none. The attempts took 25 and
66 minutes and the repair 35, 2 hours 16 minutes for the stage at 3 threads. The repair rounds of ECO 2's stage
now serve ECO 1 too (``flow/eco_repair.sh``), whose first round is the former single pass. Against the 1.0 database
that it started from, the final report of X3's ECO 1 level reads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base build, 1.0 final
     - X3, ECO 1 final
   * - setup SS / FF, worst
     - +12.2 / +300.6 ps
     - +15.0 / +303.8 ps
   * - hold SS / FF, worst
     - +20.1 / +3.4 ps
     - +20.1 / +3.5 ps
   * - cells
     - 116,950
     - 116,947

X3's ECO 2 stage started at 06:49 on that ECO 1 database. Its patch step removed the cells of X1 (the eight
``NOR2x1`` gates ``u_input.cell_129`` to ``cell_134``, ``cell_157`` and ``cell_158``, and the hold cells
``hold7500``, ``hold7536``, ``hold7559``, ``hold7568``, ``hold7570``, ``hold7598``, ``hold7654``, ``hold8033`` and
``hold8198``) and added 25, and 105 nets were routed in its first attempt (46 touched, 59 released).

Its lines::

    eco: 16 cells added by the patch
    eco: 17 cells swept
    eco: eco2_cell_21/A reads _32324_, 3.7 um away, in place of core_reset_n
    eco route: 53076 nets held as FIXED wiring (53135 entries), 105 to route (59 released), in 32 s
    eco route: 0 router violations left after 16 iterations, no held net changed, no routed net within 0.5 um of a held special net
    eco repair: 0 router violations left in the spliced routing

The stage ended at 07:58, 69 minutes after it started at 3 threads, with no DRT-1231 and no repair. Its final
report, against the ECO 1 database that it started from:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - X3, ECO 1 final
     - X3, ECO 2 final
   * - setup SS / FF, worst
     - +15.0 / +303.8 ps
     - +15.1 / +304.0 ps
   * - hold SS / FF, worst
     - +20.1 / +3.5 ps
     - +20.1 / +3.0 ps
   * - cells
     - 116,947
     - 116,930

The output delay paths of the four ports at SS have +351.8 ps (``pix_in_ready``), +329.8 ps (``pix_out_valid``),
+332.6 ps (``pix_out_first``) and +352.6 ps (``pix_out_last``).

Sign-off of X3's ECO 2 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/twinspot_dof_eco2.toml -j 3``, without ``--record``, on X3's ECO 2 layout (from 08:44 UTC,
rc 1 at 09:24) passed 26 checks, among them ``frozen`` (11 of 11, 17 placement changes allowed), ``slack`` (36 of
36), ``equiv``, ``lvs``, ``drc``, ``gatesim``, ``bench`` and ``goals``, and failed three:

* ``grid``: "1850 supply pins are on no net of their kind (global_connect ties cells that were added late):
  ECO2_FILL_0_3420/VDD, ...".
* ``ir``: "the current of eco2_cell_17, eco2_cell_18, eco2_cell_20 and 22 more cannot be counted, since their
  supply pins are on no supply net", the same cause.
* ``record``: no row of ``runs/signoff.csv`` for the level, as expected of a trial run without ``--record``.

An ECO level's final database is read back from its DEF and holds no global connection rules, so the patch step's
``global_connect`` on the ECO 1 database tied nothing: ECO 1's stage starts from release 1.0's database, which still
has them, and its sign-off passed ``grid``. The patch step now adds the rules for ``VDD`` and ``VSS`` before
``global_connect`` (commit 3a40180). On a release 1.0 database that has them, the rules are then listed twice,
which ties the same pins.

Patch step with the rules (trial X4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial X4 ran ECO 2's patch and placement step alone with commit 3a40180 on X3's ECO 1 database. A count of the
supply pins of every instance that are on no net (a Tcl loop in an OpenROAD session over ``getITerms``, run by hand
and not kept) gave::

    count: .../e2/6_1_patched.odb: 1850 of 241502 supply pins on no net
    count: .../x4/6_1_patched.odb: 0 of 241502 supply pins on no net

The first count is of X3's patched database, the second of X4's. X4 was neither routed nor signed off; release
1.2's layout is that of run R6 (record "Release run of release 1.2 (run R6)").

The exceptions and goals in ``signoff/twinspot_dof_eco2.toml`` come from the counts of X3's ECO 2 stage above.
