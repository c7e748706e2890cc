Runs
====

Each run below took the full design (``LANES = 2``) as far as the stage named. Timing is setup in ``func`` at SS
with ideal clocks until the clock tree exists, and hold is at FF. Area is the placed standard-cell area, with the
core's size. The records beside this table give the tool's lines, the diagnosis and the fix.

Run R5 is the release run of release 1.1 (record "Release run of release 1.1 (run R5)"), and run R6
that of release 1.2 (record "Release run of release 1.2 (run R6)"). The trials of ECO 2, X0a to X4, come between (record "ECO 2: pixel ports held low in a core reset (trials X0a to X4)").

The trial scripts that the records name as ``flow/drt1231_*``, ``flow/repeat_trial_*`` and ``flow/odb_compare.py``
were moved to ``trials/`` after commit ed855b4. No stage reads that folder (see its README).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1
     - 259049b
     - synthesis at ``LANES`` 2 and 1
     - 
     - 
     - 
     - 
     - 
     - 5,897 and 4,057 um2
     - "Synthesis at LANES = 2 and LANES = 1"
   * - P1
     - none (flow not yet committed)
     - placement
     - -207.6 ps
     - -3,202.4 ps
     - not read
     - not read
     - 
     - 6,614 um2 in 218.97 x 109.62 um
     - "Placement at 800 MHz"
   * - P2
     - none (flow not yet committed)
     - placement
     - 7.6 ps
     - 0
     - not read
     - not read
     - 
     - 6,618 um2 in 218.97 x 109.62 um
     - "Placement at 800 MHz"
   * - P3
     - 259049b, before the routing layers moved to the floorplan
     - placement, trial global route
     - 7.2 ps
     - 0
     - -13.5 ps before hold repair
     - 0
     - 
     - 6,608 um2 in 218.86 x 109.62 um
     - "Placement at 800 MHz"
   * - P4
     - cc98e54, the CI script on a clean clone
     - placement
     - 7.7 ps
     - 0
     - not read
     - not read
     - 
     - 6,606 um2 in 218.86 x 109.62 um
     - "Placement at 800 MHz"
   * - C1
     - the commit that adds the clock tree stage, on the placement of 07:56
     - clock tree
     - 9.9 ps
     - 0
     - 3.4 ps
     - 
     - 
     - 7,447 um2
     - "Clock tree and global route, first attempt"
   * - G1
     - as C1
     - global route
     - -158.7 ps
     - -2,572.8 ps
     - -202.2 ps
     - 0
     - 
     - 7,535 um2
     - "Clock tree and global route, first attempt"
   * - C2
     - 3e48ef8, on P4's placement in the working checkout
     - clock tree with balanced groups
     - 4.7 ps
     - 0
     - -1.1 ps
     - 
     - 
     - 7,560 um2
     - "Clock tree and global route, first attempt"
   * - G2
     - 3e48ef8 and ffb3588, on C2's database
     - global route, stopped in the incremental route after repair
     - +10.1 ps in the repair log
     - not read
     - -10.4 ps in the repair log (RSZ-0064)
     - 0 before repair
     - 
     - not read
     - "Clock tree and global route, first attempt"
   * - G3
     - 58bd486, a clean clone, and 4be111e for detailed routing
     - global route with balancing, repair and a fresh route, then detailed routing stopped in its second iteration
     - -40.8 ps (from ``scan_en``, held low in ``func`` by sign-off)
     - -187.5 ps
     - -72.2 ps
     - 0
     - 28,792 router violations after the first iteration
     - 7,662 um2
     - "Clock tree and global route, first attempt"
   * - G4
     - working change on 04e3286, not committed, on G3's tree database
     - global route with the repairs routed incrementally
     - -168.9 ps
     - -670.3 ps
     - -64.9 ps
     - 0
     - 
     - 7,662 um2
     - "Clock tree and global route, first attempt"
   * - G5c, G5, G5b
     - scratch sessions on G4's placement, not committed
     - fresh global route at layer adjustment 0.15, 0 and 0 (clocks on M2-M7)
     - -52.5, -11.4 and -16.7 ps
     - -856.5, -252.2 and -353.2 ps
     - -79.3, -4.8 and -26.0 ps
     - 0
     - 
     - 7,662 um2
     - "Clock tree and global route, first attempt"
   * - F1
     - a clean clone with an empty build folder: 04e3286 to the tree, d1fd4f9 from global routing on
     - ``make signoff RECORD=1``: global route, then detailed routing, stopped in its eighth iteration
     - -46.6 ps at global route (from ``scan_en``, held low in ``func`` by sign-off)
     - -4,764.4 ps at global route
     - -3.9 ps at global route
     - 0
     - 8,696 router violations after the seventh iteration
     - 7,639 um2
     - "First full pass (run F1)"
   * - C3
     - scratch session on F1's tree database; hold buffers free, as committed in 467a446
     - clock tree, second step
     - 3.5 ps
     - 0
     - -19.9 ps
     - 
     - 
     - 7,367 um2
     - "Clock tree and global route, first attempt"
   * - P5, C4
     - scratch sessions on F1's netlist, commit 42e54a1
     - placement with partial blockages, then the clock tree
     - 18.4 ps placed, 7.2 ps at the tree
     - 0
     - -45.9 ps at the tree; +5.0 ps after a second round of hold repair
     - 0 (trial route at placement)
     - 
     - 6,610 um2 placed, 7,337 um2 at the tree
     - "Placement at 800 MHz", "Clock tree and global route, first attempt"
   * - F2
     - a clean clone of 0d93b4f with an empty build folder
     - ``make signoff RECORD=1``: GDS, sign-off run (``SIGNOFF FAIL``), the project's checks on the final layout
     - +15.3 ps (sign-off, SS)
     - 0
     - -11.9 ps (sign-off, FF; 19 endpoints, 16 of them port paths)
     - 0
     - 0 router violations; DRC 0 in the windows checked
     - 7,434 um2
     - "Second full pass (run F2)"
   * - F2b
     - a35ecb3's configuration and pending list, on F2's build folder
     - ``signoff run`` alone: ``SIGNOFF OPEN``, 26 passed, open slack and electrical
     - +15.3 ps (SS)
     - 0
     - -11.9 ps (FF)
     - 
     - DRC 0 in the windows checked
     - 7,434 um2
     - "Second full pass (run F2)"
   * - E1
     - scratch session on F2's routed database, the ECO script of the next commit
     - ECO: hold repair on extracted wires, routed again
     - +15.3 ps (flow)
     - 0
     - -3.1 ps (flow, FF)
     - 
     - 0 router violations
     - 
     - "Second full pass (run F2)"
   * - S-E1
     - E1's ECO database, this session's sign-off configuration
     - ``signoff run --only slack,electrical``
     - +15.3 ps (SS)
     - 0
     - +4.4 ps (all modes and corners passed)
     - 
     - 
     - 
     - "Third full pass (run F3)"
   * - T1
     - scratch session, commit 916ba7d with the flow changes of ab6210f to b477de6, without the north band's units
     - placement
     - +16.2 ps
     - 0
     - 
     - 
     - 
     - 6,667 um2
     - "Third full pass (run F3)"
   * - T3
     - scratch session, commit 916ba7d with the flow of 9e30257
     - global route
     - +8.5 ps
     - 0
     - +0.4 ps (flow, FF)
     - 0
     - 
     - 7,200 um2
     - "Third full pass (run F3)"
   * - E2
     - scratch session on F2's routed database, the ECO script of 43fc5ac at a 5% slew margin
     - ECO, three rounds
     - +14.9 ps (flow)
     - 0
     - +5.1 ps (flow, FF, ``scan_en`` low and high)
     - 
     - 0 slew violations after round 3
     - 
     - "Third full pass (run F3)"
   * - S-E2
     - E2's ECO database, this session's sign-off configuration
     - ``signoff run --only slack,electrical``: slack passed, electrical failed on the port buffers only
     - +14.9 ps (SS)
     - 0
     - +5.1 ps (all modes and corners passed)
     - 
     - 
     - 
     - "Third full pass (run F3)"
   * - F3
     - a clean clone of b7f50ee, fast-forwarded to c94298e before the ECO stage
     - ``make signoff RECORD=1``; in detailed routing at 9 violations after 33 iterations when the pass landed
     - +6.2 ps at global route
     - 0
     - +1.9 ps at global route (flow, FF)
     - 0
     - see the record
     - 7,269 um2 at global route
     - "Third full pass (run F3)"
   * - T4
     - scratch session on F3's netlist and floorplan, placement padding for ``dof_input``
     - placement, equal to F3's (the padding did not take hold)
     - +14.2 ps
     - 0
     - 
     - 
     - 
     - 6,661 um2
     - "Third full pass (run F3)"
   * - T5, T6, T7
     - scratch sessions on c3a97fb's flow with one change each
     - placement (T5, T6); F4's placement with port buffers moved onto their pins (T7)
     - 
     - 
     - 
     - 
     - 
     - 
     - "Fourth and fifth full passes (runs F4 and F5)"
   * - F4
     - a clean clone of 9b95f18
     - ``make signoff RECORD=1``; stopped in detailed routing at 836 violations after 10 iterations
     - +0.4 ps at global route
     - 0
     - -11.8 ps at global route (flow, FF)
     - 0
     - 836 router violations after 10 iterations
     - 
     - "Fourth and fifth full passes (runs F4 and F5)"
   * - F5
     - a clean clone of 621499f
     - ``make signoff RECORD=1``; detailed routing to 0 violations, ended by the session's stop in the ECO stage
     - +5.8 ps at global route
     - 0
     - +2.0 ps at global route (flow, FF)
     - 0
     - 0 router violations after 14 iterations
     - 7,165 um2 at global route
     - "Fourth and fifth full passes (runs F4 and F5)"
   * - F6
     - a clean clone of 8935b7e (F5's stage inputs), pulled to ea13a76 and a690c34 for the ECO stage
     - ``make signoff RECORD=1``: ECO with a retry after DRT-1231, sign-off ``SIGNOFF FAIL`` (routing, drc, lvs)
     - +14.3 ps (sign-off, SS)
     - 0
     - +3.7 ps (sign-off; slack passed every item)
     - 0
     - 156 router violations left by the ECO stage; sign-off's routing check failed
     - 7,172 um2
     - "Sixth full pass and the release run (runs F6, F6b, F7 and F8)"
   * - F6b
     - a clean clone of e8f85c4 with F6's stages through detailed routing copied in, pending list of e3bab5f
     - ``make signoff RECORD=1`` from the ECO stage (full routing in each round): see the record
     - see the record
     - 0
     - see the record
     - 0
     - 0 router violations after the ECO stage
     - see the record
     - "Sixth full pass and the release run (runs F6, F6b, F7 and F8)"
   * - F7
     - a clean clone of e8f85c4 with an empty build folder
     - ``make signoff RECORD=1``; stopped in detailed routing's first iteration at 19:43 UTC
     - +5.8 ps at global route
     - 0
     - +2.0 ps at global route (flow, FF)
     - 0
     - 
     - 7,165 um2 at global route
     - "Sixth full pass and the release run (runs F6, F6b, F7 and F8)"
   * - F8
     - a clean clone of 489fb40 with an empty build folder
     - ``make signoff RECORD=1``; routed, in its ECO stage when the pass landed
     - +5.8 ps at global route
     - 0
     - +2.0 ps at global route (flow, FF)
     - 0
     - 0 router violations after 14 iterations
     - 7,165 um2 at global route
     - "Sixth full pass and the release run (runs F6, F6b, F7 and F8)"
   * - R1
     - a clean clone of 0856b4a with an empty build folder
     - ``make signoff RECORD=1``, the release run: ``SIGNOFF PASS``, every project check passed
     - +9.2 ps (sign-off, SS)
     - 0
     - +4.0 ps (sign-off, FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 7,173.7 um2
     - "Release run (run R1)"
   * - A1
     - 0a83720 with a routing script that was not committed, on R1's final database
     - ECO 1 routing trial: the 169 touched nets, every other net held
     - 
     - 
     - 
     - 
     - 40 router violations after 12 iterations
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - A2
     - as A1
     - ECO 1 routing trial: A1's nets and 579 held nets near its violations; stopped
     - 
     - 
     - 
     - 
     - 2,116 router violations after 3 iterations
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - A3
     - a routing script that was not committed, on R1's final database
     - ECO 1 routing trial: the touched nets and 133 held nets that cross the new cells; stopped
     - 
     - 
     - 
     - 
     - 84 router violations after 6 iterations
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - E1
     - 4b79a77 through routing, then the splice, final stage and GDS by hand as in 97ad8a1, on R1's final
       database; sign-off with 97ad8a1's configuration
     - ``make eco1`` and ``make eco1-gds``, then ``signoff run signoff/twinspot_dof_eco1.toml``: ``SIGNOFF FAIL``
       (routing, drc, lvs, electrical, goals, record, and a stale frozen exception)
     - +9.2 ps (sign-off, SS)
     - 0
     - +1.9 ps (sign-off, FF)
     - 
     - 12 router violations; sign-off 155 rule violations, 50 DRC markers, 8 shorts
     - 7,175.0 um2
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - H1
     - 8213ff6's routing script before its commit, on E1's spliced layout
     - ECO 1 repair trial: E1's routed nets keep their wires, every other net FIXED; stopped at once (DRT-0626,
       no guides)
     - 
     - 
     - 
     - 
     - 
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - H2
     - as H1, on E1b's patched layout
     - ECO 1 routing trial: touched nets and 145 held nets that cross new cells, every other net FIXED; stopped
       in its second iteration
     - 
     - 
     - 
     - 
     - 1,418 router violations after the first iteration
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - H3
     - 8213ff6's routing script, on E1b's patched layout
     - ECO 1 routing trial: as H2, held nets far from every routed guide as special wires
     - 
     - 
     - 
     - 
     - 1 router violation after 16 iterations
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - E1c
     - 8213ff6 at 7 threads, on R1's final database; sign-off with da61eff's configuration
     - ``make eco1`` and ``make eco1-gds``, then ``signoff run signoff/twinspot_dof_eco1.toml``: ``SIGNOFF OPEN``,
       29 passed, only ``record`` open; every project check on the layout passed
     - +9.2 ps (sign-off, SS)
     - 0
     - +1.9 ps (sign-off, FF)
     - 
     - 0 router violations, 0 judged DRC markers, LVS clean
     - 7,175.0 um2
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - Q1
     - 0e228d4's routing script before its commit, on E1c's spliced layout
     - probe of the ECO routing step's held-net comparison: one net routed again, one held net's wires taken off
       after routing; the step failed as it must
     - 
     - 
     - 
     - 
     - 
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - Q2
     - 7690ab4's routing script before its commit, on E1c's spliced layout
     - probe of the step's clearance check: a routed shape's copy laid into a held special net; the step failed as
       it must
     - 
     - 
     - 
     - 
     - 
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - R2
     - a clean clone of ad585b4 with an empty build folder, 12 threads
     - ``make signoff RECORD=1``, a release run of release 1.1, started at 17:17 UTC on 2026-12-27; ended in
       detailed routing when its machine stopped, and its build folder was lost with that machine
     - 
     - 
     - 
     - 
     - 49 router violations after 11 iterations, when last read
     - 
     - "Release runs of release 1.1 (runs R2 to R4)"
   * - R3
     - a clean clone of 9ee1730 with an empty build folder, 12 threads
     - ``make signoff RECORD=1``, a release run of release 1.1, started at 19:25 UTC on 2026-12-27; every figure
       equal to R1's through detailed routing and the closure stage's first edits; stopped at 22:25 in that
       stage's first full routing, since it could not end inside the session
     - -21.1 ps after detailed routing (flow, ``scan_en`` free)
     - -954.5 ps
     - -5.6 ps after detailed routing (flow, FF)
     - 0
     - 0 router violations after 14 iterations
     - 7,165.2 um2 at global route
     - "Release runs of release 1.1 (runs R2 to R4)"
   * - R4
     - a clean clone of d492957 with an empty build folder, 12 threads
     - ``make signoff RECORD=1``, a release run of release 1.1, started at 00:15 UTC on 2026-12-28 to measure the
       machine; databases equal to R3's byte for byte through the clock tree's first step, the clock tree's
       database differing in two cells' orientation; detailed routing R3's course; stopped at 02:38 in the closure
       stage's first round, since it could not end inside the session
     - -21.1 ps after detailed routing (flow, ``scan_en`` free)
     - -954.5 ps
     - -5.6 ps after detailed routing (flow, FF)
     - 0
     - 0 router violations after 14 iterations
     - 7,165.2 um2 at global route
     - "Release runs of release 1.1 (runs R2 to R4)"
   * - M1
     - 30177b5's trial scripts, on a copy of R4's ``4_1_tree.odb``, 4 threads, then one thread per session
     - the clock tree stage's second step with its database before ``optimize_mirroring`` (final database equal
       to R3's), and that command alone in 16 fresh sessions with the committed script: R3's result in 9 and
       R4's in 7, by where the session's memory put the design
     - 
     - 
     - 
     - 
     - 
     - 
     - "Release runs of release 1.1 (runs R2 to R4)"
   * - M2
     - the flow's detailed routing step (``flow/detail_route.tcl``, unchanged since d492957) on a copy of R4's
       ``5_1_grt.odb``, 12 threads, fresh session
     - detailed routing again on R4's input: R4's 14 iterations count for count, database, DEF and netlist equal
       to R4's byte for byte, SPEF equal but for its date line
     - -21.1 ps (flow, ``scan_en`` free)
     - -954.5 ps
     - -5.6 ps (flow, FF)
     - 
     - 0 router violations after 14 iterations
     - 
     - "Release runs of release 1.1 (runs R2 to R4)"
   * - B1
     - 915a752 with ``trials/main_bench_probes.patch`` applied to the main bench; ``signoff run
       signoff/twinspot_dof.toml --only design,bench``
     - the gate-cycle and bank-enable checks in the main bench: all 12 runs passed on the RTL, and the design check
       failed (``bench/inside``, 31 binds)
     - 
     - 
     - 
     - 
     - 
     - 
     - verification notes, "Why the main testbench does not carry these checks"
   * - B2
     - 915a752, copies of both levels' sign-off configurations without the extra bench, ``--only
       design,bench,coverage,mutants -j 4``
     - the mutant check by the main bench alone: 27 of 30 and 19 of 20 at 1.0 and at ECO 1, with R1's four
       survivors; design, bench and coverage passed
     - 
     - 
     - 
     - 
     - 
     - 
     - verification notes, "Why the main testbench does not carry these checks"
   * - D1
     - 56e65a0's DRT-1231 trial, on R3's routed database, 4 threads; its wires read by bab1a2c's
       ``flow/drt1231_timing.tcl``
     - the 1.0 closure stage's first round with only its 88 cleared nets routed and every other net keeping its
       wires: no DRT-1231
     - 
     - 
     - 
     - 
     - 0 router violations after 4 iterations (583, 36, 25, 0); flow's reading after extraction setup +14.7 ps SS,
       hold +4.1 ps FF, 0 slew pins
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - D2
     - cfb9496's DRT-1231 probe scripts, on a copy of D1's edited database with one via of ``net7926``
       added on its ``SE`` pin east of a tile edge, 8 threads
     - D1's routing of that copy: the router stopped in its first iteration with DRT-1231 on F6's pin
     - 
     - 
     - 
     - 
     - 
     - 
     - "ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)"
   * - W1
     - 259049b
     - power ratios on P3's synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - "Power ratios on the synthesized netlist"
   * - R5
     - a clean clone of 563b3b3 with an empty build folder, 12 threads
     - ``make signoff RECORD=1``, the release run of release 1.1, 05:41 to 11:48 UTC on 2026-12-28 (6 h 7 min, one
       part): ``SIGNOFF PASS`` for ``twinspot_dof`` and ``twinspot_dof_eco1``, every project check passed on both
       final layouts, ``make handoff`` read back; databases equal to R4's through the clock tree, routed DEF equal to
       R4's
     - +9.2 ps (sign-off, ECO level)
     - 0
     - +1.9 ps (sign-off, ECO level)
     - 0
     - 0 router violations, 0 DRC markers
     - 7,175.0 um2
     - "Release run of release 1.1 (run R5)"
   * - X0a
     - the ECO 2 patch from ECO 1's synthesized netlist, on release 1.0's global-route database of commit 7ec4ba1
     - ECO 2's patch and placement step only: the gate of ``pix_out_first`` read the wrong cell, because ECO 1's
       synthesis renames the gates of every unit
     - 
     - 
     - 
     - 
     - 
     - 
     - "ECO 2: pixel ports held low in a core reset (trials X0a to X4)"
   * - X0
     - the ECO 2 patch from release 1.0's netlist, same database
     - ECO 2's patch and placement step: port gates in the middle of the die, ``pix_out_last`` +90.4 ps on placement
       estimates
     - +39.7 ps (placement estimates, design)
     - 0
     - -1.3 ps (placement estimates, before closure)
     - 
     - 
     - 
     - "ECO 2: pixel ports held low in a core reset (trials X0a to X4)"
   * - X1
     - as X0, with ``ECO_MEAN_PINS=8`` and ``ECO_CELL_WINDOWS=1``
     - ECO 2's patch and placement step: port gates by their ports on taps of the reset's buffer tree, every pixel
       port +297 ps or more on placement estimates
     - +39.7 ps (placement estimates, design)
     - 0
     - -1.3 ps (placement estimates, before closure)
     - 
     - 
     - 
     - "ECO 2: pixel ports held low in a core reset (trials X0a to X4)"
   * - X2
     - ef81b53 with the DRT-1231 retry of 3e773da (then uncommitted), on the routed 1.0 database of commit
       7ec4ba1 before closure, 3 threads
     - ``make eco2`` to the final database: first routing attempt stopped by DRT-1231 on F6's pin, second routed,
       one short left after the single repair pass
     - -22.6 ps (before closure, as the starting database)
     - -1019.1 ps
     - -5.3 ps
     - 
     - 1 router violation
     - 
     - "ECO 2: pixel ports held low in a core reset (trials X0a to X4)"
   * - X3
     - ea6bee8's ECO stages, on the base build's final 1.0 database of commit 7ec4ba1, 3 threads
     - ``make eco2``: ECO 1's stage (DRT-1231 retry, 4 router violations repaired to 0), then ECO 2's (no repair
       needed); sign-off of the ECO 2 layout failed ``grid`` and ``ir``, 1850 supply pins of new cells and fill on
       no net, and ``record`` (no ``--record``), and passed 26 checks
     - +15.1 ps (ECO 2 final)
     - 0
     - +3.0 ps (ECO 2 final)
     - 
     - 0 router violations (both levels)
     - 
     - "ECO 2: pixel ports held low in a core reset (trials X0a to X4)"
   * - X4
     - 3a40180, on X3's ECO 1 database
     - ECO 2's patch and placement step alone, with the grid's connection rules added: 0 of 241,502 supply pins on
       no net (X3: 1,850)
     - 
     - 
     - 
     - 
     - 
     - 
     - "ECO 2: pixel ports held low in a core reset (trials X0a to X4)"
   * - R6
     - a clean clone of 3e773da with an empty build folder, fast-forwarded to 0083865 in the closure stage and to
       2deee7c for the second part, 12 threads
     - ``make signoff RECORD=1``, the release run of release 1.2, in two parts (03:50 to 10:08 and 14:35 to 16:25
       UTC on 2026-12-29): ``SIGNOFF PASS`` at all three levels and the project's 12 checks passed (18 passed, 0
       failed); figures of the ECO 2 level
     - +9.2 ps
     - 0
     - +3.5 ps
     - 
     - 0 router violations, 0 DRC markers
     - 7,175.7 um2
     - "Release run of release 1.2 (run R6)"

