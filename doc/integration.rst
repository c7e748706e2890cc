Twinspot-DOF integration notes
==============================

Twinspot-DOF is hardened flat as ``twinspot_dof`` on ASAP7 and is placed in the ISP between the disparity stage
and the compositor, with the noise reducer to the west and the memory fabric to the east. The outline is a 2:1
rectangle with the long side east-west. Its size follows from the synthesized area, cells and macros together,
at 52% of the core, and it was fixed when the RTL was frozen. The core is 218.862 x 109.62 um. The die adds a
margin of 4.32 um to the east and west and 2.16 um to the north and south, which gives 227.50 x 113.94 um. Signals
route on M2 to M7, and M8 and M9 carry only the power grid, at the pitch of the top's grid.

Each figure in these notes is named with the run that produced it. Run R1 is the release run of release 1.0:
``make signoff`` from an empty build folder of commit 0856b4a, which gave ``SIGNOFF PASS`` with every project
check passed (run record "Release run"). Figures of run F2 (run record "Second full pass (run F2)") remain only
where no later run measured them, and are named so.

Pins
----

Every pin stands on the edge of the interface that it serves. Pins on the north and south edges are on M5, and
pins on the west and east edges on M4. Within its span each group is ordered by the cells that it reaches, so
the exact order is given by the DEF that the layout writes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - ports
     - edge
     - span
   * - ``pix_in_*``
     - north
     - over the north band's first 20 um, east of the west region
   * - ``axi_*``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``fabric_rst_n``, ``scan_en``
     - north
     - over the middle region, above the four banks
   * - ``core_clk``
     - north
     - at the center of the edge, where the clock tree starts
   * - ``scan_in[15:0]``
     - north
     - one pin in each sixteenth of the edge, chain 0 at the west end
   * - ``through_in_*``
     - west
     - anywhere on the edge
   * - ``through_out_*``
     - east
     - anywhere on the edge
   * - ``pix_out_*``
     - south
     - east of the banks
   * - ``scan_out[7:0]``, ``scan_out[15:8]``
     - south
     - eight pins spread west of the banks, eight east of them, chain 0 at the west end

Each port that the logic uses, except ``core_clk`` and ``cfg_clk``, meets a buffer placed by its pin. An input pin
therefore drives one buffer input, and an output pin is driven by one buffer. The clock pins drive their trees
directly. The unread inputs ``axi_awprot`` and ``axi_arprot`` have no load, and ``axi_bresp[0]`` and
``axi_rresp[0]`` are constant 0, because the responses are ``OKAY`` or ``SLVERR`` only. On run R1's layout
sign-off found no port that meets logic without a buffer. Run F2 predated the port buffers, and 47 of its ports,
the AXI addresses among them, reached logic directly.

Clocks
------

``core_clk`` runs at 800 MHz in ``func`` and ``cfg_clk`` at 400 MHz. ``cfg_clk`` is divided by two from the source
of ``core_clk`` outside the block, with rising edges aligned. The clocks are synchronous, so paths between them are
timed by STA and have no synchronizer. The SoC's divider may skew ``cfg_clk`` against ``core_clk`` by up to 40 ps
either way at the pins. The SDC adds this budget to the clock uncertainty of the paths between the two clocks, in
both directions, and the block closes timing with it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - budget
     - setup uncertainty
     - hold uncertainty
   * - paths within one clock
     - none
     - 30 ps
     - 10 ps
   * - ``cfg_clk`` against ``core_clk`` at the pins, either sign
     - 40 ps
     - 70 ps
     - 50 ps

In ``shift`` both pins are driven by the 100 MHz scan clock and keep the same uncertainties between them.

The ``core_clk`` tree starts at the north-center pin, and ``cfg_clk`` drives a much smaller tree for the register
file. After the tree is built, and again after global routing, delay buffers (``BUFx4_ASAP7_75t_L``) at the
``cfg_clk`` pin bring the mean clock arrival at the ``cfg_clk`` registers to within 15 ps of that at the ``core_clk``
registers at SS. Sign-off propagates both clocks, so STA times whatever difference remains inside the block, and the
inter-clock uncertainty carries only the SoC's 40 ps. The top must deliver the two rising edges to the pins within
that budget, and it need not compensate for the difference between the block's two trees. On the routed wires of
run R1 the two means are 17.6 ps apart at SS, which STA times inside the block.

