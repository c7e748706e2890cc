Third full pass (run F3)
========================

Run F3 is ``make signoff RECORD=1`` in a clean clone with an empty build folder. It started at 05:56 UTC on
2026-12-26 from commit b7f50ee, at 8 threads for every stage. The clone was fast-forwarded twice while detailed
routing ran, to 43fc5ac and then to c94298e, before the ECO stage began. Those commits change only the ECO script,
documents and CI files, none of which is an input of an earlier stage, so each earlier stage's content stamp is the
same as at c94298e. A clean checkout of c94298e therefore gives the same stages.

It carries the closure changes of this pass. Scan chains are stitched by clock gate and then by location. Every used
port except the clocks has a buffer by its pin. Repair keeps slews 20% under the limit before routing, and setup
repair keeps buffers. ``dof_input`` and the through-bus's first stage stand in the north band. At global route, the
through-bus repeaters go to ``BUFx2`` before a last slew repair. The ECO stage runs in rounds until the views that
sign-off judges show no miss, with slew repair on the extracted wires first, and its first round also sets the
through-bus repeaters that global routing missed to ``BUFx2``. The RTL gives ``u_regs.done_seen`` its reset, and
the assertions check only after their domain was seen in reset.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - figures from the stage's report
   * - synthesis
     - 05:58:08
     - 46,661 cells (46,570 in F2; the difference is the reset of ``done_seen``)
   * - floorplan
     - 05:59:59
     - through-bus: 291 cells in the north band, 870 in the east region
   * - global placement
     - 06:12:42
     - 76 clock gate groups on ``core_clk`` and 72 on ``cfg_clk``, 146 chain links between gates, 19,688 um of chain
   * - placement
     - 06:16:01
     - 48,716 cells, 6,661.4 um2; 456 input and 408 output port buffers; setup +14.2 ps at SS; west region 55.6%,
       north band 35.0%, east region 55.3%
   * - clock tree
     - 06:28:48
     - 51,963 cells, 7,214.3 um2; setup +10.4 ps SS; hold +7.5 ps SS, +2.0 ps FF; clock-pin slew 39.1 ps SS;
       hold cells 21 scan link, 230 port, 1,434 functional
   * - global route
     - 06:57:05
     - 52,499 cells, 7,269.1 um2; setup +6.2 ps SS; hold +9.4 ps SS, +1.9 ps FF; no overflow (13.68% of the
       resources); hold cells 45, 522, 1,534; 27 through-bus repeaters set to ``BUFx2``

Detailed routing began at 06:57. After 33 iterations, at 10:13, it stood at 9 violations, and the run was still in
detailed routing when that session had to land. The session's stop ended it: F3 has no ECO stage, GDS or sign-off
verdict. Its router report after iteration 35 (10:09) still held 9 violations, all on M4 (and one on M2) at
x = 58.6 to 58.9 um, among them shorts of ``beat_data`` and ``coefficient_table`` bits to the ``VDD`` strap's via
stack::

    13907 3278 2972 520 249 243 178 163 162 147 95 77 46 39 31 31 14 14 14 12 12 10 9 9 9 9 9 9 9 9 9 32 9

against F2's 17,446 to 0 in 17 iterations. F2 fell from 19 to 0 in its last four, while F3 has stayed between 31
and 9 since its 14th. The router's report after iteration 20 holds 12 violations (7 shorts, 4 metal spacing, 1
end-of-line keep-out), every one on M4 between x = 58.6 and 58.9 um and y = 92.2 and 99.3 um. That is the north
band's west end, where it meets the west region. On the global route's database the 2.5 x 8.5 um around it hold
about 115 cells: 31 of ``u_input.beat_data``'s flops and 29 of its inverters, 38 inverters of ``u_params`` and 15
gates of ``u_coef``. ``dof_input`` now stands in the north band, and global placement drew it to the band's west end,
next to ``u_coef`` that reads it and below the ``pix_in`` pins over the west region. Its 84-bit beat register and
the parameter unit's inverters fill the first microns of the band, and the pin access there is what the router
cannot clear. The partial blockage on that end holds cells to 50% only during global placement.

