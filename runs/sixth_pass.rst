Sixth full pass and the release run (runs F6, F6b, F7 and F8)
==============================================================

Run F6 is ``make signoff RECORD=1`` in a clean clone with an empty build folder. It started at 16:41:32 UTC on
2026-12-26 from commit 8935b7e, at 12 threads. Its stage inputs are those of run F5 (commit 621499f): only records
and docs changed between them. The build folder of the earlier sessions was gone, so F5 could not be resumed at its
ECO stage. This session's machine ran the stages through global route in 25 minutes (F5: 49) and detailed
routing in 37 (F5: 109).

Run F6 through detailed routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - figures from the stage's report
   * - synthesis
     - 16:42:08
     - 46,661 cells
   * - global placement
     - 16:50:49
     - west region 52.5%, north band 31.7%
   * - placement
     - 16:52:31
     - 48,674 cells, 6,650.1 um2; setup +5.4 ps at SS; west region 55.3%, north band 35.0%, east region 55.3%
   * - clock tree
     - 16:57:51
     - 52,032 cells, 7,214.7 um2; setup +14.8 ps SS; hold +11.4 ps SS, +2.9 ps FF; hold cells 28 scan link,
       297 port, 0 between the clocks, 1,471 functional
   * - global route
     - 17:06:38
     - 52,386 cells, 7,165.2 um2; setup +5.8 ps SS; hold +2.1 ps SS, +2.0 ps FF; no overflow (13.61% of the
       resources); hold cells 52, 413, 0, 1,555
   * - detailed route
     - 17:43:48
     - 0 router violations after 23 iterations; on the flow's extraction with ``scan_en`` free, setup -22.5 ps SS
       (``scan_en`` paths), hold -1.0 ps SS, -6.6 ps FF

Every figure through global route equals F5's. Detailed routing took another course at the same thread count,
on this machine::

    F6  17762 3491 3094 672 253 184 161 132 110 110 49 33 18 14 14 13 13 13 9 9 8 8 0
    F5  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0

The cause is not the machine alone. Run F8 below, on this machine with the same stage inputs, took F5's course
iteration for iteration, to 0 violations after 14. The databases of F6, F7 and F8 are equal byte for byte through
global placement; from placement (F8) or the tree (F7) on they differ in their bytes, while every stage report
through global route is equal line for line. So the pinned thread count repeats the stage
reports through global route, but not the databases, and detailed routing follows those differences.

ECO stage: three attempts
-------------------------

The ECO's first round read, before its changes::

    eco: round 1, before, worst slack ss setup 9.5 ps, ss hold -1.0 ps, ff setup 382.9 ps, ff hold -2.1 ps, 15 slew violations

It inserted 35 buffers on 33 nets for slew, resized one cell for setup and inserted 24 hold buffers (the hold
repair's worst endpoints were ``SE`` pins in ``u_regs``, on ``scan_en`` paths, since the flow leaves ``scan_en``
free for hold), then legalized the 81 new and changed cells with 52,384 locked (largest move 11.5 um) and cleared
the wires of 75 of their 154 nets.

1. Commit 8935b7e. The router, routing only the cleared nets, stopped in its first iteration::

       [ERROR DRT-1231] Pin u_regs.g_table\[10\].g_entry\[3\].entry\[1\]$_DFF_P_/SE does not have access point

   The stage failed, and with it the GDS, so ``make signoff`` reported every step failed. A scratch script read
   that cell's neighbourhood (x = 84 to 90.5 um, y = 103 to 104.5 um: its row and the rows beside it) in the routed
   database and in the database that the third attempt wrote: no cell there, filler cells included, had moved or
   changed. Its ``SE`` net (``net7926``) still had its wires when the third attempt cleared them, so the round had
   not touched it.
2. Commit ea13a76 catches the error, clears the wires on that cell's nets and routes again. It looked the cell up
   by the unescaped name and stopped there.
3. Commit a690c34 looks it up by the name that the router prints. The router then ran 64 iterations, each with
   the same 156 violations (87 shorts, 51 end-of-line keep-out, 9 metal spacing and others; 65 of them name a
   net that the round created), and the stage went on. The second round found no miss on the extracted wires (setup
   +14.3 ps SS, hold +21.6 ps SS and +4.7 ps FF, 0 slew violations) and ended the stage.

Sign-off of the third attempt's layout
--------------------------------------

