Release run of release 1.2 (run R6)
===================================

Run R6 is ``make signoff RECORD=1`` in a clean clone of commit 3e773da with an empty build folder, at the pinned
12 threads, started at 03:49:58 UTC on 2026-12-29 on a machine of R5's kind (15 cores of an Intel Xeon at 2.00 GHz,
47 GB). The clone and its build folder sit in the machine's cache folder, outside the working checkout. It builds
all three levels: release 1.0 to GDS, ECO 1 on its final database, ECO 2 on ECO 1's, then each level's sign-off run
and the project's checks on every final layout.

At 06:58:53, while release 1.0's closure stage ran, the clone was fast-forwarded to commit 0083865, which moves the
ECO stages' routing attempts and repair rounds into ``flow/eco_route.sh`` and ``flow/eco_repair.sh`` (trials X2 and
X3, record "ECO 2: pixel ports held low in a core reset (trials X0a to X4)"). From 3e773da to 0083865 no file that a stage of release
1.0 reads changed, nor ``scripts/signoff.sh``. The make of release 1.0's stages had read its makefiles at the start,
and each later step of ``scripts/signoff.sh`` starts a make of its own, which reads 0083865's. Beside the run, CI ran
once at the lowest priority from 03:59 to 04:25, and trial X3 ran at 3 threads throughout.

A run of the three levels takes longer than a working session here, which ends at eight hours and lands within six,
and a session's stop ends every run. R6 therefore runs in parts in the same build folder, and each stage is redone
only when the content of its inputs changes. This record is written stage by stage. Times are from the run's start.

Stages through detailed routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - from the start, R6
     - from the start, R5
     - figures from the stage's report
   * - synthesis
     - 03:51:40 (netlist)
     - 1:42
     - 1:16
     - 46,661 cells, 5,902.7 um2; netlist equal byte for byte to the base build's of trials X0a to X4
   * - floorplan
     - 03:53:19
     - 3:21
     - 2:35
     - database equal to the base build's byte for byte
   * - global placement
     - 04:05:34
     - 15:36
     - 11:43
     - database equal to the base build's byte for byte
   * - placement
     - 04:09:30
     - 19:32
     - 14:23
     - setup +5.4 ps at SS, +387.3 ps at FF; west region 55.3%
   * - clock tree
     - 04:22:19
     - 32:21
     - 23:20
     - 52,032 cells, 7,214.7 um2; setup +14.8 ps SS; hold +11.4 ps SS, +2.9 ps FF
   * - global route
     - 04:42:59
     - 53:01
     - 38:52
     - 52,386 cells, 7,165.2 um2; setup +5.8 ps SS; hold +2.1 ps SS, +2.0 ps FF
   * - detailed routing
     - 06:12:33
     - 2:22:35
     - 2:11:00
     - 0 router violations after 14 iterations; on the flow's extraction with ``scan_en`` free, setup -21.1 ps SS
       (TNS -954.5 ps), +269.4 ps FF; hold -0.9 ps SS, -5.6 ps FF (TNS -80.7 ps)

Every figure above is R5's (record "Release run of release 1.1 (run R5)"). The clock tree stage's
``optimize_mirroring`` gave an HPWL of 309,235.7 um after it, which is R3's result, where R4 and R5 gave 309,235.5
and the base build 309,235.3. Detailed routing nevertheless read the course of R1, R3, R4 and R5, iteration for
iteration::

    R6  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0

The base build took another course from the clock tree on (22 iterations to 0 violations, setup -22.5 ps SS before
closure), so trial X3's ECO 1 stage started from a 1.0 database that is not R5's or R6's.

The router reported 1:24:22 elapsed and 8:31:47 of processor time, with a peak of 21.7 GB. The stages ran slower
than R5's while CI and trial X3 shared the machine.

Closure stage, final stage and GDS of release 1.0
-------------------------------------------------

The closure stage printed R5's lines, round for round, and its two full routings took R5's iterations, count for
count::

    round 1  17528 3062 2558 376 195 93 88 88 12 9 5 5 1 1 0
    round 2  17093 3192 2699 406 150 78 22 21 21 0

    eco: round 1, before, worst slack ss setup 6.0 ps, ss hold -0.9 ps, ff setup 383.6 ps, ff hold -3.0 ps, 14 slew violations
    eco: round 2, before, worst slack ss setup 16.4 ps, ss hold 22.6 ps, ff setup 383.3 ps, ff hold 3.6 ps, 1 slew violations
    eco: round 3, before, worst slack ss setup 9.2 ps, ss hold 21.8 ps, ff setup 383.3 ps, ff hold 4.3 ps, 0 slew violations

The stage wrote its database at 08:28:45, the final stage ``6_final.odb`` at 08:32:10 and the GDS at 08:33:26,
4:43:28 from the start (R5 4:57:16). The final stage's report equals R5's figures: 116,973 cells with fill, setup
-3.8 ps at SS on ``scan_en`` paths (TNS -52.4 ps; sign-off times ``scan_en`` in ``shift``), +294.7 ps at FF; hold
+21.8 ps SS, +4.3 ps FF; mean register arrival of ``core_clk`` 481.0 ps SS and 289.8 ps FF, of ``cfg_clk`` 498.6
and 291.1 ps. From 08:33, ``make signoff`` runs release 1.0's sign-off beside the ECO 1 stage and the project's
checks on the 1.0 layout.