Empty cells are figures that the stage does not give. F2 is the first run that finished detailed routing. G4 and F1 are read from their stage reports, and G5's runs from the same report procedures in scratch
sessions.
G2's timing figures come from the repair log before the final route, and G3's from the stage report on the fresh
routes.


CI on a machine of its own
--------------------------

With ``CI=true``, ``.ci/run`` gives the layout stages the flow's pinned 12 threads and runs the placement checks'
bad inputs four at a time; without it, as in a session that runs CI beside its layout runs, 3 threads and one at a
time. One CI run with ``CI=true`` from a clean clone of commit d66c15e, with an empty HOME and nothing else running
on the machine (15 cores of a 2.0 GHz Xeon, 47 GB), from 04:57:32 UTC on 2026-12-28, took 21 minutes 16 seconds:
16 passed, 0 failed. The 20-minute aim is missed by 1 minute 16 seconds. The steps' times, each from its own start:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - time
     - beside
   * - ``synth``
     - 1:38
     - ``model-test`` 0:38, ``function`` 3:48 and ``function-eco1`` 3:46, each at ``-j 4``
   * - ``ci-place`` (floorplan and global placement)
     - 12:28
     - the function checks' last two minutes, ``reset-xcheck`` 0:21 and ``reset-xcheck-faults`` 1:07
   * - ``place``
     - 3:20
     - ``scan-shift-faults`` 3:33
   * - ``scan-shift``
     - 3:50
     - ``early`` 1:43, ``placement-faults`` 1:39, ``check-floorplan`` 0:24, ``report-placement`` 0:06

