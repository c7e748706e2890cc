Runs
====

Each run below took the full design (``LANES = 2``) as far as the stage named. Timing is setup in ``func`` at SS
with ideal clocks until the clock tree exists, and hold is at FF. Area is the placed standard-cell area, with the
core's size. The records beside this table give the tool's lines, the diagnosis and the fix.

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

Empty cells are figures that the stage does not give. F2 is the first run that finished detailed routing. G4 and F1 are read from their stage reports, and G5's runs from the same report procedures in scratch
sessions.
G2's timing figures come from the repair log before the final route, and G3's from the stage report on the fresh
routes.
