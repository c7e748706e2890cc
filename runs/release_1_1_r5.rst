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