The longest path is synthesis, global placement, detailed placement and the scan shift simulation (1:38 + 12:28 +
3:20 + 3:50). The function checks took 3:48 against 6:25 beside a routing run, and the placement checks' bad inputs
1:39 against 4:11 one at a time, but neither is on that path. Global placement is the flow's own stage, which release
1.1 keeps unchanged, and the scan shift simulation is one Icarus run of the whole placed netlist.

Moved from the README
---------------------

The sections below are the README's long text as it stood at commit 915a752, moved here when the README was
shortened. They are history: the README gives the current state.

Runs by record
~~~~~~~~~~~~~~

Runs S1, W1, P1 to P5, C2 to C4, G2 to G5, F1, F2, F2b, E1, S-E1, T1, T3, T4, E2, S-E2, F3, T5, T6, T7, F4, F5, F6,
F6b, F7, F8, R1, A1 to A3, E1, H1 to H3, E1c, Q1, Q2, R2, R3, D1, D2, R4, M1 and M2 are recorded in ``runs/``. F7 and F8, `make signoff
RECORD=1` in clean clones of commits e8f85c4 and 489fb40 with empty build folders, ended before sign-off (record
"Sixth full pass and the release run"). Run R1, the release run, is the same in a clean clone of commit 0856b4a. It
ran from 22:20 UTC on 2026-12-26 to 04:59 on 2026-12-27 and gave ``SIGNOFF PASS`` with every project check passed
(record "Release run"). Its power ratios and power groups are in that record and in ``runs/power_groups_r1.txt``.
The ECO 1 trials A1 to A3 and H1 to H3 and runs E1 and E1c started from R1's final database (record "ECO 1"). Runs
R2, R3 and R4, release runs of release 1.1, did not finish (record "Release runs of release 1.1"), trials D1 and D2
routed run R3's first closure round with only its cleared nets, to trace DRT-1231 (record "ECO 1", section
DRT-1231), trial M1 found where R3 and R4 first part, and trial M2 routed R4's global route database again
(record "Release runs of release 1.1", section "Where two runs of one commit first part").

