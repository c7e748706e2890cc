ECO 1: registered write readies (runs A1 to A3, E1, E1b, H1 to H3 and E1c)
==========================================================================

ECO 1 makes release 1.1 from the release 1.0 database. Every run here started from run R1's final database (the
release run of release 1.0, record "Release run"), copied into a cache folder, so the 1.0 stages were not built
again. The patched RTL was synthesized with the release's script and compared with R1's synthesized netlist.

Patch points
------------

The comparison's lines::

    eco_patch: 13690 shared endpoints compared: 145 cec, 75 different, 510 exhaustive, 12960 structure; 2 new, 0 gone
    eco_patch: 77 patch points, 1 new flops, 127 gates, 35147 released nets reusable, script build/twinspot_dof_eco1/patch.tcl

Of the 13,690 endpoints that both netlists have, 12,960 have the same structure. The RTL change renumbers the
synthesizer's internal names in every module, so ABC mapped parts of ``dof_coef``, ``dof_output``,
``dof_transpose``, ``dof_sequencer`` and one column lane differently: 510 such endpoints were proved equal by
simulating every pattern of their cut points and 145 (up to 84 cut points, mostly the coefficient unit's products)
by ABC's ``&cec`` on a miter. A first version that proved them with Yosys's ``equiv_simple -undef`` called 50 of 80
equal endpoints unproven, because x-propagation through differently mapped gates differs, and plain SAT did not
finish on the products. The 75 endpoints that differ are exactly those that the plan names:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - patch point
     - count
   * - enables of the register-write clock gates of ``dof_regs``
     - 70
   * - next state of ``write_response``, ``bresp_error`` and ``commit_request``
     - 3
   * - ports ``axi_awready`` and ``axi_wready``
     - 2
   * - new flop ``write_ready`` (clock and next state)
     - 2 new

The patch copies 127 gates and reuses the outputs of 15 gates of the 1.0 netlist that have the same structure, parts
of the address decode of ``dof_regs`` among them. Its other inputs are flop outputs and 12 input ports, taken after
their port buffers. The sweep then removes 127 cells: 124 synthesized gates of the 1.0 write decode and 3 hold cells
in their cones. In the second line, "released" names the 1.0 netlist.

Routing the touched nets
------------------------

The touched nets are the patch's new nets, the nets that gained or lost a pin, the ``cfg_clk`` leaf and the scan
enable branch of the new flop. Each trial below routed them in a session read from the patched DEF, with the other
nets held as special wires.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - trial
     - nets routed
     - iterations
     - router violations by iteration
   * - A1
     - 169 touched
     - 12
     - 893, 375, 296, 134, 93, 90, 89, 89, 52, 46, 45, 45, 40
   * - A2
     - 169 touched and 579 held signal nets within 0.3 um of A1's violations, on any layer
     - stopped
     - 4818, 1917, 2116
   * - A3
     - 169 touched and 133 held signal nets that cross a new cell on M1 to M3
     - stopped
     - 1396, 368, 257, 99, 91, 84

In A1 the 40 violations left were 38 shorts and 2 spacing faults, 35 of them on M2, in two groups: at the new
cells' pins (x 115 to 135 um, y 105 to 112 um in the north band) and at the clock-gate enables of the table entries
(x 95 to 100 um). Every short was between a net being routed and a held one, for example::

    violation type: Short
        srcs: net:eco1_net_59 net:net7949
        bbox = (116.2030, 110.0340) - (116.3390, 110.0520) on Layer M2

The new cells were legalized into rows whose fill had been taken out, under wires that the 1.0 routing had laid
over that fill. With those wires held, a new cell's M1 pins had no free M2 track above them, and the router could
only short. Releasing every net near the violations (A2) broke far more wiring than it freed. A3 releases only the
nets whose M1 to M3 shapes cross a new cell's outline, and it fell faster than A1 for the first iterations; it was
stopped at its sixth iteration to make room for the run below, which uses its method.

Run E1 is the ECO stage with A3's method and the hold cells below, at 14 threads: 316 nets routed (173 touched
and 143 released), 52,864 held as 1,995,350 special shapes::

    1501, 335, 298, 146, 72, 70, 62, 62, 25, 25, 25, 17, 16, 16, 15, 15, 12

