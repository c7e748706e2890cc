Release run of release 1.1 (run R5)
===================================

Run R5 is ``make signoff RECORD=1`` in a clean clone of commit 563b3b3 (main as the session received it) with an
empty build folder, at the pinned 12 threads, started at 05:41:21 UTC on 2026-12-28 on a machine of R3's and R4's
kind (15 cores of an Intel Xeon at 2.00 GHz, 47 GB). The clone and its build folder sit in the machine's cache
folder, outside the working checkout. From d492957 (R4) to 563b3b3 the commits moved the trial scripts out of
``flow/``, changed CI's thread counts, the README and the records; no stage of either level changed. Beside the
run, nothing used more than 3 threads.

This record is written stage by stage, as each database is written. Times are from the run's start.

Stages through detailed routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - from the start, R5
     - from the start, R4 (R3)
     - R5 against R4 and R3
     - figures from the stage's report
   * - synthesis
     - 05:42:37 (netlist)
     - 1:16
     - 1:45 (1:30)
     - netlist equal to both byte for byte
     - 46,661 cells, 5,902.7 um2, SLVT 7.3%
   * - floorplan
     - 05:43:56
     - 2:35
     - 3:23 (2:59)
     - database equal to both byte for byte
     - 
   * - global placement
     - 05:53:04
     - 11:43
     - 13:55 (13:54)
     - database equal to both byte for byte
     - west region 52.5%, north band 31.7%
   * - placement
     - 05:55:44
     - 14:23
     - 17:26 (17:24)
     - database equal to both byte for byte
     - 48,674 cells, 6,650.1 um2; setup +5.4 ps at SS, +387.3 ps at FF; west region 55.3%, north band 35.0%,
       east region 55.3%
   * - clock tree, first step
     - 05:56:53
     - 15:32
     - 18:42 (18:48)
     - database equal to both byte for byte
     - 
   * - clock tree
     - 06:04:41
     - 23:20
     - 29:03 (28:12)
     - database, netlist, log and every report equal to R4's byte for byte; differs from R3's database in the
       orientation of two cells, as R4's does
     - 52,032 cells, 7,214.7 um2; setup +14.8 ps SS; hold +11.4 ps SS, +2.9 ps FF; clock-pin slew 40.1 ps
   * - global route
     - 06:20:13
     - 38:52
     - 49:22 (47:49)
     - every report equal to R3's and R4's; the log equal to R4's but for its run-time lines; the database 16 bytes
       shorter than R4's, with instances and nets equal by content (trials/odb_compare.py)
     - 52,386 cells, 7,165.2 um2; setup +5.8 ps SS; hold +2.1 ps SS, +2.0 ps FF; no overflow
   * - detailed routing
     - 07:52:21
     - 2:11:00
     - 2:18:22 (2:25:00)
     - DEF, netlist and every report equal to R4's byte for byte, SPEF equal but for its date line; the database
       16 bytes shorter than R4's, as at global route
     - 0 router violations after 14 iterations; on the flow's extraction with ``scan_en`` free, setup -21.1 ps SS
       (``scan_en`` paths, TNS -954.5 ps), +269.4 ps FF; hold -0.9 ps SS, -5.6 ps FF (TNS -80.7 ps)