Status in detail
~~~~~~~~~~~~~~~~


Release 1.0 is commit 0856b4a. Its release run R1, one ``make signoff`` from an empty build folder of that commit,
gave ``SIGNOFF PASS`` (27 checks passed) with the scan shift simulation, the four-state reset check, the final report
and both power ratios passed, and ``signoff/pending`` empty. ``make handoff`` on R1's final database wrote every view
and each read-back passed. Release 1.0 is signed off.

Release 1.1 registers the AXI write readies, which release 1.0 drove combinationally from the write valids (the AMBA
AXI protocol specification allows no combinational path from inputs to outputs). It is made as ECO 1 on the 1.0
database, at the level ``twinspot_dof_eco1`` with its own sign-off configuration: the 1.0 RTL, constraints and flow
scripts are unchanged, and the RTL and testbench changes are patches in ``eco/`` that make applies to a copy (record
"ECO 1", plan section "Release 1.1: registered write readies"). Release 1.1 is not declared. Its ECO stage has run
on R1's final database: run E1c (commit 8213ff6, 7 threads) routed the touched nets with every other net held as
FIXED wiring and left no router violation, and sign-off of its layout read `SIGNOFF OPEN twinspot_dof_eco1: 29
passed; open: record``, with every project check passed on the layout. ``record` is open only because
``runs/signoff.csv`` gets the level's row from the release run. That release run, one ``make signoff RECORD=1`` of both
levels from an empty build folder, takes 7 hours 10 to 20 minutes on this kind of machine, which does not fit in one
working session here: a session lasts at most eight hours and lands within six, and a stop ends every run. Release
1.0's stages to its GDS took 5 hours 58 minutes in R1, then the ECO stage (57 minutes in E1c) and the ECO level's
sign-off (25 to 40 minutes) follow, with release 1.0's sign-off beside the ECO stage; most of the time is release
1.0's unchanged flow. Run R2 (commit ad585b4) ended in detailed routing when its machine stopped, and its build
folder did not survive onto the next machine. Run R3 (commit 9ee1730, started at 19:25 UTC on 2026-12-27) repeated
every R1 figure through detailed routing and its closure stage's first edits, at R1's pace, and was stopped three
hours in, since it could not end inside the session and trial D1 needed the memory. Run R4 (commit d492957, started
at 00:15 UTC on 2026-12-28 on a machine of the same kind) measured that machine: it reached the end of
detailed routing 2 hours 18 minutes in with R3's figures, and was stopped in the closure stage (record "Release runs
of release 1.1"). No release 1.1 figure comes from any of the three runs. On a machine as fast as the one that ran
F8, where a full ``make signoff`` of release 1.0 took about 2 hours 40 minutes, the release run would likely fit in a
session (an estimate, not a run); on this kind it does not, so the release is reported blocked on the machine. The
targets table in the README is release 1.0's, from R1. E1c's figures against R1 are in the record "ECO 1", and
``signoff/pending`` is empty.