It ended with 12 violations after 16 iterations. The stage's make recipe then stopped in the splice, whose name
lookup missed nets that a session read from DEF writes with escaped brackets. The splice was mended, and the
remaining steps were run by hand with the commands that the recipe now has. The repair pass on the spliced DEF
routed again the nets that the report names and the held signal nets within 0.3 um of each violation, on its layer
and the two on either side (173 nets), with the rest held. It started from 2,194 violations and stood at 856, 897
and 706 after three iterations, when it was stopped, so the final database was read from the first routing with
its 12 violations. The recipe runs the repair pass to its 12th iteration and keeps it only if it leaves fewer.

A trial of plain ``detailed_route`` on the patched database, with every other net keeping its wires (trial C),
assigned tracks to 372,488 wire pieces, as a routing of the whole design does, and its first iteration ran at the
pace of a full routing, which is what the 1.0 closure stage does in each round. It was stopped in its first
iteration. No trial met DRT-1231.

Hold of the patch
-----------------

Trial D extracted A1's layout and timed it in the flow's view with ``scan_en`` low: setup in ``func`` was that of
R1 (+9.2 ps at SS on ``core_clk``, and +753.5 ps on ``cfg_clk``), and hold failed only on the patch, at FF::

    u_regs.write_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  329.3  311.4  -17.9 (VIOLATED)
    u_regs.bresp_error$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  329.6  314.5  -15.0 (VIOLATED)

The new flop's clock arrived at 541.5 ps at SS, 83 ps after the earliest ``cfg_clk`` flop, because it was placed
by the mean of its pins, away from its clock leaf. It now starts on its
chain neighbour ``write_response``, which shares its leaf, and the ECO puts a hold cell (``HB4xp67``) on each
changed flop input that has less than 15 ps of hold on estimated wires. In run E1 that gave one each on
``bresp_error`` (-19.2 ps before), ``commit_request`` (3.6), ``write_response`` (2.4) and ``write_ready``
(-23.3).

Sign-off of run E1
------------------

``signoff run signoff/twinspot_dof_eco1.toml -j 4`` on E1's layout took 43 minutes::

    SIGNOFF FAIL twinspot_dof_eco1 (not signed off): 23 passed; failed: frozen, routing, drc, lvs, electrical, goals, record; not applicable: antenna, rebuilt, levels, faults

Equivalence with the resynthesized patched RTL passed (6 of 6 items), as did gate-level simulation of both netlists
(24 of 24), the bench (16 of 16, 512 cycles per tile), coverage, mutants (30 of 30 and 20 of 20 with the power
testbench), slack (36 of 36), clocks, crossings, placement, grid, power and IR drop. The failures:

* routing, drc and lvs: the routing left 155 rule violations, 50 DRC markers and 8 shorts, each on a routed net, at
  the new cells and the clock-gate enables, for example ``routing shorts fail 8 shorts: _33158_ to eco1_net_40 on
  M2 at 96.687 106.029 um``. R1 had none.
