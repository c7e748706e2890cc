ECO 1: registered write readies (runs A1 to A3 and E1)
=======================================================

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

The patch copies 127 gates and reuses the outputs of 15 gates of the 1.0 netlist that have the same structure,
parts of the address decode of ``dof_regs`` among them. Its other inputs are flop outputs and 12 input ports, taken
after their port buffers. The sweep then removes 127 cells: 124 synthesized gates of the 1.0 write
decode and 3 hold cells in their cones.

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

A trial of plain ``detailed_route`` on the patched database, with every other net keeping its wires (trial C),
assigned tracks to 372,488 wire pieces, as a routing of the whole design does, and its first iteration ran at the
pace of a full routing, which is what the 1.0 closure stage does in each round. It was stopped in its first iteration. No trial met DRT-1231.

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