``make signoff`` then built the final stage and the GDS and ran sign-off from 18:43 to about 19:00 (17 minutes).
Its last line::

    SIGNOFF FAIL twinspot_dof (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``slack`` (36 of 37 items) and ``electrical`` (13 of 14) failed only on their pending rows::

    fail pending/*: nothing fails under the pending row twinspot_dof:slack: remove the row
    fail pending/*: nothing fails under the pending row twinspot_dof:electrical: remove the row

So hold and setup passed at every mode and corner, and slew, capacitance and port buffers passed. ``routing``,
``drc`` and ``lvs`` failed on the layout::

    fail rules/Min_Area/M2: 13595 in build/signoff/twinspot_dof/routing/violations.txt: ...
    fail rules/Corner_Spacing/M3: 3906 in build/signoff/twinspot_dof/routing/violations.txt: ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 200.634 58.437 um, ...
    fail rule/V1.M2.EN.2: 14919 of 'enclosure of V1 by M2 on one side : 5nm' at (55.70, 72.98) ...

The tool's note names one cause: the ECO stage wrote its database after extraction, which drops the router's
patches (the detailed routing stage already writes its database before extraction). The 156 violations that the
router left are another. The other faults were not traced one by one; F6b, with both causes removed, passed
routing, drc and lvs. The project's four checks on that layout all passed:

.. list-table::
   :header-rows: 1

   * - check
     - F6
     - F2
     - limit
   * - quarter load, share of full load (TT, standard cells)
     - 39.56% (4.64 of 11.73 mW)
     - 41.21%
     - at most 40%
   * - idle, share of full load
     - 6.36% (0.746 mW)
     - 6.67%
     - at most 15%
   * - west region density, final layout
     - 57.44% (2,941.5 of 5,121.2 um2)
     - 63.49%
     - at most 60%
   * - utilization, SLVT share, gated flops
     - 57.68%, 7.26%, 99.45%
     - 58.77%, 7.04%, 99.45%
     - 
   * - scan shift and four-state reset on the final netlist
     - passed
     - passed
     - 

Since F6's layout carries routing faults, these are not sign-off figures; the release run below repeats them.

Fixes for the ECO stage (commits a4f0882 and e8f85c4)
-----------------------------------------------------

* After each round's changes, every signal net loses its wires and the router starts from the guides, as the
  detailed routing stage does. Incremental global routing renews the guides only for the nets on the changed
  cells. The retry of the second and third attempts is taken out.
* The database goes out after each round's detailed routing, before extraction. A later round that finds no miss
  leaves it as it is.

Run F6b: the ECO stage again, and sign-off
------------------------------------------

Run F6b is a clean clone of commit e8f85c4 whose build folder took a copy of F6's stages through detailed routing.
Their inputs are unchanged from F6, and their content stamps matched, so ``make`` started at the ECO stage (19:01
UTC, 12 threads). The pending rows were taken out (commit e3bab5f) before its sign-off step. The ECO's lines::

    eco: round 1, before, worst slack ss setup 9.5 ps, ss hold -1.0 ps, ff setup 382.9 ps, ff hold -2.1 ps, 15 slew violations
    eco: round 1, 81 new or changed cells, wires cleared on 75 of 154 nets
    eco: round 1, wires cleared on 53004 more nets, routed again from the guides
    eco: round 1, 0 router violations
    eco: round 2, before, worst slack ss setup 16.1 ps, ss hold 22.6 ps, ff setup 383.7 ps, ff hold 4.8 ps, 1 slew violations
    eco: round 2, 9 new or changed cells, wires cleared on 10 of 18 nets
    eco: round 2, wires cleared on 53125 more nets, routed again from the guides
    eco: round 2, 0 router violations
    eco: round 3, before, worst slack ss setup 14.8 ps, ss hold 20.1 ps, ff setup 382.2 ps, ff hold 3.4 ps, 0 slew violations

Round 1 changed 81 cells, as in F6. Each full routing took 12 iterations::

    round 1  17192 3424 2659 585 249 127 66 53 53 3 3 0
    round 2  17315 3341 2697 505 230 119 58 58 2 2 2 0

The router reported 33:44 elapsed for round 1, whose routing shared the machine with run F7's first stages, and
27:46 for round 2, with a peak of 23.4 GB. The routed wire length after round 2 is 344,644 um. The one slew pin
after round 1 appeared on the new routes: round 2's slew repair found 6 nets within its 15% margin and buffered 5,
and its hold repair added 3 hold buffers. The stage ended at
20:19 with 90 new or changed cells in all, 0 router violations, and hold cells 66 scan link, 424 port, 0 between
the clocks and 1,577 functional.

``make signoff`` went on with the final stage, the GDS and sign-off, which took 14.5 minutes at ``-j 4`` (the
``mutants`` check last, at 872 s). Its last line, and the project's checks::

    SIGNOFF PASS twinspot_dof: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: scan-shift-final passed
    signoff: reset-xcheck-final passed
    signoff: report-final passed
    signoff: power-ratios-final passed
    6 passed, 0 open, 0 failed

``lock`` is not applicable because the clone stands outside the project's home folder, so it had nothing to compare
the locked limits with; CI runs ``lock`` in the working checkout. ``--record`` wrote ``runs/signoff.csv``, which is
committed as the tool wrote it. Sign-off's own lines for the classes of closure fault::

    hold/func/FF | 0.003418 ns (at least 0), u_transpose.bank_address[1][6]$_DFF_P_/QN to u_transpose.bank_address[3][1]$_DFF_P_/SI
    hold/func/SS | 0.020124 ns (at least 0), u_row_lane_0.p_state[2]$_DFF_P_/QN to u_row_lane_0.channels[0].u_backward.x[2]$_DFF_P_/D
    setup/func/SS | 0.014824 ns (at least 0), u_params.gain[1]$_SDFF_PN0_/QN to u_coef.c2_product[0][31]$_DFF_P_/D
    slew/func/SS | 0 pins over; worst u_params.cell_102/A 0.2881 ns (at most 0.32)
    port_buffers | 0 ports meet logic with no buffer or pad between
    rules | 0 violations
    drop/VDD | 1.3033 % (at most 3), 9.12 mV at lane_1.u_row_lane_1.u_reversal_sram.u_macro (51.916, 48.24)

After sign-off, ``make layout-image``, ``make handoff`` (every read-back passed) and ``make power-groups-final`` ran
in the same clone. ``runs/routed.png`` and ``runs/power_groups_f6b.txt`` come from them.

Before and after, by class
--------------------------

F2 is the last run before the closure changes (run record "Second full pass (run F2)"); F6b is the run above. The
timing figures are sign-off's, in ``func``; ``shift`` gives the same hold figures in both runs.

.. list-table::
   :header-rows: 1

   * - class and figure
     - F2
     - F6b
   * - setup WNS at SS, TT, FF
     - +15.3, +377.0, +412.8 ps
     - +14.8, +296.8, +383.7 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS at SS, TT, FF
     - -5.6, -7.1, -11.9 ps
     - +20.1, +12.0, +3.4 ps
   * - hold misses (TNS) at FF
     - 19 endpoints (-66.8 ps)
     - none
   * - hold cells after the tree: scan link, port, between the clocks, functional
     - 1,338, 1,219, 0, 1,604
     - 28, 297, 0, 1,471
   * - hold cells on the final layout, same classes
     - 4,445 in all (F2's power report)
     - 66, 424, 0, 1,577 (2,067)
   * - slew: pins over 320 ps at SS, worst
     - 43, 397.1 ps
     - 0, 288.1 ps
   * - ports meeting logic without a buffer
     - 47
     - 0
   * - global route overflow
     - 0
     - 0
   * - router violations, sign-off routing rules, DRC markers judged
     - 0, 0, 0
     - 0, 0, 0
   * - placed cells, cell area, utilization
     - 53,828, 7,434.5 um2, 58.77%
     - 52,473, 7,172.8 um2, 57.68%
   * - west region density, first placement and final layout
     - 58.0%, 63.49%
     - 55.3%, 57.44%
   * - ``core_clk`` spread of register arrivals (sign-off's clock skew), port-register skew
     - 86.8 ps, 53.4 ps
     - 74.8 ps, 35.6 ps
   * - standard-cell power at TT, full / quarter / idle
     - 12.06 / 4.97 / 0.805 mW
     - 11.74 / 4.65 / 0.746 mW
   * - quarter-load and idle ratios
     - 41.21%, 6.67%
     - 39.61%, 6.36%

Power groups at TT, total mW in the full, quarter and idle windows (``runs/power_groups_f2.txt`` and
``runs/power_groups_f6b.txt``, both from ``make power-groups-final``):

.. list-table::
   :header-rows: 1

   * - group
     - F2
     - F6b
   * - through-bus flops
     - 0.509 / 0.509 / 0.003
     - 0.502 / 0.502 / 0.004
   * - through-bus clock gates and their tree
     - 0.189 / 0.189 / 0.001
     - 0.172 / 0.172 / 0.001
   * - inter-stage nets and repeaters
     - 0.930 / 0.930 / 0.000
     - 0.176 / 0.176 / 0.000
   * - ``core_clk`` tree above the gates
     - 0.528 / 0.528 / 0.528
     - 0.460 / 0.460 / 0.460
   * - region and leaf gates and the tree below
     - 2.354 / 0.604 / 0.014
     - 2.333 / 0.599 / 0.014
   * - SRAM clock branches
     - 0.142 / 0.036 / 0.000
     - 0.137 / 0.035 / 0.000
   * - hold cells
     - 0.273 / 0.170 / 0.000
     - 0.080 / 0.036 / 0.000
   * - flow buffers outside the units
     - 0.162 / 0.047 / 0.004
     - 0.916 / 0.742 / 0.009
   * - leakage of the standard cells
     - 0.065 / 0.071 / 0.086
     - 0.067 / 0.073 / 0.089

The through-bus's cost moved between groups rather than fell. In F2 the stage-1 flops stood in the west region
(x = 4.4 to 18.4 um) and the 288 inter-stage nets ran about 217 um each to the stage-2 flops in the east region.
In F6b stage 1 stands in the north band (x = 141.6 to 168.8 um): the inter-stage nets have a median of 55 um and
10.2 fF a bit (F2 37.3 fF), and the long run from the ``through_in_data`` pins on the west edge to stage 1 is now
on the input side, driven by the port buffers and repair's buffers, which the report counts as flow buffers
outside the units. Together the two groups cost 0.918 mW in the quarter window against F2's 0.977, and the quarter
ratio passes mainly on the smaller hold-cell count (0.036 against 0.170 mW) and the ``core_clk`` trunk (0.460
against 0.528 mW). With 39.61% against the limit of 40%, the margin is 0.05 mW of fixed power.

Run F7: the release run, stopped
--------------------------------

Run F7 is ``make signoff RECORD=1`` in a clean clone of commit e8f85c4 with an empty build folder, started at
19:02:00 UTC at 12 threads, beside F6b's ECO stage. Its placement, tree and global route reports equal F6's line
for line (global route at 19:30:10). At 19:40 the two routers held 21.6 and 19.7 GB with 6 GB of the machine's
47 GB left, so F7's router was paused for two minutes, and at 19:43 F7 was stopped in its first routing iteration.
With the ECO stage routing the whole design in each round (F6b: two rounds of about half an hour), F7 could not
reach sign-off before this session had to land. The release run therefore stays open; F6b is not a
run from an empty build folder.

Run F8: the release run again
-----------------------------

Run F8 is ``make signoff RECORD=1`` in a clean clone of commit 489fb40 with an empty build folder, started at
20:39:34 UTC at 12 threads. Only the pending list and records had changed since e8f85c4. Its stage reports
through global route (21:05) equal F6's line for line. Its detailed routing read, iteration for iteration, what
F5's had read on the other machine, and ended with 0 violations after 14 iterations (database at 21:44:53)::

    F8  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0

Its route report gives F5's figures too: 116,850 cells with fill, setup -21.1 ps at SS (TNS -954.5 ps, on
``scan_en`` paths), hold -0.9 ps at SS and -5.6 ps at FF (TNS -80.7 ps). Its ECO stage's first round read and
changed what F5's had::

    eco: round 1, before, worst slack ss setup 6.0 ps, ss hold -0.9 ps, ff setup 383.6 ps, ff hold -3.0 ps, 14 slew violations
    eco: round 1, 90 new or changed cells, wires cleared on 88 of 175 nets
    eco: round 1, wires cleared on 52991 more nets, routed again from the guides

F8 was in that round's routing when this pass landed, and ends with the session.

Findings left open
------------------

* Why the router found no access point for an untouched ``SE`` pin when it routed only the ECO's cleared nets was
  not traced. A scratch session that ran ``detailed_route`` alone on the third attempt's database, with every net
  routed, read 610,700 violations at 30% of its first iteration and was stopped; that reading was not followed up.
* Routing the whole design in each ECO round costs about half an hour a round; F6b needed two rounds.
* The flow's hold repair leaves ``scan_en`` free, so it also buffers the ``scan_en`` paths to ``SE`` pins, which
  both sign-off modes hold constant. F6's first ECO round had such pins in ``u_regs`` as its worst hold endpoints.
  The cost in hold cells was not counted.
* The quarter-load ratio passes by about 0.05 mW of fixed power.
* A run does not repeat exactly at the pinned thread count (F5, F6 and F8 above). The first database that differs
  is known (placement in F8, the tree in F7); why it differs was not traced.