.. list-table:: Clock figures of run R1, from sign-off
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - mean register arrival at SS, ``core_clk`` and ``cfg_clk``
     - 481.0 and 498.6 ps
   * - mean register arrival at TT and FF, ``core_clk`` and ``cfg_clk``
     - 358.2 and 367.5 ps; 289.8 and 291.1 ps
   * - clock skew, largest spread of register arrivals in one clock
     - 76.9 ps
   * - port-register skew, largest distance of a register on a port path from its clock's mean, at SS
     - 35.9 ps for ``core_clk`` (limit 62.5 ps), 12.0 ps for ``cfg_clk`` (limit 125 ps)
   * - clock-pin slew at TT
     - 44.0 ps, limit 60 ps

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers. The SDC refers each delay to the register
clock pin nearest that mean at every corner, so the budgets hold at the pin whatever the block's insertion delay.
The top balances its own clock against that insertion delay, which the timing models contain. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every output carries 3 fF, in both modes. The minimum delay of every port is
0 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - interface
     - clock
     - input delay in ``func``
     - output delay in ``func``
     - both in ``shift``
   * - pixel input
     - ``core_clk``
     - 450 ps
     - 450 ps
     - 2,500 ps
   * - pixel output
     - ``core_clk``
     - 500 ps
     - 500 ps
     - 2,500 ps
   * - AXI4-Lite
     - ``cfg_clk``
     - 1,000 ps
     - 1,000 ps
     - 2,500 ps
   * - through-bus
     - ``core_clk``
     - 550 ps
     - 550 ps
     - 2,500 ps
   * - scan chains 0 to 14
     - ``core_clk``
     - 625 ps
     - 625 ps
     - 2,500 ps
   * - scan chain 15
     - ``cfg_clk``
     - 1,250 ps
     - 1,250 ps
     - 2,500 ps

The scan ports shift only in ``shift``. In ``func`` the chain ends keep their SI checks, so they carry half a
period of their clock on each side. ``scan_en`` and the reset pins have an input delay of 0 ps, and ``func`` holds
``scan_en`` at 0.

In release 1.1 every AXI output is driven from a register on ``cfg_clk``, so each output carries a clock-to-output
arc in the timing models and no path runs from an input of the block to an output. ``axi_awready`` and
``axi_wready`` come from one flop and are always equal. The register rises at the end of a cycle in which both
``axi_awvalid`` and ``axi_wvalid`` are high, no write response is waiting and the readies are low, and the write is
accepted in the next cycle with both readies high. A write therefore takes two ``cfg_clk`` cycles from both valids
to the handshake and a third to its response, one cycle more than in release 1.0, and back-to-back writes with
``axi_bready`` high are accepted every third cycle. The interface document gives the handshake cycle by cycle
(section Write handshake). In release 1.0 the two readies depended combinationally on the two valids, which the
AMBA AXI protocol specification does not allow (section "Clock and reset", "Clock").

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Each pin drives only its port
buffer and the first stage of its own two-flop synchronizer, through which the reset passes as data. Assertion and
release are therefore both synchronous inside the block, and all registers of a domain enter and leave reset on
the same edge. The SDC bounds the path from the pin to the first stage to 1,250 ps without counting clock latency.
No hold check applies to the reset pins.

A reset must be held low for at least 3 cycles of its domain's clock, with that clock running. The domain enters
reset at most 3 edges after the pin falls and leaves it 2 or 3 edges after the pin rises. Control registers take a
synchronous reset, and the clock gates open during reset so that gated registers take it too. Datapath registers
have no reset and are read only under a valid that has one.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 36 30

   * - pin
     - clock
     - minimum low
     - clears
     - leaves as it is
   * - ``core_rst_n``
     - ``core_clk``
     - 3 cycles (3.75 ns)
     - input framing, coefficient unit, sequencer, row and column lanes, transpose control, output, and the active
       parameter copy (to the reset set, which passes pixels unblurred)
     - register file, programmed copy, a pending commit request, through-bus
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 3 cycles (7.5 ns)
     - AXI4-Lite slave with its responses, programmed copy (to zero), commit request and ``PENDING``
     - active copy, pixel traffic, through-bus
   * - ``fabric_rst_n``
     - ``core_clk``
     - 3 cycles (3.75 ns)
     - the two through-bus valid flops
     - through-bus data, pixel traffic, register file