* electrical: ``4 ports meet logic with no buffer or pad between: axi_awaddr[2], axi_awaddr[3], axi_wstrb[2],
  axi_wstrb[3]``. On these four ports the 1.0 flow kept a buffer that synthesis had put there
  (``u_regs.cell_1316`` on ``axi_awaddr[2]``), and the patch took the port's own net for the gates that read the
  port, because it followed only buffers named as the flow's port and hold buffers. The ECO stage now follows any
  port buffer. Its patch session alone was run again with the fix (trial E1b): each of the four port nets then
  connects only its pin and its buffer, the sweep removed 125 cells (the synthesized buffers of ``axi_wstrb[2]``
  and ``axi_wstrb[3]``, which E1's sweep had removed, stay), and the hold step put cells on three flop inputs. The
  frozen exceptions now list E1b's removed cells. Routing and sign-off of that patch were not run.
* frozen: ``frozen.except names that match no change: u_regs.eco1_*``. New cells need no exception, and the entry
  is gone. ``signoff run signoff/twinspot_dof_eco1.toml --only frozen,goals`` on E1's layout then passed frozen.
  Every kind that the table keeps passed: no 1.0 cell moved, 127 removed and 1 clock sink added, as excepted, with
  pins, pin order, outline, ports and the supply layers unchanged.
* goals: ``nets_rerouted: 438 (at most 400)``. 316 nets were routed, and sign-off counts 122 more as changed,
  which was not traced.
* record: ``runs/signoff.csv`` has no row for the level, which the release run of release 1.1 is to write.

The project's checks on E1's layout passed: the scan shift simulation (``PASS 6_final.v, 16 chains, 5832 flops,
longest 587``, chain 15 one flop longer), the four-state reset check, the final report (west region 57.46%) and both
power ratios.

E1 and E1c against R1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off unless named)
     - R1, release 1.0
     - E1, ECO 1
     - E1c, ECO 1
   * - setup at SS, ``func``
     - +9.2 ps
     - +9.2 ps
     - +9.2 ps
   * - setup at TT, FF, ``func``
     - +321.3, +383.3 ps
     - not kept
     - +321.6, +393.2 ps
   * - hold at SS, TT, FF, ``func`` and ``shift`` alike
     - +21.8, +11.8, +4.0 ps
     - +21.8, +11.8, +1.9 ps
     - +21.8, +11.8, +1.9 ps
   * - setup in ``shift`` at SS, TT, FF
     - +677.9, +831.9, +920.2 ps
     - +678.7, +832.3, +920.8 ps
     - +678.8, +832.5, +920.7 ps
   * - clock skew
     - 76.9 ps
     - 77.1 ps
     - 76.9 ps
   * - mean register arrival at SS and FF, ``core_clk``
     - 481.0, 289.8 ps
     - not kept
     - 481.5, 290.0 ps
   * - mean register arrival at SS and FF, ``cfg_clk``
     - 498.6, 291.1 ps
     - not kept
     - 497.8, 290.7 ps
   * - port skew at SS
     - 35.9 ps
     - 35.8 ps
     - 36.0 ps
   * - clock-pin slew
     - 44.0 ps
     - 44.0 ps
     - 44.0 ps
   * - power in the workload window at TT
     - 43.2 mW
     - 43.2 mW
     - 43.2 mW
   * - full, quarter and idle standard-cell power (project's script)
     - 11.74, 4.65, 0.747 mW
     - 11.74, 4.65, 0.746 mW
     - 11.74, 4.65, 0.746 mW
   * - quarter-load and idle ratios
     - 39.61%, 6.36%
     - 39.61%, 6.36%
     - 39.61%, 6.36%
   * - IR drop, VDD
     - 1.30%
     - 1.30%
     - 1.30%
   * - placed standard cells
     - 52,481
     - 52,486
     - 52,487
   * - cells added, removed, moved
     - 
     - 132, 127, 0
     - 131, 125, 0
   * - nets rerouted
     - 
     - 438
     - 437
   * - router violations, DRC markers, LVS shorts
     - 0, 0, 0
     - 155, 50, 8
     - 0, 0, 0

The worst hold path at FF is the same in all three, ``pix_out_ready`` to ``u_output.pix_out_valid``, in the east
region far from the change, and it lost 2.1 ps in E1 and E1c alike. Its cells and nets are the same in R1 and E1c;
what moved is the port's budget. Sign-off counts an input's delay from the register at the mean clock arrival,
and its FF timing report names that register as the budget's reference pin: ``u_through.stage_1_data[17]`` in R1,
``lane_1.u_row_lane_1.channels[2].u_forward.y[5]`` in E1c. The mean ``core_clk`` arrival at FF moved from 289.8 to
290.0 ps, the reference changed to a register whose early clock arrives 1.9 ps sooner (266.9 against 269.0 ps in
the hold path), and the port's data reaches the flop 1.9 ps sooner. Why the mean moved by 0.2 ps was not traced:
the ECO adds no ``core_clk`` sink, and the load that the path report shows on the ``core_clk`` port is 9.03 fF in
E1c against 8.81 fF in R1. New wires beside ``core_clk`` tree nets in the north band would add such load; that was
not checked. E1's sign-off folder was emptied by E1c's, so E1's figures that this record did not copy are not
kept. The new flop's clock arrives 12 ps after the mean of the ``cfg_clk`` port registers at SS
(E1), within the bar of 125 ps.

Why sign-off read what the router did not
-----------------------------------------

E1's router left 12 violations, and sign-off read 155. Every one of the 155 is between a routed net and a held one
(121 corner spacing on M2 to M5, 18 end-of-line keep-out, 4 end-of-line spacing, 9 shorts, 2 metal spacing and one
cut spacing). A probe ran the router's own checker, ``drt::check_drc``, over the ECO window (x 84 to 140 um, y 88 to
116 um) on two views of the same wiring: E1's routing session, with the held nets as special wires, read 18
markers; E1's final DEF, with every net an ordinary net, read 167. The router does not judge corner spacing or
end-of-line rules between its wires and special wires, so it routed against the held nets blind to those rules.
The sign-off tool's closing notes describe the special-wire holding for an ECO from another kit (sky130hd).