The outline is fixed at 218.862 x 109.62 um (52% utilization of the synthesized cells and macros, derived in
the plan). The RTL was frozen at commit 3e48ef8 and changed once after the freeze (commit f0bdf1b):
``u_regs.done_seen`` takes the configuration reset, and the three assertions check only once their domain was seen in
reset, so that the reset runs start from random states with every assertion on.

Closed items
~~~~~~~~~~~~


* the specification ("Twinspot-DOF plan", "Twinspot-DOF interface") and the design review table ("Design review")
* the reference model with its tests at the extremes, and the committed generator of the bench's cases
* the whole RTL at full size with ``LANES = 2``, bit-exact against the model in the 12 runs of the top testbench,
  which also pass at ``LANES = 1``; PENDING after a configuration reset is specified and checked by the bench
* sign-off's function checks in CI: ``signoff run signoff/twinspot_dof.toml --only lock,design,bench,mutants,coverage``
  passes (mutants 27 of 30, control 19 of 20, lines and branches 100% with the saturation of DR-13 excluded)
* closure: hold, slew, port buffers, the quarter-load ratio and the west region's density, each met on
  the release run's layout (R1) and before it on F6b's (before-and-after table by class against F2 in the record
  "Sixth full pass and the release run", and R1 against F6b in the record "Release run"). The changes: scan chains
  by clock gate, a buffer by every used port's pin, slew repair 20% under the limit before routing, ``dof_input`` and the
  through-bus's first stage in the north band with the pixel pins over the band's west end, M5 straps clear of the
  region edges, the through-bus repeaters set to ``BUFx2``, and an ECO stage in rounds that repairs slew, setup and
  hold on the extracted wires and routes the design again from the guides