While the core domain is in reset, ``pix_in_ready``, ``pix_out_valid``, ``pix_out_first`` and ``pix_out_last`` are
low, and tiles in flight are lost. After release the input drops beats until ``pix_in_first``, and the next output
tile starts with ``pix_out_first``. The active copy holds the reset set until the next commit is loaded, because the
programmed copy may hold a set that is only partly written. A commit that the core domain had not yet copied when
the reset came stays pending and is loaded 4 ``core_clk`` cycles after release. A set copied just before the reset
is lost with it, although ``PENDING`` can read 1 during the reset and 0 after it, so software commits again after
every core reset. The register file goes on accepting accesses during a core reset.

While the configuration domain is in reset, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low, so no access is accepted and an access in progress is lost. In release 1.1 no write is
accepted in the first ``cfg_clk`` cycle after the domain leaves reset either, because the ready register starts
cleared. A load that was pending is
either dropped or already done, so the active copy holds one complete set and tiles go on with it. After release
every read of ``CONTROL`` returns ``PENDING`` as 0, the first accepted read included, until the next ``COMMIT`` is
accepted. The four-phase parameter handshake returns to idle from either side, because a core reset clears the
acknowledgement and a configuration reset clears the request.

When both block resets are asserted together, the block is as after power-up once both have been released. At
power-up all three resets must be asserted with the clocks running, because only ``fabric_rst_n`` clears the
through-bus valid flops. On run R1's final netlist the four-state reset check found no control output unknown after
the three resets at their minimum lengths. The outcomes of a reset that meets a commit or an access are given in
the interface specification, sections Resets and Parameter commit.

Through-bus
-----------

The through-bus carries the noise reducer's 288-bit writes across the block, from ``through_in_*`` on the west edge
to ``through_out_*`` on the east edge. Every beat with ``through_in_valid`` high leaves two ``core_clk`` cycles later
on ``through_out_valid`` and ``through_out_data``, unchanged and in order. The bus has exactly two register stages
and no flow control. Stage 1 is placed in the north band and stage 2 in the east region, with repeaters between
them.

.. list-table::
   :header-rows: 1
   :widths: 26 10 28 36

   * - register
     - width
     - reset
     - clock
   * - stage 1 valid
     - 1
     - ``fabric_rst_n``, synchronous
     - ``core_clk``
   * - stage 1 data
     - 288
     - none
     - ``core_clk`` behind a gate enabled by ``through_in_valid``
   * - ``through_out_valid``
     - 1
     - ``fabric_rst_n``, synchronous
     - ``core_clk``
   * - ``through_out_data``
     - 288
     - none
     - ``core_clk`` behind a gate enabled by stage 1 valid and closed during the reset

When ``through_out_valid`` is low, ``through_out_data`` holds the last beat that left. ``through_in_valid`` enables
the stage 1 gate directly, so its 550 ps input budget also covers that gate's enable.

``fabric_rst_n`` passes its own synchronizer on ``core_clk``. The two valid flops take the reset one edge after the
bus enters reset. The beat in the output stage therefore leaves in the first cycle of the reset, and the beat in
stage 1 is dropped. From the second cycle ``through_out_valid`` is low and ``through_out_data`` holds the last beat
that left. Every beat offered from the first cycle of the reset until release is dropped. After release the first
beat offered leaves two cycles later as usual. The data registers have no reset, so ``through_out_data`` is undefined
after power-up until the first beat has passed. The bus cannot refuse a transfer, so neither block reset touches it.

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``, with its pins on M9. M1 and M2 carry the rails of every row, and
the straps above them are listed below. Offsets are counted from the core's lower left corner, which lies 4.32 um
east and 2.16 um north of the die's. On M8 and M9 each pair places ``VSS`` at the offset and ``VDD`` 3.2 um further
on, so the first M9 ``VSS`` strap is centred 8.32 um from the die's west edge. The M9 straps span the core from south
to north and are the supply pins. The top's grid must keep the same pitch and positions over the block, so that its
M9 straps land on these pins.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - layer
     - direction
     - width
     - pitch
     - offset
     - use
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - 1.134 um
     - joins the rails and the macros' M4 supply bars; the first ``VDD`` strap's west edge is at x 5.586 um on the
       die (floorplan of trial T6), and each pair stands 1.48 um from the edges between the placement regions
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - 0.513 um
     - core mesh
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - 2.0 um
     - core mesh
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um
     - 4.0 um
     - top's grid
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - 4.0 um
     - top's grid and the block's supply pins