Every stage report so far equals R4's byte for byte, and with them R1's figures (record "Release run"). The clock
tree stage's ``optimize_mirroring`` gave R4's result here (HPWL after it 309,235.5 um, against R3's 309,235.7), so
from the clock tree on R5 follows R4 rather than R3 (record "Release runs of release 1.1 (runs R2 to R4)", section
"Where two runs of one commit first part"). This machine ran these stages faster than R4's: global route ended
10 minutes 30 seconds sooner from the start, and detailed routing 7 minutes 22 seconds sooner.

Detailed routing read R1's, R3's and R4's course, iteration for iteration::

    R5  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0
    R4  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0

The router reported 1:27:37 elapsed (R4 1:24:45, R1 1:50:12) and 7:26:16 of processor time, with a peak of
21.4 GB.

Closure stage, final stage and GDS of release 1.0
-------------------------------------------------

The closure stage printed R1's lines, round for round::

    eco: round 1, before, worst slack ss setup 6.0 ps, ss hold -0.9 ps, ff setup 383.6 ps, ff hold -3.0 ps, 14 slew violations
    eco: round 1, 90 new or changed cells, wires cleared on 88 of 175 nets
    eco: round 1, wires cleared on 52991 more nets, routed again from the guides
    eco: round 1, 0 router violations
    eco: round 2, before, worst slack ss setup 16.4 ps, ss hold 22.6 ps, ff setup 383.3 ps, ff hold 3.6 ps, 1 slew violations
    eco: round 2, 8 new or changed cells, wires cleared on 8 of 16 nets
    eco: round 2, wires cleared on 53150 more nets, routed again from the guides
    eco: round 2, 0 router violations
    eco: round 3, before, worst slack ss setup 9.2 ps, ss hold 21.8 ps, ff setup 383.3 ps, ff hold 4.3 ps, 0 slew violations

and its two full routings took R1's iterations, count for count::

    round 1  17528 3062 2558 376 195 93 88 88 12 9 5 5 1 1 0      1:15:25 elapsed (R1 1:23:50)
    round 2  17093 3192 2699 406 150 78 22 21 21 0                1:02:49 elapsed

The stage wrote its database after round 1 (09:21:13) and again at the end, at 10:33:57, 4:52:36 from the start
(R1: 5:49:35), with a peak of 23.4 GB (R1 23.5). The final stage wrote ``6_final.odb`` at 10:37:28 and the GDS at
10:38:37, 4:57:16 from the start (R1: 5:57:35). The final stage's report, on the flow's extraction with ``scan_en``
free: 116,973 cells with fill, setup -3.8 ps at SS on ``scan_en`` paths (TNS -52.4 ps; sign-off times ``scan_en``
in ``shift``), +294.7 ps at FF; hold +21.8 ps SS, +4.3 ps FF; mean register arrival of ``core_clk`` 481.0 ps SS and
289.8 ps FF, of ``cfg_clk`` 498.6 and 291.1 ps, as R1's sign-off read them (record "ECO 1", section "E1 and E1c
against R1"). R3 and R4 did not reach this stage, so from here R5 is compared with R1 and E1c.

From 10:38, ``make signoff`` runs release 1.0's sign-off (``-j 4``) beside the ECO 1 stage and the project's checks
on the 1.0 layout.

Release 1.0's sign-off and checks
---------------------------------

Release 1.0's sign-off ran from 10:38 to 11:12 (34 minutes at ``-j 4``, beside the ECO 1 stage and the 1.0 checks)
and read every figure that R1's read: setup +9.2 ps at SS, hold +21.8, +11.8 and +4.0 ps at SS, TT and FF, port
skew 35.9 ps, IR drop 1.30%, 43.2 mW. ``--record`` rewrote the level's 20 rows of ``runs/signoff.csv`` with R1's
values, so that file's ``twinspot_dof`` rows are unchanged. The project's checks on the 1.0 layout passed with R1's
figures: scan shift (``PASS 6_final.v, 16 chains, 5831 flops, longest 586, 1236 shift cycles``), the four-state
reset check (17,328 samples, 0 unknown), the final report (52,481 standard cells, SLVT 7.26%, 99.45% of flops gated,
west region 57.46%) and both power ratios (39.61% and 6.36%; 11.74, 4.65 and 0.747 mW).

ECO 1 stage
-----------

The ECO 1 stage (``make eco1-gds``, at 12 threads) ran from 10:38 to 11:20:31, 42 minutes (E1c: 57 at 7 threads),
and printed E1c's lines::

    eco_patch: 13690 shared endpoints compared: 145 cec, 75 different, 510 exhaustive, 12960 structure; 2 new, 0 gone
    eco_patch: 77 patch points, 1 new flops, 127 gates, 35147 released nets reusable, script build/twinspot_dof_eco1/patch.tcl
    eco: 128 cells added by the patch
    eco: 125 cells swept
    eco: window 113.821 103.383 135.441 113.97 um, 635 fill cells cleared
    eco: hold cell u_regs.eco1_hold_08326 on u_regs.bresp_error$_SDFFE_PN0P_/D, -19.5 ps before
    eco: hold cell u_regs.eco1_hold_18327 on u_regs.write_response$_SDFFE_PN0P_/D, 2.1 ps before
    eco: hold cell u_regs.eco1_hold_28328 on u_regs.write_ready$_SDFF_PN0_/D, -23.0 ps before
    eco: 0 cells of the 1.0 database moved
    eco: 170 touched nets, wires cleared on 39
    eco route: 52866 nets held as FIXED wiring (53011 entries), 315 to route (145 released), in 39 s
    eco route: 0 guides of held nets dropped; 6783 held nets within 3.0 um of a routed guide stay FIXED, 46083 become special wires
    eco route: 1 router violations left after 16 iterations, no held net changed, no routed net within 0.5 um of a held special net
    eco route: 53179 nets held as FIXED wiring (53179 entries), 2 to route (0 released), in 22 s
    eco route: 0 guides of held nets dropped; 3983 held nets within 3.0 um of a routed guide stay FIXED, 49196 become special wires
    eco route: 0 router violations left after 16 iterations, no held net changed, no routed net within 0.5 um of a held special net

The routing step's clearance check, added after E1c, ran here for the first time in a release run, and found no
routed net within 0.5 um of a held special net in either pass.

Verdicts
--------

``make signoff`` ended at 11:48:23, 6 hours 7 minutes 2 seconds after its start, in one part (it was not resumed).
Its lines::

    signoff: gds passed
    signoff: signoff-run: the sign-off tool says: SIGNOFF PASS twinspot_dof: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: signoff-run passed
    signoff: eco1-gds passed
    signoff: signoff-run-eco1: the sign-off tool says: SIGNOFF PASS twinspot_dof_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    signoff: signoff-run-eco1 passed
    signoff: scan-shift-final passed
    signoff: reset-xcheck-final passed
    signoff: report-final passed
    signoff: power-ratios-final passed
    signoff: scan-shift-eco1 passed
    signoff: reset-xcheck-eco1 passed
    signoff: report-eco1 passed
    signoff: power-ratios-eco1 passed
    12 passed, 0 open, 0 failed

The ECO level's sign-off ran from 11:20 to about 11:48 (``mutants`` last, at 1,594 s). ``record`` is not
applicable in both because each run wrote its figures (``--record``): the ECO level's 20 rows in
``runs/signoff.csv`` are new and come from this run. ``lock`` is not applicable because the clone stands outside the
project's home folder, as in R1; CI runs it in the working checkout. ``make signoff`` runs sign-off without
``--release``; a run with the release bars was not made. The tool's notes say which of its figures bind at a
release: mutants 90.0% and 95.0% (27 of 30, 19 of 20) and coverage 100% by the main bench alone, against bars of
85% and 70%.

Sign-off of the ECO level, mode by mode and corner by corner (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, TT, FF
     - hold SS, TT, FF
     - output setup SS, TT, FF
     - output hold SS, TT, FF
   * - ``func``
     - +9.2, +321.6, +393.2
     - +21.8, +11.8, +1.9
     - +296.6, +385.7, +439.3
     - +87.6, +57.0, +39.5
   * - ``shift``
     - +678.8, +832.5, +920.7
     - +21.8, +11.8, +1.9
     - +7,147.8, +7,246.0, +7,303.5
     - +87.6, +57.0, +39.5

Clock skew 76.9 ps; port-register skew at SS 36.0 ps for ``core_clk`` (bar 62.5) and 12.4 ps for ``cfg_clk`` (bar
125), the new ``u_regs.write_ready`` flop being the farthest of the 587 ``cfg_clk`` port registers; mean register
arrival at SS, TT and FF 481.5, 358.5 and 290.0 ps for ``core_clk`` and 497.8, 366.9 and 290.7 ps for ``cfg_clk``;
clock-pin slew 44.0 ps at TT; worst slew 278.5 ps at SS with 0 pins over; IR drop 1.30% on VDD and 1.22% on VSS;
0 routing violations, opens and shorts; 0 DRC markers judged in the 56 windows that the tool drew; frozen 11 of 11
(0 changes to ports, pins, outline, placement, clock tree and M8, M9, V7, V8); goals 6 of 6: 131 cells added
(at most 150), 125 removed (at most 150), 0 moved (at most 0), 437 nets rerouted (at most 480).

The project's checks on the ECO level's layout passed: scan shift (``PASS 6_final.v, 16 chains, 5832 flops,
longest 587, 1238 shift cycles``), the four-state reset check (17,348 samples, 0 unknown), the final report (52,487
standard cells, SLVT 7.24%, 99.43% of flops gated, west region 57.46%) and both power ratios: full load 11.74 mW,
quarter load 4.65 mW (39.61%, limit 40%), idle 0.746 mW (6.36%, limit 15%), from the routed netlist with its SPEF at
TT, every pin annotated; SRAM estimates 9.42, 3.14 and 1.03 mW.

Against R1 and E1c
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off unless named)
     - R1, release 1.0
     - E1c, ECO 1 on R1's database
     - R5, ECO 1 level
   * - setup at SS, TT, FF, ``func``
     - +9.2, +321.3, +383.3 ps
     - +9.2, +321.6, +393.2 ps
     - +9.2, +321.6, +393.2 ps
   * - hold at SS, TT, FF
     - +21.8, +11.8, +4.0 ps
     - +21.8, +11.8, +1.9 ps
     - +21.8, +11.8, +1.9 ps
   * - setup in ``shift`` at SS, TT, FF
     - +677.9, +831.9, +920.2 ps
     - +678.8, +832.5, +920.7 ps
     - +678.8, +832.5, +920.7 ps
   * - clock skew, port skew at SS
     - 76.9, 35.9 ps
     - 76.9, 36.0 ps
     - 76.9, 36.0 ps
   * - mean ``core_clk`` arrival at SS and FF
     - 481.0, 289.8 ps
     - 481.5, 290.0 ps
     - 481.5, 290.0 ps
   * - clock-pin slew at TT
     - 44.0 ps
     - 44.0 ps
     - 44.0 ps
   * - placed standard cells, cell area
     - 52,481, 7,173.7 um2
     - 52,487
     - 52,487, 7,175.0 um2
   * - cells added, removed, moved; nets rerouted
     - 
     - 131, 125, 0; 437
     - 131, 125, 0; 437
   * - wire length
     - 344,705 um
     - not copied
     - 345,571 um
   * - power at TT; full, quarter, idle standard cells
     - 43.2 mW; 11.74, 4.65, 0.747 mW
     - 43.2 mW; 11.74, 4.65, 0.746 mW
     - 43.2 mW; 11.74, 4.65, 0.746 mW
   * - quarter-load and idle ratios
     - 39.61%, 6.36%
     - 39.61%, 6.36%
     - 39.61%, 6.36%
   * - IR drop on VDD
     - 1.30%
     - 1.30%
     - 1.30%
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0
   * - verdict
     - ``SIGNOFF PASS twinspot_dof``
     - ``SIGNOFF OPEN twinspot_dof_eco1``, ``record`` open
     - ``SIGNOFF PASS`` for both levels

Every figure of the ECO level equals E1c's, which was made on R1's database: R5's 1.0 database gave the ECO what
R1's gave it. The worst hold path at FF is still ``pix_out_ready`` to ``u_output.pix_out_valid`` at +1.9 ps, and the
0.2 ps shift of the mean ``core_clk`` arrival (record "ECO 1") is there again; neither was changed in this release.

Hand-off views
--------------

``make handoff`` ran in the same clone on the ECO level's final database at 3 threads, from 11:28:50 to 11:34:43,
beside the ECO level's sign-off, with the final layouts taken as made (``-o``). It wrote every view into
``build/twinspot_dof_eco1/handoff`` and each read-back, in a session of its own, passed::

    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof.lef: 227.502 x 113.940 um as the die, 879 signal pins on their edges and layers, VDD and VSS on M9, M1 to M7 blocked over the core
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof.v: 52495 cells linked at SS, 879 ports, no tap, decap or filler
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof_ss.lib: 879 ports of the netlist, each with its direction
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof_ff.lib: 879 ports of the netlist, each with its direction
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof_ss.lib: axi_awready, axi_wready are timed from the rising edge of cfg_clk alone
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof_ff.lib: axi_awready, axi_wready are timed from the rising edge of cfg_clk alone
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof_func.sdc: read with no message, clocks cfg_clk, core_clk
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof_shift.sdc: read with no message, clocks cfg_clk, core_clk
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof_ss.spef: every loaded net annotated, 543 drivers without a load and without parasitics
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof_tt.spef: every loaded net annotated, 543 drivers without a load and without parasitics
    handoff check: build/twinspot_dof_eco1/handoff/twinspot_dof_ff.spef: every loaded net annotated, 543 drivers without a load and without parasitics

and the hand-off GDS compared equal, byte for byte, with the final GDS. The write handshake's arcs in the two timing
models are given in the integration notes (section "Hand-off views"). ``make handoff-1.0`` was not run on R5.

What was not run or not done
----------------------------

* ``signoff run --release`` (the release bars) was not run on either level.
* R5's databases after detailed routing were not compared with R1's byte for byte (R1's build folder is gone); the
  comparison is by the stage lines and sign-off's figures above.
* No layout picture was drawn from R5's GDS: the README's picture is R1's 1.0 layout, and the ECO window's picture
  is E1c's (record "ECO 1"), whose ECO lines R5 repeated.
* DRC ran on the 56 windows that the tool drew of the die's 276, at each level.
