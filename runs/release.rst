Release run (run R1)
====================

Run R1 is ``make signoff RECORD=1`` in a clean clone of commit 0856b4a with an empty build folder, started at
22:20:25 UTC on 2026-12-26 at 12 threads. It is the release run of release 1.0. The commit's stage inputs are
those of runs F6b and F8: every commit after e8f85c4 changed only the pending list, records and the README.

This session's machine was slower than the last one. The stages through global route took 48 minutes (F6: 25) and
detailed routing 110 (F8: 40), although the router read the same violations in each iteration.

Stages through detailed routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - figures from the stage's report
   * - synthesis
     - 22:22:01
     - 46,661 cells, 5,902.7 um2
   * - global placement
     - 22:33:16
     - west region 52.5%, north band 31.7%
   * - placement
     - 22:36:27
     - 48,674 cells, 6,650.1 um2; setup +5.4 ps at SS; west region 55.3%, north band 35.0%, east region 55.3%
   * - clock tree
     - 22:48:09
     - 52,032 cells, 7,214.7 um2; setup +14.8 ps SS; hold +11.4 ps SS, +2.9 ps FF; hold cells 28 scan link,
       297 port, 0 between the clocks, 1,471 functional
   * - global route
     - 23:08:48
     - 52,386 cells, 7,165.2 um2; setup +5.8 ps SS; hold +2.1 ps SS, +2.0 ps FF; no overflow (13.61% of the
       resources); hold cells 52, 413, 0, 1,555
   * - detailed route
     - 01:04:27
     - 0 router violations after 14 iterations; on the flow's extraction with ``scan_en`` free, setup -21.1 ps SS
       (``scan_en`` paths, TNS -954.5 ps), hold -0.9 ps SS, -5.6 ps FF (TNS -80.7 ps)

Every stage report through global route equals those of F6 and F8 line for line. Detailed routing read, iteration
for iteration, what F5 and F8 had read, and its stage report equals theirs::

    R1  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0

The router reported 1:50:12 elapsed and 9:20:44 of processor time, with a peak of 22.5 GB. Its first iteration took
13:41 on 12 threads; the later ones, with a few hundred violations or fewer, ran on two or three threads for 2 to 10
minutes each.

ECO stage
---------

The ECO's lines::

    eco: round 1, before, worst slack ss setup 6.0 ps, ss hold -0.9 ps, ff setup 383.6 ps, ff hold -3.0 ps, 14 slew violations
    eco: round 1, 90 new or changed cells, wires cleared on 88 of 175 nets
    eco: round 1, wires cleared on 52991 more nets, routed again from the guides
    eco: round 1, 0 router violations
    eco: round 2, before, worst slack ss setup 16.4 ps, ss hold 22.6 ps, ff setup 383.3 ps, ff hold 3.6 ps, 1 slew violations
    eco: round 2, 8 new or changed cells, wires cleared on 8 of 16 nets
    eco: round 2, wires cleared on 53150 more nets, routed again from the guides

Round 1 read and changed what F8's first round had (and F5's): slew repair inserted 34 buffers on 33 nets and
resized two cells, setup repair changed the threshold voltage of one cell, and hold repair inserted 45 buffers for
76 endpoints. Its full routing took 15 iterations and 1:23:50 on the router's clock, with a peak of 23.5 GB::

    round 1  17528 3062 2558 376 195 93 88 88 12 9 5 5 1 1 0

Its last violations were five spacing faults and a short between signal wires and the M3 and M4 rails near
(91.9, 94.5) um, which the stubborn-tile passes cleared. As in F6b, one slew pin appeared on the new routes, so a
second round ran: slew repair at its 15% margin buffered 4 nets and hold repair inserted 4 buffers.
