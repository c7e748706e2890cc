Release runs of release 1.1 (runs R2 to R4)
===========================================

Release 1.1 is declared only by one ``make signoff RECORD=1`` from a clean checkout with an empty build folder
that gives ``SIGNOFF PASS`` for ``twinspot_dof`` and ``twinspot_dof_eco1`` with the project's checks passed on
both final layouts. None of the runs below finished, so release 1.1 is not declared, and this record gives
no sign-off figure of release 1.1. The release run that finished is R5 (record "Release run of release 1.1 (run
R5)").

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

Run R4
------

Run R4 is ``make signoff RECORD=1`` in a clean clone of commit d492957 with an empty build folder, at 12 threads,
started at 00:15:03 UTC on 2026-12-28 on a machine of R3's kind (15 cores of an Intel Xeon at 2.00 GHz, 47 GB).
From 9ee1730 to d492957 the commits added the DRT-1231 trial scripts and changed records and the README; no stage
of either level changed. It was started to measure this session's machine before deciding whether the release run
could end inside the session, and to see again where two runs of one commit part.

.. list-table::
   :header-rows: 1

   * - stage
     - R4 database written
     - from the start, R4
     - from the start, R3
     - R4 against R3
   * - synthesis
     - 00:16:48 (netlist)
     - 1:45
     - 1:30
     - netlist equal byte for byte
   * - floorplan
     - 00:18:26
     - 3:23
     - 2:59
     - database equal byte for byte
   * - global placement
     - 00:28:58
     - 13:55
     - 13:54
     - database equal byte for byte
   * - placement
     - 00:32:29
     - 17:26
     - 17:24
     - database equal byte for byte
   * - clock tree, first step
     - 00:33:45
     - 18:42
     - 18:48
     - database equal byte for byte
   * - clock tree
     - 00:44:06
     - 29:03
     - 28:12
     - netlist (``4_cts.v``) and every report equal; the database differs in the orientation of two cells
       (below)
   * - global route
     - 01:04:25
     - 49:22
     - 47:49
     - every report equal; instances and nets equal by content (flow/odb_compare.py); the stage's first global
       routing not: its log reads 714,422 M2 resources where R3's read 714,420, and 428,338 vias where R3's
       read 428,335. Its last global routing reads the same in both (435,214 vias)
   * - detailed routing
     - 02:33:25
     - 2:18:22
     - 2:25:00
     - the same 14 iterations with every count equal (below); stage reports equal; instances and nets equal by
       content

The router's violations after each iteration::

    R4  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0
    R3  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0

The router reported 1:24:45 elapsed (R3 1:31:57) and 8:04:34 of processor time, with a peak of 21.7 GB. From
00:46 to 01:13 trial M1 (below) ran beside R4 at 4 threads, which is why R4's clock tree and global route stages
ended a minute or two later than R3's.

R4 reached the end of detailed routing at R3's pace, 2 hours 18 minutes in. At R1's times for the rest (the
closure stage 186 minutes, the final stage and GDS 8, then the ECO stage about 57 and the ECO level's sign-off
about 40), the release run would end about 7 hours 10 minutes after its start, more than a session here allows
(six hours to landing). R4 was stopped at 02:38:03, in the closure stage's first round, after its edits (90 new or
changed cells, as in R1 and R3). It gives no sign-off figure.

Where two runs of one commit first part (trial M1)
--------------------------------------------------

R3 and R4 wrote equal databases, byte for byte, up to the clock tree's first step. The clock tree stage's
database is the first that differs: its netlist and every report are equal, and flow/odb_compare.py reads every
instance and net equal but for the orientation of two cells::

    u_coef.cell_1964                   INVx1_ASAP7_75t_R   at (24.840, 46.980)   R3 R0     R4 MY
    u_coef.pixel_color[18]$_DFF_P_     SDFHx1_ASAP7_75t_L  at (24.300, 74.790)   R3 R180   R4 MX

The two logs (917 lines each) differ in one line, the last but one: the HPWL after ``optimize_mirroring``, the
step's last command that changes the design. It mirrored 19,666 cells in both runs, from 314,944.6 um of HPWL, to
309,235.7 um in R3 and 309,235.5 um in R4. Each of the two cells is mirrored in one run and not in the other, and
every line that the step printed before the command is equal.

