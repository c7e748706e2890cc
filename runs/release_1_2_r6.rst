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