Against run F2, the tree stage holds 1,685 hold cells where F2's held 4,161, and the scan links need 21 where they
needed 1,338. The port class fell from 1,219 to 230 because every input now passes its port buffer and, for the
through-bus and ``dof_input``, a longer wire to the north band. The functional class (1,434) is now the largest.
Those cells sit on paths within one clock between the branches of different gates, and ``core_clk`` still spreads
over 127.3 ps at SS after the tree (401.7 to 529.0 ps, the row lanes' backward groups earliest and their output
registers latest). Global routing balanced the groups again with 74 buffers, and its hold repair brought the hold
cells to 2,101 (45 scan link, 522 port, 1,534 functional).

Trials before the run
---------------------

Each trial below ran on this session's flow changes in a scratch folder, at 8 threads unless stated, and decided
what went into run F3.

**Extraction against sign-off (probe X1).** A scratch script read run F2's final database with the flow's own
extraction (the kit's cut resistances, which are sign-off's but for V9) at SS and FF in one session, and reported hold
with ``scan_en`` free, low and high. With ``scan_en`` low it read -5.6 ps at SS, as sign-off did, and -11.9 ps at FF on
the same scan link. The port paths read 5.8 ps worse at FF than sign-off's (``pix_in_data[83]``, -16.3 against
-10.5 ps). With ``scan_en`` free, the flow also times ``scan_en`` to every SE pin, which both sign-off modes hold
constant, and that gave the -23.5 ps at SS of F2's report. So the flow's extraction needs no margin of its own at the
register endpoints. F2's 19 endpoints at FF were 16 port paths (10 from ``pix_in_data``, 4 from ``through_in``,
2 from ``scan_in``), 2 scan links and an SRAM data pin, not 19 scan links as the second-pass record had it.

**Sign-off on run E1 (S-E1).** ``signoff run --only slack,electrical`` on E1's ECO database (one hold round to the
flow's 5 ps margin on F2's routed database)::

    PASS  slack        36 of 36 items passed, 284 s
    FAIL  electrical   10 of 13 items passed, 284 s
            fail slew/func/SS: 43 pins over; worst u_col_lane_0.cell_139/A2 0.3971 ns (at most 0.32)
            fail port_buffers: 47 ports meet logic with no buffer or pad between: axi_araddr[0], ...

Hold passed at every mode and corner (+4.4 ps). The ECO's margin stays at the flow's 5 ps, and its rounds stop on
hold read with ``scan_en`` low and high, as sign-off reads it.

**Slew nets (probe X1).** The worst slew pins sit on long nets behind the weakest cells: ``u_transpose``'s
``AO21x1`` drivers of the bank read data (98.5 um, 24.7 fF, 397 ps at ``u_col_lane_0.cell_139/A2``), ``u_params``'
``INVx1`` on ``threshold[8]`` (88.4 um, 22.3 fF) and the ``SDFHx1`` of ``u_sequencer.row_step[1]`` on
``row_address[1]`` (104.4 um, fanout 8). Repair at placement sized them on estimated wires, which read the long nets
about a third lighter than the extraction. Repair now keeps 20% under the limit before routing, and the ECO repairs
slew on the extracted wires first.

**Placement with port buffers (T1).** Chains by clock gate, ``buffer_ports``, and slew repair at a 20% margin, on
the frozen outline with the regions of F2. ``buffer_ports`` put 457 ``BUFx2`` on inputs and 408 on outputs, and slew
repair found 499 nets (1,151 buffers). Placement gave 48,701 cells (6,666.8 um2), setup +16.2 ps at SS, and the west
region at 58.0%, as in F2. The chains took 76 gate groups on ``core_clk`` and 72 on ``cfg_clk``, with 145 links
between gates in all; their wire grew from 10,048 um to 21,134 um of manhattan length. T1 was stopped after
placement.

**North band (T3).** T1 with ``dof_input`` and the through-bus's first stage in the north band, and the through-bus
repeaters at ``BUFx2``, to global route.