Power and IR drop
-----------------

Sign-off computes power on the final netlist with extracted parasitics at TT, over the full-load window of the
testbench's workload and with the SDC's drivers and loads. The static IR drop is computed at that power, with
``VDD`` and ``VSS`` fed at the M9 pins. The loads are those of the plan, section Tile order and throughput. The
project's power breakdown reads the same routed netlist at TT in the full, quarter and idle windows.

.. list-table:: Power figures of run R1
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - power at full load, sign-off
     - 43.20 mW
   * - of which SRAM, an estimate
     - 31.44 mW
   * - of which clock
     - 3.30 mW
   * - of which leakage
     - 1.10 mW
   * - static IR drop
     - 1.30% on ``VDD`` (9.12 mV) and 1.22% on ``VSS`` (8.51 mV), limit 3%, worst at a row lane's reversal SRAM
   * - standard-cell power at full, quarter and idle load
     - 11.74, 4.65 and 0.747 mW: quarter load 39.61% and idle 6.36% of full load
   * - SRAM power from the views at full, quarter and idle load, an estimate
     - 9.42, 3.14 and 1.03 mW

For the drop analysis the sign-off configuration sets 4.0 mW for each transpose bank and 1.5 mW for each reversal
SRAM, 22.0 mW in all, and sign-off adds these to the SRAMs' own figures. Its SRAM figure is therefore well above the
one that the views give alone.

SRAM views
----------

The kit's views of ``fakeram_256x128`` and ``fakeregfile_64x64`` are typical only. The project writes their SS and
FF Liberty views from the typical ones by script, scaling each figure by the ratio of the kit's
``DFFHQNx1_ASAP7_75t_L`` at that corner to the same cell at TT. Hold is not scaled below its typical figure. The
behavioural models are also the project's, written from the kit's pins, and the LEF views are the kit's. The SDC
derates the SRAMs' cell delays by 10% each way (0.90 early, 1.10 late), in place of the 5% that applies to the other
cells.

The SRAM timing arcs in sign-off and in the hand-off timing models rest on these scaled views, and all SRAM power
figures are estimates. The kit gives the SRAMs no layout, so the GDS contains none for them.

Scan
----

Every flop except the reset synchronizers is an ``SDFH`` scan flop on one of 16 chains, from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 14 are on ``core_clk`` and chain 15 on ``cfg_clk``. The chains are stitched after
global placement, by clock gate and then by location. The flops of each clock are taken gate by gate, with the
gates ordered in columns from west to east by their flops' mean position, and the flops behind one gate in order
of location. The ``core_clk`` sequence is then cut into 15 chains of equal count, and the ``cfg_clk`` flops form
chain 15. The order is therefore given by the netlist that the layout writes. Each flop passes its inverted output
to the next, so a chain with an odd number of flops inverts the data that it shifts.

In ``shift`` ``scan_en`` is high, which selects SI at the scan flops and opens the clock gates, and both clock pins
carry the 100 MHz scan clock. ``scan_en`` must be low in ``func``. On run R1's final netlist, with the chains in
the order by clock gate, the scan shift simulation passed a pattern through each chain.

Hand-off views
--------------