* the power report by group on the final layout (``make power-groups-final``, ``runs/power_groups_r1.txt``)
* hand-off views from ``make handoff``, each read back in a fresh session and shown failing on a broken copy, built
  from R1's final database by that run's own ``make handoff`` (integration notes, Hand-off views)
* release 1.0: the release run R1 from an empty build folder, with the power ratios measured on its
  routed netlist, and the integration notes and design review status brought up to it
* CI with every check kept: 13.4, 13.0, 11.7 and 13.3 minutes on commits 8935b7e, 9398e4d, b3022e3 and e6b6ac4 at
  3 threads on the last session's machine, beside runs F6 and F8

* release 1.1's sources: ``eco/rtl.patch`` adds the ready register, and ``eco/tb.patch`` adds a check that no AXI
  output changes away from a rising edge of ``cfg_clk`` (it fails all 12 runs on the 1.0 RTL) and the handshake,
  back-to-back and reset-sweep cases. All 12 runs pass on the patched copy, with 512 cycles per tile and 100% of its
  lines and branches (verification notes, "Release 1.1 testbench")
* the four mutants that survived release 1.0's bench: the power testbench (``tb/twinspot_dof_power_tb.sv``), an extra
  bench that checks the plan's gate cycles and bank enables, fails on each of them, and with it the mutant check
  catches 30 of 30 and 20 of 20
* the ECO stage (``make eco1``): patch points from a comparison of every endpoint of the two netlists (75 changed and
  2 new of 13,690), the patch and sweep on the 1.0 database, hold cells on the changed flop inputs, and the touched
  nets routed with every other net held as FIXED wiring, which the router neither rips up nor exempts from its
  rules; a held net whose wiring changed fails the stage. Run E1c on R1's database: 0 router violations after a
  repair pass on two nets, and sign-off ``SIGNOFF OPEN`` with only ``record`` open: equivalence with the resynthesized
  patched RTL, gate-level simulation, routing, DRC, LVS, port buffers, slack at every mode and corner (+9.2 ps
  setup at SS, +1.9 ps hold at FF), clocks (skew 76.9 ps), power, IR drop (1.30%), every kind of the frozen table
  (no 1.0 cell moved; pins, outline and clock tree kept but for the new sink) and the goals (131 cells added,
  125 removed, 437 nets rerouted) passed. The scan shift simulation, four-state reset check, final report and both
  power ratios (39.61% and 6.36%, as in R1) passed on its layout, and ``make handoff`` built release 1.1's views from
  it with every read-back passed, the ready ports as clock-to-output arcs among them