Trial M1 (commit 30177b5's ``flow/repeat_trial_cts.tcl``, 4 threads) ran the clock tree stage's second step on a
copy of R4's ``4_1_tree.odb`` and wrote the database just before ``optimize_mirroring`` as well. Its final database
equals R3's byte for byte. On its pre-mirroring database, ``flow/repeat_trial_mirror.tcl`` then ran
``optimize_mirroring`` alone, each time in a fresh session at one thread:

* four sessions that read the database first (the script before its seed option, with the same commands): each
  wrote R3's database, byte for byte;
* twelve sessions that first took 4,000 blocks of memory of random sizes and gave back a random half, with seeds
  1 to 12, so that the database's objects lie elsewhere in the heap: seeds 1, 2, 3, 6 and 8 wrote R3's database
  and seeds 4, 5, 7, 9, 10, 11 and 12 wrote R4's, each byte for byte (HPWL after 309,235.7 and 309,235.5 um).
  Byte-for-byte equality was read with ``md5sum``, and equality by content with flow/odb_compare.py (commit
  54a5b86's form, which only adds a message for a missing file to the one that first read these databases).

A first form of the seed option gave each block back right after taking it; with seeds 1 to 4 it wrote R3's
database each time. The heap hands such a block straight back to the next request, so that form hardly moved the
design's objects, and it was replaced by the one above.

The same database and the same command thus give either run's result, depending only on where the session's
memory puts the design's objects. In the tool's public source (``OptimizeMirroring`` in the detailed placer), the
command keeps one box per net in a hash map keyed by the net's address, lists the nets in that map's order, sorts
them by HPWL with an unstable sort, and then takes or rejects each cell's mirror in turn, so that the order of
nets of equal HPWL, and with it some choices, follows the addresses. That reading is how the result above comes
about; the trial shows the dependence, not the line of code.

Within one session the heap depends on what the session did before, and the flow's stages run multi-threaded repairs
before they mirror, so a run can differ from another from the first ``optimize_mirroring`` whose choices the heap
decides: here the clock tree stage. Runs F6, F7 and F8 (record "Sixth full pass and the release run") first differed
in the placement stage, which also ends with ``optimize_mirroring``; whether that command is where they parted was
not read, since their databases are gone. In R4 the difference did not last: by the end of the global route stage
both cells were in their rows' orientation again in both runs (which of the stage's commands set it was not traced),
so the global route databases hold equal instances. The stage's first global routing had read the two orientations
and differs by three vias; its last one, and detailed routing's course, are equal. Whether the different courses of
runs F6 and R2 came from this command was not traced.

Trial M2 routed R4's global route database again with the flow's own detailed routing step
(``flow/detail_route.tcl`` of commit b8a7d5f, which no commit since R4's has changed), at 12 threads in a fresh
session, from 02:39 to 04:16 UTC, partly beside a CI run at 3 threads. The router read R4's 14 iterations count for
count (17675 ... 21 0) in 1:28:17, and the stage wrote a database, DEF and netlist equal to R4's byte for byte,
every report equal, and a SPEF that differs from R4's only in its ``*DATE`` line. On equal input at the pinned
thread count, detailed routing thus repeated exactly, in this one repetition. R3's routed database, whose global
route database differs from R4's (above), differs from both.

Release 1.1 keeps release 1.0's flow unchanged, so the flow still runs ``optimize_mirroring``; taking it out, or
running it where its choices do not depend on the heap, would change the 1.0 database. The cause is written down
here and listed as open.

Why the release cannot finish in a session here
-----------------------------------------------

``make signoff`` builds release 1.0 to its GDS, then runs release 1.0's sign-off (``-j 4``) beside the ECO 1
stage and the 1.0 project checks, and after the ECO stage the ECO level's sign-off (``-j 4``) beside the ECO
level's checks. At the pace of R1, R3 and R4 this takes 7 hours 10 to 20 minutes:

* release 1.0 to its GDS: 5 hours 58 minutes in R1 (stages through global route 48 minutes, detailed routing 116,
  the closure stage 186 with its two full routings, the final stage and GDS 8); R3 and R4 were 19 and 27
  minutes faster in detailed routing;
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

* None of R2, R3 and R4 reached sign-off, the ECO 1 stage or the project's checks; no row of
  ``runs/signoff.csv`` comes from them.
* R3's databases were not compared with R1's byte for byte (R1's build folder is gone).
* R4's routed database was compared with R3's by its instances and nets, not by its wires; the two files differ
  by 4 bytes in size.
* Trial M2 is one repetition of detailed routing; whether the router repeats at other thread counts, or on the
  closure stage's routings, was not tried.
* Trial M1's pre-mirroring database was not compared with R3's or R4's (neither run wrote one); the equal logs up
  to ``optimize_mirroring`` and M1's final database, equal to R3's, are what ties it to them.