``make handoff`` writes the views below from release 1.2's final database (the level ``twinspot_dof_eco2``) into
``build/twinspot_dof_eco2/handoff`` and then reads each one back in a session of its own. ``make handoff-1.1`` and
``make handoff-1.0`` do the same for release 1.1 into ``build/twinspot_dof_eco1/handoff`` and for release 1.0 into
``build/twinspot_dof/handoff``. The read-backs of releases 1.1 and 1.2 also check that the timing models give
``axi_awready`` and ``axi_wready`` clock-to-output arcs from the rising edge of ``cfg_clk`` alone. That check fails
on release 1.0's models, where both ports have combinational arcs from ``axi_awvalid``. Release 1.2's read-backs
check in the same way that ``pix_in_ready``, ``pix_out_valid``, ``pix_out_first`` and ``pix_out_last`` are timed
from the rising edge of ``core_clk`` alone. Release 1.2's views from run R6's ECO 2 level passed every read-back
(879 signal pins, 52,503 cells linked at SS, the four pixel ports timed from the rising edge of ``core_clk`` alone
and both AXI write readies from that of ``cfg_clk`` alone in the SS and FF models, both SDCs read with no message,
every loaded net annotated in each SPEF), and their GDS equals the level's (record "Release run of release 1.2 (run
R6)"). Release 1.1's views from run R5's ECO level passed every read-back (879 signal pins, 52,495 cells linked at SS, both ready
ports timed from the rising edge of ``cfg_clk`` alone in the SS and FF models, both SDCs read with no message,
every loaded net annotated in each SPEF), and their GDS equals the level's (record "Release run of release 1.1 (run
R5)"). The figures below are release 1.0's. On run R1's final database, by that run's own ``make handoff``, every read-back
passed: the abstract with 879 signal pins on their edges and layers, the netlist with 52,489 cells linked at SS,
both timing models with the 879 ports, both SDCs read with no message, and each SPEF with every loaded net
annotated. ``make handoff-check`` runs the read-backs, after writing any view that is out
of date. A read-back proves only that a view is readable and agrees with the others. Timing and layout are judged by
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 30 26

   * - view
     - file
     - corner or mode
     - how it is built
     - how it is read back
   * - layout
     - ``twinspot_dof.gds``
     - all
     - a copy of the final GDS
     - compared byte for byte with the final GDS
   * - abstract
     - ``twinspot_dof.lef``
     - all
     - ``write_abstract_lef`` on the final database, with the obstructions rewritten as described below
     - OpenROAD with the final database: the macro is the die's size, every port is a pin with its direction on the
       edge and layer of the Pins table, ``VDD`` and ``VSS`` are on M9 alone, M1 to M7 are blocked over the core,
       and no obstruction covers a pin
   * - netlist
     - ``twinspot_dof.v``
     - all
     - ``write_verilog`` without the cells that have no signal pin (taps, decaps and fillers)
     - OpenSTA links it against the SS cells and views with no black box, and finds no tap, decap or filler
   * - timing models
     - ``twinspot_dof_ss.lib``, ``twinspot_dof_ff.lib``
     - SS and FF, ``func``
     - ``write_timing_model`` in a session with that corner alone, on the final SPEF and the hand-off ``func`` SDC
       without its driving cells
     - OpenSTA with the netlist: each of the 879 ports is a pin of the model with the same direction
   * - parasitics
     - ``twinspot_dof_ss.spef``, ``twinspot_dof_tt.spef``, ``twinspot_dof_ff.spef``
     - SS, TT and FF
     - copies of the final stage's extraction
     - OpenSTA with the netlist: ``read_spef`` prints no message, every loaded net is annotated, and no driver is
       partly annotated
   * - constraints
     - ``twinspot_dof_func.sdc``, ``twinspot_dof_shift.sdc``
     - ``func`` and ``shift``
     - ``write_sdc`` after the committed SDC is read on the final database with SS and FF loaded, the final SPEF at
       both, the tree built and the clocks propagated
     - OpenSTA with the netlist and the SS cells: no ``source`` line and no tool path in the file, no message while
       it is read, and the clocks ``core_clk`` and ``cfg_clk``

Abstract
~~~~~~~~