The router's source gives another way to hold them: it never rips up a net whose wiring is FIXED, and while any
FIXED net is present its first iterations route only the nets that have no wires. A FIXED net stays an ordinary
net, so every rule is judged against it.

Trials H1 to H3 (FIXED holding)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - trial
     - what was held and routed
     - result
   * - H1
     - E1's spliced layout with its 316 routed nets keeping their wires, every other net FIXED, to repair them
     - stopped at once with ``[ERROR DRT-0626] Guide loading failed`` after ``Number of guides: 0``: the global
       router skips nets that have wires, and the router repairs only nets with guides
   * - H2
     - E1b's patch, its 170 touched nets and the 145 held nets that cross a new cell routed, all 52,866 other
       nets FIXED, 7 threads
     - 1,418 violations after the first iteration, which took 12 minutes 36 seconds and 20 GB; stopped in its
       second iteration for its speed
   * - H3
     - as H2, with the 46,083 held nets that have no shape within 3 um of a routed net's guide made special and
       the other 6,783 held nets FIXED
     - 1418, 91, 34, 1, 1, 1, 1, 1, 1, 1: one short left after 16 iterations (21 minutes 45 seconds, 14.2 GB at
       most), no held net's wiring changed

H3's first iteration equals H2's (1,418 violations), and took 8 minutes 19 seconds. The violation left::

    violation type: Short
        srcs: net:eco1_net_114 net:net5143
        bbox = (92.2770, 98.3680) - (92.4350, 98.4000) on Layer M6

``flow/eco1_route.py`` now routes this way (commit 8213ff6), and its repair pass routes again the signal nets that
the report names, held ones among them, with the rest held the same way.

Run E1c
-------

Run E1c (called E2 in the messages of commits da61eff and ad585b4) is ``make eco1 eco1-gds NUM_THREADS=7`` at
commit 8213ff6 on R1's database. Its patch session's lines are E1b's, and its patched DEF equals E1b's line for
line (apart from the header)::

    eco: 128 cells added by the patch
    eco: 125 cells swept
    eco: window 113.821 103.383 135.441 113.97 um, 635 fill cells cleared
    eco: hold cell u_regs.eco1_hold_08326 on u_regs.bresp_error$_SDFFE_PN0P_/D, -19.5 ps before
    eco: hold cell u_regs.eco1_hold_18327 on u_regs.write_response$_SDFFE_PN0P_/D, 2.1 ps before
    eco: hold cell u_regs.eco1_hold_28328 on u_regs.write_ready$_SDFF_PN0_/D, -23.0 ps before
    eco: 0 cells of the 1.0 database moved
    eco: 170 touched nets, wires cleared on 39

