Release runs of release 1.1 (runs R2 and R3)
============================================

Release 1.1 is declared only by one ``make signoff RECORD=1`` from a clean checkout with an empty build folder
that gives ``SIGNOFF PASS`` for ``twinspot_dof`` and ``twinspot_dof_eco1`` with the project's checks passed on
both final layouts. Neither run below finished, so release 1.1 is not declared, and this record gives no
sign-off figure of release 1.1.

Run R2
------

Run R2 was ``make signoff RECORD=1`` in a clean clone of commit ad585b4 with an empty build folder, at 12
threads, started at 17:17 UTC on 2026-12-27. It reached global route at about 18:30. Its detailed routing
took run F6's course rather than R1's; the violations after each iteration, as read at 19:14::

    R2  17762 3491 3094 672 253 184 161 132 110 110 49
    F6  17762 3491 3094 672 253 184 161 132 110 110 49 33 18 14 14 13 13 13 9 9 8 8 0
    R1  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0

The machine stopped at about 19:25, in R2's detailed routing, and the next session's machine was another one:
its cache folder was empty, so nothing of R2's build folder remained and R2 could not be resumed.

Run R3
------

Run R3 is ``make signoff RECORD=1`` in a clean clone of commit 9ee1730 with an empty build folder, at 12
threads, started at 19:25:28 UTC on 2026-12-27 on that new machine (15 cores, 47 GB). From ad585b4 to 9ee1730 the
commits changed the ECO 1 routing step's checks (``flow/eco1_route.py``), added ``make eco1-picture``, corrected a
comment of the ECO level's configuration, and changed records, documents and the README; no stage of release
1.0 changed.

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - figures from the stage's report
   * - synthesis
     - 19:26:58
     - 46,661 cells, 5,902.7 um2
   * - global placement
     - 19:39:22
     - west region 52.5%, north band 31.7%
   * - placement
     - 19:42:52
     - 48,674 cells, 6,650.1 um2; setup +5.4 ps at SS; west region 55.3%, north band 35.0%, east region 55.3%
   * - clock tree
     - 19:53:40
     - 52,032 cells, 7,214.7 um2; setup +14.8 ps SS; hold +11.4 ps SS, +2.9 ps FF; hold cells 28 scan link,
       297 port, 0 between the clocks, 1,471 functional
   * - global route
     - 20:13:17
     - 52,386 cells, 7,165.2 um2; setup +5.8 ps SS; hold +2.1 ps SS, +2.0 ps FF; no overflow (13.61% of the
       resources); hold cells 52, 413, 0, 1,555

Each of these figures equals R1's (record "Release run"), and each stage ended within two minutes of R1's time
from the start (global route 47 minutes 49 seconds in, R1 48 minutes 23 seconds): this machine runs the flow at
R1's pace.

Detailed routing wrote its database at 21:50:28. It read, iteration for iteration, what R1 had read, and its stage
report equals R1's (setup -21.1 ps at SS on the flow's extraction with ``scan_en`` free, all on ``scan_en`` paths,
TNS -954.5 ps; hold -0.9 ps SS, -5.6 ps FF, TNS -80.7 ps)::

    R3  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0
    R1  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0

The router reported 1:31:57 elapsed (R1 1:50:12) and 8:37:55 of processor time, with a peak of 21.5 GB (R1 22.5).

The closure stage's first round printed R1's lines::

    eco: round 1, before, worst slack ss setup 6.0 ps, ss hold -0.9 ps, ff setup 383.6 ps, ff hold -3.0 ps, 14 slew violations
    eco: 0 scan links with a hold buffer
    eco: round 1, 0 through-bus repeaters set to BUFx2_ASAP7_75t_R
    eco: round 1, 90 new or changed cells, wires cleared on 88 of 175 nets
    eco: round 1, wires cleared on 52991 more nets, routed again from the guides

and its full routing's first iteration left 17,528 violations, as R1's did. R3 was stopped at 22:25:30, three hours
in, during that routing's second iteration. By then it could no longer end inside the session (below), and trial
D1 (record "ECO 1", section DRT-1231) needed the memory: the two routers held 22.6 and 19.4 GB of the machine's
47 GB, with 6 GB free. So R3 gives no sign-off figure. What it shows is that on this machine, at 12 threads from an
empty build folder, the flow repeated R1 figure for figure through detailed routing and the closure stage's first
edits, as F8 had repeated F5. Whether its databases equal R1's byte for byte was not checked: R1's build folder is
gone with its machine.

Why the release cannot finish in a session here
-----------------------------------------------

``make signoff`` builds release 1.0 to its GDS, then runs release 1.0's sign-off (``-j 4``) beside the ECO 1
stage and the 1.0 project checks, and after the ECO stage the ECO level's sign-off (``-j 4``) beside the ECO
level's checks. At the pace of R1 and R3 this takes about 7 hours 20 minutes:

* release 1.0 to its GDS: 5 hours 58 minutes in R1 (stages through global route 48 minutes, detailed routing 116,
  the closure stage 186 with its two full routings, the final stage and GDS 8); R3 was 19 minutes faster in
  detailed routing;
* the ECO 1 stage: 57 minutes in run E1c, at 7 threads;
* the ECO level's sign-off: 25 minutes in E1c at ``-j 8``, and about 40 at ``-j 4``, as release 1.0's took 41
  minutes in R1.

A session here lasts at most eight hours and lands within six, and a stop ends every run, so the release run
cannot end inside one. Most of the time is release 1.0's flow, which release 1.1 keeps unchanged so that ``make``
rebuilds the 1.0 database: its closure stage routes the whole design again in each of its two rounds (DRT-1231,
record "ECO 1").

Trial D1 (record "ECO 1", section DRT-1231) routed R3's first closure round with only the nets that the round
touched and finished clean in 44 minutes at 4 threads, where R1's stage took 84 minutes at 12 threads to route
the whole design again for the same round. A closure stage that routes incrementally and routes everything again
only on DRT-1231 would be a change to release 1.0's flow, which release 1.1 keeps unchanged; it was not tried, and
no release-run time is claimed for it.

What was not run
----------------

* Neither run reached sign-off, the ECO 1 stage or the project's checks; no row of ``runs/signoff.csv`` comes from
  them.
* R3's databases were not compared with R1's byte for byte (R1's build folder is gone).
