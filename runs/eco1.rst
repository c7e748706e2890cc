ECO 1: registered write readies (runs A1 to A3, E1 and E1b)
===========================================================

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

E1 against R1
-------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (sign-off unless named)
     - R1, release 1.0
     - E1, ECO 1
   * - setup at SS, ``func``
     - +9.2 ps
     - +9.2 ps
   * - hold at SS, TT, FF
     - +21.8, +11.8, +4.0 ps
     - +21.8, +11.8, +1.9 ps
   * - setup in ``shift`` at SS, TT, FF
     - +677.9, +831.9, +920.2 ps
     - +678.7, +832.3, +920.8 ps
   * - clock skew
     - 76.9 ps
     - 77.1 ps
   * - port skew at SS, ``core_clk`` and ``cfg_clk``
     - 35.9 and 12.0 ps
     - 35.8 and 12.0 ps
   * - clock-pin slew at TT
     - 44.0 ps
     - 44.0 ps
   * - power in the workload window at TT
     - 43.2 mW
     - 43.2 mW
   * - full, quarter and idle standard-cell power (project's script)
     - 11.74, 4.65, 0.747 mW
     - 11.74, 4.65, 0.746 mW
   * - quarter-load and idle ratios
     - 39.61%, 6.36%
     - 39.61%, 6.36%
   * - IR drop, VDD
     - 1.30%
     - 1.30%
   * - placed standard cells
     - 52,481
     - 52,486
   * - cells added, removed, moved
     - 
     - 132, 127, 0
   * - nets rerouted
     - 
     - 438
   * - router violations, DRC markers, LVS shorts
     - 0, 0, 0
     - 155, 50, 8

The worst hold path at FF is the same in both, ``pix_out_ready`` to ``u_output.pix_out_valid``, in the east region
far from the change, and it lost 2.1 ps. Its nets were not routed by the ECO. The cause was not traced. The new
flop's clock arrives 12 ps after the mean of the ``cfg_clk`` port registers at SS, within the bar of 125 ps.

What failed or was not run
--------------------------

* The routing of E1 is not clean, so release 1.1 is not signed off. Three methods were tried (A1, A2, A3 and E1's
  repair pass), and none cleared every violation with the other nets held.
* The fix of the port nets was run only through the patch session. A run of the ECO stage takes about an hour
  here, and its sign-off 43 minutes.
* ``make handoff`` built release 1.1's views from E1's database and every read-back passed (879 pins, 52,494
  cells linked at SS, both ready ports timed from the rising edge of ``cfg_clk`` alone in the SS and FF models).
  They are views of a layout that is not signed off.
* No release run of release 1.1 was made.