Its routing wrote a DEF that equals H3's line for line (both at 7 threads), and the repair pass routed the two
nets of the short::

    eco route: 52866 nets held as FIXED wiring (53011 entries), 315 to route (145 released), in 48 s
    eco route: 0 guides of held nets dropped; 6783 held nets within 3.0 um of a routed guide stay FIXED, 46083 become special wires
    eco route: 1 router violations left after 16 iterations, no held net changed
    eco route: 53179 nets held as FIXED wiring (53179 entries), 2 to route (0 released), in 26 s
    eco route: 0 guides of held nets dropped; 3983 held nets within 3.0 um of a routed guide stay FIXED, 49196 become special wires
    eco route: 0 router violations left after 16 iterations, no held net changed

The repair pass read 58, 14, 5, 3, 3, 1, 1 and then 0 violations, in 17 minutes 26 seconds. The stage ran from
15:50 to 16:47 UTC. The flow's own final report, with ``scan_en`` free, read setup -5.5 ps at SS on ``scan_en``
paths (R1's final report read -3.8 ps on the same kind of path, and sign-off times ``scan_en`` in the ``shift``
mode), and hold +21.8 ps at SS and +4.3 ps at FF.

The routing step's comparison of the held nets was run once on a bad input (probe Q1): E1c's spliced DEF with
one routed net, ``eco1_net_114``, routed again for two iterations at 3 threads, and ``ECO_CHECK_PROBE=1``, which
takes one held FIXED net's wires off after routing. The step failed as it must, with exit status 1::

    eco route: probe: the wires of held net _27849_ were taken off after routing
    eco route: FAIL 1 held nets changed their wiring: _27849_

After E1c the step gained a second check: a routed shape must keep 0.5 um from every held net that was made
special, on its layer, since the router does not judge every rule against special wires. E1c's routing predates
it. The same test, run afterwards by a one-off script that is not committed on E1c's two routed DEFs (in which the
far held nets are the special nets), found no routed net within 0.5 um of one: 315 routed nets against 46,083
special held nets, and 2 against 49,196 in the repair pass. The step's own check was run once on a bad input
(probe Q2, as Q1 with ``ECO_CHECK_PROBE=2``, which lays a copy of a routed shape into a held special net after
routing) and failed, with exit status 1; it named no other routed net::

    eco route: probe: a copy of a shape of routed net eco1_net_114 was laid into held special net _00001_
    eco route: FAIL 1 routed nets come within 0.5 um of a held special net: eco1_net_114 by _00001_
    eco route: FAIL 1 held nets changed their wiring: _00001_

Sign-off of run E1c
-------------------