End of the first part
---------------------

The first part ran on after release 1.0's GDS until 10:08:09, 6:18:11 from the start. Release 1.0's sign-off and
ECO 1's stage, sign-off and checks passed, each sign-off with R5's recorded figures; ``--record`` rewrote the 1.0 and ECO 1 rows of
``runs/signoff.csv`` with R5's values, so those rows did not change. ECO 2's stage then ran on ECO 1's database and
wrote its GDS, and its sign-off failed 13 checks on two causes:

* ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``, ``macros``,
  ``power`` and ``ir``: "there is no file build/twinspot_dof_eco2/src/rtl/dof_clock_gate.sv", "... src/tb/
  twinspot_dof_tb.sv" and "files.synth: there is no file build/twinspot_dof_eco2/1_synth.v". The ECO 2 stage takes
  its patch points from the delta synthesis and needs neither the level's patched sources nor their synthesis, so
  ``make signoff`` never built them; ``goals`` failed with them, since the bench measured no
  ``bench_tile_cycles``. The project's power run on the ECO 2 layout failed on the missing bench too
  (``power-ratios-eco2``: "Cannot find file containing module: ... src/tb/twinspot_dof_tb.sv").
* ``grid``: "1850 supply pins are on no net of their kind", the cause that trial X3 found and commit 3a40180 mends
  (record "ECO 2: pixel ports held low in a core reset (trials X0a to X4)", section "Sign-off of X3's ECO 2
  layout").

``make signoff`` ended with ``16 passed, 0 open, 2 failed``, rc 2. Commit 2deee7c makes the ECO 2 level's GDS
target build its patched sources and their synthesis, and names each ECO level's patched bench as a prerequisite
of its power run.

Second part
-----------

At 14:35:04 the clone was fast-forwarded to commit 2deee7c and ``make signoff RECORD=1`` was started again in the
same build folder. Release 1.0's stages were not redone, since no input of theirs had changed; 3a40180's change to
``flow/eco1.tcl`` is an input of both ECO stages, which ran again. Beside the run, only a count of trial X4's supply
pins (4 seconds, at 14:35) ran on the machine until its end, and the hand-off views after it.

* Release 1.0's sign-off ran again from 14:35 to 15:13 and passed; its recorded figures equal the first part's.
* ECO 1's stage ran from 14:35 to 15:17:44 and printed R5's lines, apart from their times, with one router violation after
  the first attempt and none after the repair round. Its final database has the bytes of the first part's, so its
  GDS was not rewritten. Its sign-off (to 15:52) and checks passed, with the recorded figures of R5.
* ECO 2's stage ran from 15:17:44. Its lines::

    eco: 16 cells added by the patch
    eco: 17 cells swept
    eco: 16 windows of 6.0 um, 922 fill cells cleared
    eco: 0 cells of the released database moved
    eco: 46 touched nets, wires cleared on 21
    eco route: 53074 nets held as FIXED wiring (53143 entries), 115 to route (69 released), in 37 s
    eco route: 0 router violations left after 16 iterations, no held net changed, no routed net within 0.5 um of a held special net

  with nine hold cells on the changed flop inputs of ``u_input``. The first routing attempt met no DRT-1231 and
  left no violation, so no repair round ran. The final database was written at 15:42:35, the GDS at 15:44:06 and
  the level's synthesis (46,702 cells) at 15:45:57.
* ECO 2's sign-off ran from 15:46 to 16:24:47 at ``-j 4``, beside the project's checks on the ECO 1 and ECO 2
  layouts.

The final stage's report of ECO 2, on the flow's extraction with ``scan_en`` free: 116,954 cells with fill, setup
-5.5 ps at SS on ``scan_en`` paths (TNS -93.6 ps, as ECO 1's final report; sign-off times ``scan_en`` in
``shift``), +292.8 ps at FF; hold +21.8 ps SS, +4.3 ps FF. The four pixel ports' output delay paths at SS have
+344.2 ps (``pix_in_ready``), +323.6 ps (``pix_out_valid``), +324.1 ps (``pix_out_first``) and +342.9 ps
(``pix_out_last``).

Verdicts
--------

``make signoff`` ended at 16:24:56, 1:49:52 after the second part's start and 8:08:03 of run time in the two parts.
The second part's lines::

    signoff: gds passed
    signoff: signoff-run: the sign-off tool says: SIGNOFF PASS twinspot_dof: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: signoff-run passed
    signoff: eco1-gds passed
    signoff: signoff-run-eco1: the sign-off tool says: SIGNOFF PASS twinspot_dof_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    signoff: signoff-run-eco1 passed
    signoff: eco2-gds passed
    signoff: signoff-run-eco2: the sign-off tool says: SIGNOFF PASS twinspot_dof_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    signoff: signoff-run-eco2 passed
    signoff: scan-shift-final passed
    signoff: reset-xcheck-final passed
    signoff: report-final passed
    signoff: power-ratios-final passed
    signoff: scan-shift-eco1 passed
    signoff: reset-xcheck-eco1 passed
    signoff: report-eco1 passed
    signoff: power-ratios-eco1 passed
    signoff: scan-shift-eco2 passed
    signoff: reset-xcheck-eco2 passed
    signoff: report-eco2 passed
    signoff: power-ratios-eco2 passed
    18 passed, 0 open, 0 failed

``record`` is not applicable at each level because each run wrote its figures (``--record``). The 1.0 and ECO 1
rows of ``runs/signoff.csv`` kept their values, and the ECO 2 level's 20 rows are new and come from this run.
``lock`` is not applicable because the clone stands outside the project's home folder; CI runs it in the working
checkout. ``make signoff`` runs sign-off without ``--release``; a run with the release bars was not made. The
tool's notes on the ECO 2 level give mutants 90.0% and 95.0% and coverage 100% by the main bench alone.

Sign-off of the ECO 2 level, mode by mode and corner by corner (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, TT, FF
     - hold SS, TT, FF
     - output setup SS, TT, FF
     - output hold SS, TT, FF
   * - ``func``
     - +9.2, +326.0, +392.5
     - +21.8, +11.8, +3.5
     - +296.6, +388.1, +439.0
     - +87.3, +57.1, +39.4
   * - ``shift``
     - +678.8, +832.2, +920.6
     - +21.8, +11.8, +3.5
     - +7,029.8, +7,166.4, +7,231.5
     - +87.3, +57.1, +39.4

Clock skew 74.3 ps; port-register skew at SS 35.8 ps for ``core_clk`` (bar 62.5) and 12.3 ps for ``cfg_clk`` (bar
125); mean register arrival at SS, TT and FF 481.9, 358.8 and 290.3 ps for ``core_clk`` and 497.8, 367.0 and 290.7
ps for ``cfg_clk``; clock-pin slew 44.0 ps at TT; worst slew 278.5 ps at SS with 0 pins over; IR drop 1.30% on VDD
(9.12 mV) and 1.22% on VSS (8.51 mV); power 43.2 mW; 0 routing violations, opens and shorts; 0 DRC markers judged
in the 56 windows that the tool drew; frozen 11 of 11 against the ECO 1 database (0 changes to ports, pins, pin
order, outline, placement, clock tree and V7, M8, V8, M9); goals 6 of 6: 512 cycles per tile (at most 520), die
25,922 um2 (at most 25,922), 25 cells added (at most 30), 17 removed (at most 40), 0 moved (at most 0), 130 nets
rerouted (at most 150).

The project's checks on the ECO 2 layout passed: scan shift (``PASS 6_final.v, 16 chains, 5832 flops, longest 587,
1238 shift cycles``), the four-state reset check (17,348 samples, 0 unknown, 128 output beats), the final report
(52,495 standard cells, SLVT 7.24%, 99.43% of flops gated, west region 57.46%) and both power ratios: full load
11.74 mW, quarter load 4.65 mW (39.61%, limit 40%), idle 0.7465 mW (6.36%, limit 15%), from the routed netlist with
its SPEF at TT, every pin annotated; SRAM estimates 9.42, 3.14 and 1.03 mW.

Hand-off views
--------------

``make handoff`` ran in the clone after ``make signoff``, from 16:25 to 16:32, and wrote release 1.2's views from
the ECO 2 level's final database. Every read-back passed::

    handoff check: build/twinspot_dof_eco2/handoff/twinspot_dof.lef: 227.502 x 113.940 um as the die, 879 signal pins on their edges and layers, VDD and VSS on M9, M1 to M7 blocked over the core
    handoff check: build/twinspot_dof_eco2/handoff/twinspot_dof.v: 52503 cells linked at SS, 879 ports, no tap, decap or filler
    handoff check: build/twinspot_dof_eco2/handoff/twinspot_dof_ss.lib: pix_in_ready, pix_out_valid, pix_out_first, pix_out_last are timed from the rising edge of core_clk alone
    handoff check: build/twinspot_dof_eco2/handoff/twinspot_dof_ff.lib: pix_in_ready, pix_out_valid, pix_out_first, pix_out_last are timed from the rising edge of core_clk alone
    handoff check: build/twinspot_dof_eco2/handoff/twinspot_dof_func.sdc: read with no message, clocks cfg_clk, core_clk
    handoff check: build/twinspot_dof_eco2/handoff/twinspot_dof_ff.spef: every loaded net annotated, 543 drivers without a load and without parasitics

with both timing models' 879 ports and directions, ``axi_awready`` and ``axi_wready`` timed from the rising edge of
``cfg_clk`` alone in both, the ``shift`` SDC read with no message, the SS and TT SPEF as the FF one, and the GDS
equal to the level's (``cmp``). Each timing model was written in a session of its own, one corner each. The
picture at the head of the README is the level's GDS drawn by ``flow/layout_image.py`` (the command of ``make
eco2-layout-image``), run in the clone at 16:27.