.. list-table::
   :header-rows: 1

   * - figure
     - F2
     - T3
   * - west region, first placement
     - 58.0%
     - 55.8%
   * - west region, after the tree
     - 63.3%
     - 58.4%
   * - west region, after global route
     - 63.5%
     - 58.4%
   * - north band, first placement
     - 28.0%
     - 35.0%
   * - setup at SS, placement / tree / global route
     - +18.4 / +7.2 / +1.8 ps
     - +8.7 / +14.1 / +8.5 ps
   * - hold at FF, tree / global route
     - +4.0 / +4.3 ps
     - +3.5 / +0.4 ps
   * - hold cells after the tree: scan link, port, functional
     - 1,338, 1,219, 1,604
     - 37, 233, 1,426
   * - hold cells after global route: scan link, port, functional
     - 1,543, 1,227, 1,675
     - 62, 391, 1,569
   * - cells after global route
     - 53,828
     - 52,261
   * - global route overflow
     - 0
     - 0

The hold cells of F2 were counted by the same report on F2's databases. No cell repaired a path between the clocks in
either run. At global route, 414 through-bus repeaters went to ``BUFx2``, and the slew repair after them found
nothing to do. T3 was stopped at the start of detailed routing.

**ECO rounds (E2).** The ECO stage of run F3 on F2's routed database, at 6 threads. The first version of the round
ran slew repair after the hold repair and stopped with RSZ-0074 (a net whose global route no longer reached a pin
that hold repair had added), so slew repair now comes first.
The second version ran three rounds, from 05:45 to 08:04 UTC beside other runs, each round's detailed route
taking about 32 minutes. Hold is read with ``scan_en`` low and high, as sign-off reads it::

    eco: round 1, before, worst slack ss setup 15.3 ps, ss hold -5.6 ps, ff setup 412.8 ps, ff hold -16.3 ps, 43 slew violations
    eco: round 2, before, worst slack ss setup 14.9 ps, ss hold 11.3 ps, ff setup 398.9 ps, ff hold 3.5 ps, 7 slew violations
    eco: round 3, before, worst slack ss setup 14.9 ps, ss hold 11.4 ps, ff setup 398.9 ps, ff hold 5.1 ps, 5 slew violations
    eco: after 3 rounds, worst slack ss setup 14.9 ps, ss hold 11.4 ps, ff setup 398.9 ps, ff hold 5.1 ps, 0 slew violations

Round 1 changed 355 cells (40 slew buffers in 24 nets, 7 resized, and the hold buffers), round 2 changed 23 and
round 3 six. Slew repair at 5% of the limit left nets that its estimates had read lighter than the extraction did,
so the ECO repairs slews at 15% for run F3.

**Sign-off on run E2 (S-E2).** ``signoff run --only slack,electrical -j 4`` on E2's database, at 09:27 UTC::

    FAIL  electrical   12 of 13 items passed, 294 s
            fail port_buffers: 47 ports meet logic with no buffer or pad between: axi_araddr[0], axi_araddr[10],
            axi_araddr[11], axi_araddr[1], axi_araddr[2] and 42 more
    PASS  slack        36 of 36 items passed, 295 s
    figures: period_ns=1.25 setup_slack_ns=0.014903 hold_slack_ns=0.005094

Setup and hold passed at every mode and corner (+14.9 and +5.1 ps), and so did slew and capacitance at every
corner. Only the port buffers failed, which F2's placement predates and run F3's has.

**Padding for dof_input (T4).** A scratch copy of the flow gave ``dof_input``'s cells two sites of placement
padding on each side before global and detailed placement, on F3's synthesized netlist and floorplan. Its placement
equalled F3's (the same netlist, 48,716 cells, and 115 cells in the corner window against F3's 114), so the padding
did not take hold, and the trial was not pursued.

Weaknesses seen and left for the next run
-----------------------------------------

* The through-bus search that global routing uses (flow library) stops at the first hold cell on a bus net. In F3 it
  reached 27 of the bus's 800 buffers, so the ECO stage's own search, which passes hold cells, does the rest. The two
  should be one search. Changing the library now would change every stage's inputs after F3 had run them.
* Setup repair now keeps every buffer (``-skip_buffer_removal``) so that the port buffers stay. No run checked
  whether buffer removal would have taken them out.
* The last violations of detailed routing sit at the north band's west end, where ``dof_input`` now gathers
  (above). A remedy must keep the west region under 60% on the final layout. Trials T5 and T6 and run F4
  (fourth-pass record) took this up.
* The functional class is now most of the hold cells. ``core_clk``'s groups still spread over about 127 ps at SS
  after the tree, and the balancing works at SS only.