``signoff run signoff/twinspot_dof_eco1.toml -j 8`` on E1c's layout, at commit da61eff, took 25 minutes::

    SIGNOFF OPEN twinspot_dof_eco1 (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults

Every check passed but ``record``: routing (0 rule violations), drc (0 markers), lvs, electrical (the port buffers
included), frozen (11 of 11), goals (6 of 6: 131 cells added, 125 removed, 0 moved, 437 nets rerouted), equiv,
gatesim, bench, coverage, mutants, slack, clocks, power and IR drop. ``record`` is open because
``runs/signoff.csv`` has no row for the level: the release run writes it. The goal of nets rerouted was raised from
400 to 480 before this run, with its reason in the configuration: sign-off counts a removed net as rerouted,
which the first figure left out (E1's 438 were 179 changed, 132 new and 127 removed nets, read by comparing the
start and final DEF that the frozen check writes). The project's checks on E1c's layout passed: scan shift
(``PASS 6_final.v, 16 chains, 5832 flops, longest 587, 1238 shift cycles``), the four-state reset check, the final
report (west region 57.46%) and both power ratios (39.61% and 6.36%). ``make handoff`` on E1c built the views and
passed every read-back.

.. figure:: eco1_window.png
   :width: 100%

   Run E1c's final layout, x 84 to 140 um and y 88 to 114 um of the north band, drawn by ``make eco1-picture``: the
   316 nets that the ECO routed, by layer (M2 blue, M3 green, M4 red, M5 purple, M6 brown, M7 pink), over every
   held net's wiring in light grey, with the 131 added cells in orange and the other cells' outlines in grey. The
   new write decode sits in the north-east of the window. The wires that leave it go to the clock gates of
   ``dof_regs`` across the band (the 70 write-gate enables) or belong to the held nets that crossed a new cell and
   were routed again; the picture does not tell the two apart.

DRT-1231
--------

No ECO 1 trial met DRT-1231. Trial D1 looked for it where it was met: in the 1.0 closure stage's first round,
routed incrementally as in run F6's first attempt (record "Sixth full pass and the release run"). Unlike the other
runs of this record, D1 started from run R3's routed database (record "Release runs of release 1.1"), whose
every figure through detailed routing equals R1's.

Trial D1 (``flow/drt1231_trial.tcl``, commit 56e65a0, 4 threads, 22:01 to 23:00 UTC on 2026-12-27) makes the
round's edits as ``flow/eco.tcl`` does, and then routes only the nets whose wires the round cleared, every other
net keeping its wires. Its edits equal R3's and R1's first round::

    trial: 0 scan links with a hold buffer
    trial: 0 through-bus repeaters set to BUFx2_ASAP7_75t_R
    legalization: 90 new or changed cells, 52383 locked
    trial: 90 new or changed cells, wires cleared on 88 of 175 nets
    trial: the router finished without DRT-1231

The router's violations after each iteration were 583, 36, 25 and 0 (four iterations, 43 minutes 43 seconds, 2:43:31
of processor time, a peak of 20.6 GB). R1's stage routed the whole design again for the same round: 15 iterations
and 1:23:50 at 12 threads. So with R3's routing, routing only what the round touched is clean, and DRT-1231 belongs
to F6's routing, not to the round's edits.

``flow/drt1231_timing.tcl`` extracted D1's routed database as the stage does and printed the stage's reading
(4 threads, 23:29 to 23:32 UTC)::

    timing: after routing the touched nets only, worst slack ss setup 14.7 ps, ss hold 22.1 ps, ff setup 383.3 ps, ff hold 4.1 ps, 0 slew violations

R1's stage read after the same round's full routing::

    eco: round 2, before, worst slack ss setup 16.4 ps, ss hold 22.6 ps, ff setup 383.3 ps, ff hold 3.6 ps, 1 slew violations

and ran a second round, with another full routing, for that slew pin. On D1's wires no miss is left, so the stage
would have ended after its first round. These are the flow's readings, not sign-off's; D1's layout was not signed
off.

Where the router stops with it, read in OpenROAD's public source (``FlexDR.cpp`` and ``FlexDR_init.cpp`` of a
recent version; the installed build's own source was not read):
``FlexDR::main`` turns the first three iterations (tiles of 7 global-routing cells from cells 0, -2 and -5) into
``RipUpMode::INCR`` when any net has wires. In that mode ``FlexDRWorker::initNets_searchRepair`` takes as a worker's
terminals the pins on which a kept via or cut wire end of the net lies inside the worker's route box, and
``initNet_term_helper`` stops with DRT-1231 when none of that pin's access points, in the pin's pattern, lies in the
route box.