* why run E1's routing was not clean: the router does not judge corner-spacing and end-of-line rules against
  special wires, in which E1 held the other nets (its checker read 18 markers in the ECO window on E1's routing
  session and 167 on the same wiring as ordinary nets; sign-off read 155 rule violations)
* the 2.1 ps of FF hold that ``pix_out_ready`` to ``u_output.pix_out_valid`` lost against R1 (E1 and E1c): the port's
  budget counts from the register at the mean ``core_clk`` arrival, which moved by 0.2 ps, and another register became
  the reference (record "ECO 1")
* DRT-1231, traced from the pin and its access points (record "ECO 1", section DRT-1231): incremental routing
  stops with it when a net's kept via lies on its pin's metal in a router tile of the first iterations that holds
  none of that pin's access points. On R3's layout, run F6's pin (``u_regs.g_table[10].g_entry[3].entry[1]$_DFF_P_/SE``)
  has metal east of such a tile edge with no access point there. Trial D1 routed R3's first closure round with only
  its cleared nets and finished clean; trial D2, the same with one via of that pin's net added east of the edge,
  stopped with F6's line on F6's pin. Where F6's own routing had laid that via was not read (its database is gone)
* CI with the ECO level's lock and function checks: 16 passed, 0 failed in 25.8 and 26.9 minutes on commits
  4b79a77 and 97ad8a1 at 3 threads beside run E1, in 26.4 minutes on 06f2afb at 4 threads, in 25.6 minutes
  on ad585b4 at 3 threads beside run R2's first stages, in 20.6 minutes on 96bc483 beside R2's detailed routing,
  and in 21.9, 23.3 and 20.8 minutes on 9ee1730, 7b58bc8 and 279e3d1 on the last session's machine, and in 27.0
  minutes on b8a7d5f at 3 threads beside trial M2's routing at 12 threads on this one

Open items in detail
~~~~~~~~~~~~~~~~~~~~


* release 1.1 is not declared: its release run, one ``make signoff RECORD=1`` of both levels from an empty build
  folder, takes 7 hours 10 to 20 minutes on this kind of machine and cannot end inside a session here. R2 was lost
  with its machine, R3 was stopped three hours in, and R4, on 2026-12-28, kept R3's pace and figures through
  detailed routing and was stopped 2 hours 23 minutes in (record "Release runs of release 1.1"). Until a release
  run records the ECO level's row in ``runs/signoff.csv``, sign-off's ``record`` check of that level fails on any
  other run. The release is reported blocked on that: it needs a machine on which the run ends inside a session,
  or a change to release 1.0's flow, which release 1.1 keeps unchanged
* why the mean ``core_clk`` arrival at FF moved by 0.2 ps in the ECO's layouts, which add no ``core_clk`` sink, was not
  traced
* the goal of nets rerouted was raised from 400 to 480 once sign-off was seen to count removed nets (reason in
  ``signoff/twinspot_dof_eco1.toml``); E1c's 437 sits under the new figure, not under the first
* the extra bench counts for mutants only outside a release, so at ``signoff run --release`` the four former
  survivors count against the main bench again (27 of 30, 19 of 20)
* the 1.0 closure stage still routes the whole design again in each round (84 and 70 minutes in R1), although
  trial D1 routed R3's first round with only its touched nets clean in 44 minutes at 4 threads, and the flow's
  reading of its wires left no miss (setup +14.7 ps SS, hold +4.1 ps FF, 0 slew pins; R1's first round left one
  slew pin and needed a second round). Release 1.1 keeps the 1.0 flow unchanged, so an incremental closure stage
  that routes everything again only on DRT-1231 was not tried in a run
* CI's 20-minute aim: 25.8, 26.9, 26.4, 25.6 and 20.6 minutes on commits 4b79a77, 97ad8a1, 06f2afb, ad585b4 and
  96bc483 on an earlier session's machine (30 on 0856b4a, on R1's), 21.9, 23.3 and 20.8 minutes on 9ee1730, 7b58bc8
  and 279e3d1 on the last session's, and 27.0 on b8a7d5f on this one beside a 12-thread routing, 12 to 16 of them
  in placement
* a full ``make signoff`` of release 1.0 took 6 hours 39 minutes on R1's machine, whose pace the machines of R3 and
  R4 kept (2 hours 40 minutes on an earlier, faster one), mostly in detailed routing (116 minutes in R1, 97 in
  R3, 89 in R4) and the closure stage's two full routings (84 and 70 minutes in R1)
* a run does not repeat exactly at the pinned thread count: from placement on the databases of runs F6, F7 and F8
  differ in their bytes with equal stage reports, and detailed routing took F5's course in F8, R1, R3 and R4 (14
  iterations, every count equal) and another in F6 and R2 (23 in F6). R3 and R4 first part in the clock tree
  stage, in two cells' orientation. Trial M1 traced that to ``optimize_mirroring``, whose choices follow where the
  session's memory puts the design's objects: on one input database it wrote R3's result or R4's by that alone
  (record "Release runs of release 1.1", section "Where two runs of one commit first part"). The flow runs the
  command at the end of placement and of the clock tree stage; it is kept, since removing it changes the 1.0
  database. Trial M2 routed R4's global route database again at 12 threads and wrote R4's routed database byte
  for byte, so detailed routing repeated on equal input in that one repetition. Whether F6's and R2's routing
  course came from ``optimize_mirroring`` was not traced