The obstructions of M1 to M7 cover the whole core. Outside the core, in the margin that holds the pins, they follow
the metal that ``write_abstract_lef`` finds there, mostly the wires from the pins into the core. M8 is blocked by the
block's own straps, as the tool finds them. M9 carries the supply pins and no obstruction, so the top's M9 straps
land on them. With ``-bloat_occupied_layers`` the tool blocks every occupied layer over the whole die, which covers
the signal pins and the supply pins, and the read-back rejects that abstract.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, so the three files are the same extraction. It is the one that the final
stage runs, ``extract_parasitics`` with the kit's ``rcx_patterns.rules`` after the kit's ``setRC.tcl`` has set the
resistance of the cuts (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 and V7 8.2 ohm, V8 6.3 ohm). On run F2's
final database this extraction matched sign-off's SS, TT and FF parasitics in everything but the date line. There,
544 drivers have no parasitics because nothing loads them: 312 outputs of the clock tree's dummy loads, 226 unused
SRAM read data bits and the six ``axi_awprot`` and ``axi_arprot`` inputs. On run R1's final database the read-back
counts 543 such drivers; that extraction was not compared with sign-off's.

Constraints
~~~~~~~~~~~

The port budgets count from a register clock pin near the mean arrival of each clock, so each written SDC names that
pin as the ``-reference_pin`` of its port delays and needs the netlist. Sign-off chooses the pin again at each
corner. The hand-off SDC keeps the one chosen with SS and FF loaded together, as the flow does. The numbers are in ps
and fF, and a ``set_units`` line after ``current_design`` states them. Read the kit's standard-cell Liberty before
the SRAM views, which are in ns and pF. OpenSTA warns on the ``set_units`` line when the first library has other
units. The ``func`` SDC sets ``scan_en`` to 0, as sign-off reads it.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with its corner alone. With SS and FF loaded together, the FF model of run F2's
final database gave ``axi_arready`` a clock-to-output of 738.8 ps at the smallest load, close to the slow corner's,
where the FF model written alone gives 400.9 ps. The driving cells of the SDC are left out, because the model counts
the clock port's driver into every arc. On the same database they added 5.0 ps to that arc at SS, 746.5 ps against
741.5 ps. The models carry no derate. With every derate of the SDC set to 1.0, the SS model came out the same. The
model's area is the die's, and ``VDD`` and ``VSS`` are supply pins, where the tool writes the cells' area and two
signal inputs. The models hold the ``func`` arcs only, without the scan ports' shift arcs.

Timing and layout results
-------------------------

Run R1's layout passed sign-off: ``SIGNOFF PASS twinspot_dof: 27 passed``, with lock, frozen, antenna, rebuilt,
levels, faults and record not applicable. Run F2's layout, before the closure changes, had missed hold at every
corner and the slew limit at SS.

.. list-table:: Figures of run R1, from sign-off
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup slack in ``func`` at SS, TT and FF
     - +9.2, +321.3 and +383.3 ps
   * - setup slack in ``shift`` at SS, TT and FF
     - +677.9, +831.9 and +920.2 ps
   * - hold slack at SS, TT and FF, ``func`` and ``shift`` alike
     - +21.8, +11.8 and +4.0 ps
   * - worst slew at SS, and pins over the 320 ps limit
     - 278.5 ps, none at any mode and corner
   * - cells, cell area, utilization
     - 52,481 placed cells, 7,173.7 um2, 57.68%
   * - router violations, opens, shorts
     - 0, 0, 0

What has not been verified
--------------------------

The block has not been integrated in a top level, and its checks have the limits below.

* The abstract has not been tried in a top router.
* Hold at the top, across the block's pins, has not been checked. Inside the block, hold at the ports is checked
  against the SDC's minimum delays of 0 ps.
* The hand-off SDCs have not been read at a top level. They name register clock pins as the references of their
  port delays, so the top must read them together with the block's netlist.
* No LVS has been run beyond sign-off's own check. On ASAP7 it holds each cell's layout to the library's and
  traces the GDS's metal and vias to the pins, supplies included, without extracting devices. It passed its items
  on run R1's layout.
* DRC ran the deck on 56 of the die's 276 windows in run R1, as the tool chooses, and found no judged violation
  there. The 29,110 markers in 18 rules that stock blocks also break are not judged.
* DRC and LVS take the SRAMs as black boxes with their LEF pins, because they have no layout.
* Only scan shift has been simulated on the chains, not capture.