F6's pin, ``u_regs.g_table[10].g_entry[3].entry[1]$_DFF_P_/SE``, traced on D1's edited database with
``flow/drt1231_trace.py``: the cell is an ``SDFHx1_ASAP7_75t_L`` at (86.562, 103.680) um, R0, not changed by the
round; the net ``net7926`` keeps its wires. The pin is an M2 bar from x 86.773 to 87.791 um with an M1 stub at each
end, and the east stub (x 87.768 to 87.812, y 103.707 to 103.880) crosses the global-routing cell line x = 87.780
(line 154) and y = 103.740 (line 182). Both lines are multiples of 7, so they are tile edges of the first iteration.
Every access point that the database keeps for this master pin, in any pattern, falls at x 87.777 or less on this
pin, so the tile east of x = 87.780 holds pin metal but no access point. In R3's routing the net reaches the pin
through a via at (87.741, 103.725), in the tile that holds the preferred access point (87.777, 103.725), and D1 did
not stop. F6 stopped on this pin; its routing took another course
(record "Sixth full pass and the release run") and its database is gone, so where F6 laid this net's via was not
read.

Trial D2 put that cause to the test on the same pin. ``flow/drt1231_scan_probe.py`` wrote a copy of D1's edited
database with one VIA12 added to ``net7926`` at (87.795, 103.716) um, on the pin's east M1 stub, east of the tile
edge, and ``flow/drt1231_route.tcl`` routed that copy as D1 routed the original (8 threads, from about 23:08 to 23:19 UTC). The
router stopped in its first iteration with F6's line::

    [ERROR DRT-1231] Pin u_regs.g_table\[10\].g_entry\[3\].entry\[1\]$_DFF_P_/SE does not have access point
    route: the router stopped with DRT-1231 on u_regs.g_table\[10\].g_entry\[3\].entry\[1\]$_DFF_P_/SE

So the cause is traced to the pin and its access points: incremental routing stops with DRT-1231 when a kept via of
a net lies on its pin's metal in a worker tile of the first iterations that holds none of the pin's access points.
This pin's east stub is such a place for the first iteration's tiling. Where F6's routing had put ``net7926``'s
via, and why its router had laid a via off the access points, was not read, since F6's database is gone; D2 shows
that such a via gives F6's stop, and D1 that R3's routing has none.

``flow/drt1231_scan.py`` lists, over a whole database, the kept vias and cut wire ends on a pin of their own net
that lie in a tile holding none of that pin's access points (in any pattern; the bindings do not give the pattern's
own points, so a via that only another pattern's point covers is missed). On D1's edited database, at the three
tilings of the first iterations (cells 0, -2 and -5) and at tiles of one cell, it found no such via; it found 6, 2
and 2 cut wire ends at the three tilings (29 at one cell). D1 did not stop on any of them, so those cut ends did not stop
the router. On D2's copy it found the one added via and the same 6 cut ends. The scan is no proof that a routing
is free of the stop: it misses a via that only another pattern's access point covers, and it was run on no other
routed database.

What this leaves: the 1.0 closure stage keeps its full routing in each round, since release 1.1 does not change
the 1.0 flow, and F6 shows that incremental routing can stop on a routing that took another course. D1 shows that
on R1's course the incremental routing takes about half the time at a third of the threads, and leaves no miss for
a second round. The ECO 1 stage
routes only what it touched, holds every other net as FIXED wiring, and met no DRT-1231 in any trial.

What failed or was not run
--------------------------

* Release 1.1 is not signed off: its release run, one ``make signoff RECORD=1`` from a clean checkout with an empty
  build folder, takes about 7 hours 20 minutes here and does not fit in a session. Runs R2 and R3 did not finish
  (record "Release runs of release 1.1"); this record has no result of either.
* DRT-1231 is traced to a via on a pin's metal in a tile without the pin's access points and reproduced on F6's pin
  (D2), but F6's own via was not read: F6's database is gone.
* E1c ran on R1's database, and its sign-off reads the ECO level open on ``record`` alone.
* E1's routing was not clean (155 rule violations), for the cause above; A1, A2, A3 and E1's repair pass, all with
  special-wire holding, did not clear it.