* the quarter-load ratio of release 1.0 passes by about 0.05 mW of fixed power (39.61% against 40%). The
  through-bus's run from its west-edge pins to its first stage in the north band now costs about what F2's
  inter-stage nets did (power groups in the records of F6b and R1)
* the flow's hold repair leaves ``scan_en`` free, so it also buffers ``scan_en`` paths to ``SE`` pins, which both sign-off
  modes hold constant (F6's first ECO round: its worst hold endpoints were such pins in ``u_regs``); not changed

CI
~~

Each CI step starts as soon as the step that makes its input has passed, and a step whose input failed counts as
failed. The model's tests, the function checks and synthesis start together, the reset checks run on the
synthesized netlist beside placement, the broken scan chains are cut from the global placement's netlist beside
detailed placement, and the checks of the placed design run side by side at the end. The console gives each step's
verdict and time, and ``build/ci`` keeps its log. On a clean clone of commit 0ccae3c, with a layout run sharing the
machine, CI took 24 minutes against 35 before; global placement alone took 12. On commits 43fc5ac and a8965ee, beside run F3's
detailed routing, it took 21.5 and 20.9 minutes (14 passed, 0 failed), and on 9b95f18, beside run F4's tree and global
route, 21.8 minutes (14 passed, 0 failed, global placement at 6 threads), and on b39b546, beside run F5's detailed
routing on 5 cores at 4 threads, 24.2 minutes (14 passed, 0 failed). On the last session's machine, on commit 8935b7e at
3 threads beside run F6's first stages, it took 13.4 minutes (14 passed, 0 failed; global placement 8.3 minutes),
and on 9398e4d, b3022e3 and e6b6ac4, beside run F8, 13.0, 11.7 and 13.3 minutes (14 passed, 0 failed each). On
this session's slower machine, on commit 0856b4a at 3 threads beside run R1's detailed routing, it took 30 minutes
(14 passed, 0 failed; global placement 17 minutes). With the ECO level's function checks added, it took 25.8 and
26.9 minutes on commits 4b79a77 and 97ad8a1 beside run E1 (16 passed, 0 failed each), and 25.6 and 20.6 minutes on ad585b4
and 96bc483 beside run R2 (16 passed, 0 failed each). On the machine of 2026-12-27, on commit 9ee1730 at 3 threads
beside run R3's first stages, it took 21.9 minutes (16 passed, 0 failed; global placement 12.7 minutes), and on
7b58bc8, partly beside trial D2's routing at 8 threads, 23.3 minutes (16 passed, 0 failed), and on 279e3d1 20.8
minutes (16 passed, 0 failed). On the machine of 2026-12-28, on commit b8a7d5f at 3 threads beside trial M2's
detailed routing at 12 threads, it took 27.0 minutes (16 passed, 0 failed; global placement 16.3 minutes). Commits
after b8a7d5f change only records and the README.

The ECO levels are not placed in CI, so CI synthesizes each one (``eco1-synth``, ``eco2-synth``) and runs
``signoff run --early`` on its configuration and netlist (``early-eco1``, ``early-eco2``), beside the 1.0 level's
synthesis. On the machine of the evening of 2026-12-28, ``eco1-synth`` took 1:37 and an early run 1:10, both passing.
In a scratch copy whose ``constraints/func.sdc`` lacked the ``-max`` output delay of ``pix_in_ready``, the steps
``eco-sources``, ``eco2-sources``, ``eco2-synth`` and ``early-eco2`` of ``scripts/ci.sh`` gave::

    FAIL  sdc          20 of 21 items passed, 72 s
            fail output_delay/func: pix_in_ready: set_output_delay lacks -max -fall and -max -rise
    ci: early-eco2 FAILED (exit 2) in 1:13, log build/ci/early-eco2.log
    3 passed, 1 failed

With the two ECO levels' steps, CI took 24.6 minutes (1476 s) on the landing of commit ef81b53, with ``CI=true`` on a
machine of its own, against the 20-minute aim. From commit 9277938 the three levels' function checks run one after
another rather than together, so that global placement shares the cores with one of them at a time, and the scan
shift simulation runs on the global placement's netlist beside detailed placement, which takes it off the longest
path. On commit de4a518 at 3 threads, at the lowest priority beside run R6's clock tree at 12 threads and trial X3
at 3, CI took 25.5 minutes (22 passed, 0 failed; global placement 15.1 minutes, detailed placement 4.0 and the
placement checks' bad inputs 4.4 after it, the scan shift simulation 3.7 beside them). That run does not measure
the aim. On the landing of commit 3a40180, the first with that ordering, CI passed in 1003 seconds (16.7 minutes),
the time that the landing's report gives; the steps' own times from that run were not kept. That meets the
20-minute aim with 3.3 minutes to spare. A run with ``CI=true`` from a clean clone of commit 97cb673, with an empty
HOME and nothing else running, took 1022 seconds (17.0 minutes; 22 passed, 0 failed): synthesis 1:17, global
placement (``ci-place``) 11:03, detailed placement 3:15 and the placement checks' bad inputs 1:27 after it, the
scan shift simulation 3:21 beside them, and the function checks 3:33, 3:06 and 4:03 one after another.

Build folder and repeatability
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/`` is a link to a cache folder in the working checkout and a plain folder elsewhere. Each stage saves its
database and reruns only when the content of its inputs changes. The thread count is pinned (``NUM_THREADS = 12``).
Synthesis, the floorplan and global placement then repeat byte for byte. From placement on, runs F6, F7 and F8 wrote
databases that differ in their bytes while every stage report through global route was equal line for line, and
detailed routing took different courses (run record "Sixth full pass and the release run"). The release run R1's
stage reports equal theirs through global route, and its detailed routing took F8's course. Runs R3 and R4 were
equal byte for byte through the clock tree's first step and first parted at the clock tree stage's
``optimize_mirroring``, whose choices follow the session's memory layout (record "Release runs of release 1.1").
