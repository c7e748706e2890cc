Design review
=============

The plan was reviewed by reading, before the RTL was written, in three passes: ordinary operation, limits with
errors and mode changes, and the budgets. A second reading of the plan against the requirements added DR-22 to
DR-24, and a reading of the plan of release 1.1's ECO added DR-25 to DR-28. DR-29 came from the core domain's
ports read against the specification's reset rule after release 1.1. Each row gives the failing case as it was found, its
severity, the fix that the specification now carries, and the test or run that covers it. The covering runs are the
testbench's ``+test=`` runs, the reference model's own tests, the flow's stages and the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Output beats paired row r of columns c and c+1, so beat 1 held (9, 8) and (9, 9) where column order puts
       (10, 8) and (11, 8).
     - serious
     - ``dof_output`` buffers 2 x 16 core pixels and sends each column top to bottom as vertical pairs.
     - every bench run compares every output beat with the model
   * - DR-2
     - The column forward pass ran bottom to top. A column of zeros with state 4000 in row 31 and a = 240 gave 156
       at core row 8, against 14 top to bottom.
     - serious
     - Forward passes run in increasing index, and the output buffer reverses the core rows.
     - model test of the example, bench run ``arith`` with a bright apron row at the top and at the bottom of a tile
   * - DR-3
     - Software committed set A in mid-tile and wrote part of set B before the next tile's first beat, so that tile
       used A's gain with B's focus and half of B's table.
     - serious
     - ``PENDING`` bit, parameter writes refused while it is set (see DR-22), immediate load when no tile is in
       progress.
     - bench run ``commit``, which commits and writes in every cycle around a tile start
   * - DR-4
     - With two stages in ``dof_coef``, beat 511 took its radius from the old focus and its table entry from the new
       table.
     - serious
     - The first beat after a commit waits until ``dof_coef`` has drained, then the active copy loads.
     - bench run ``commit``, checked against the model tile by tile
   * - DR-5
     - One idle cycle of ``pix_in_valid`` at beat (3, 10) stepped an ungated state from 800 to 1200 (a = 128,
       x = 1600).
     - serious
     - The x, a, K and state registers sit behind the lane half's clock gate with an enable registered a cycle
       ahead. Backward passes and column lanes drain without new input.
     - bench runs ``stalls`` with random ``pix_in_valid`` gaps and random ``pix_out_ready``
   * - DR-6
     - A gate closed during reset left the active copy at random values in gate-level simulation, so the first tile
       after reset was blurred.
     - serious
     - ``dof_clock_gate`` opens while its domain is in reset, and the minimum reset length counts the gate's latch
       phase.
     - reset runs on the netlists from random starts and from all ones (signoff gatesim), four-state reset check
   * - DR-7
     - With the through-bus valid flops on ``core_rst_n``, a reset of N cycles lost about N/2 noise-reducer writes.
     - serious
     - The through-bus has its own reset, ``fabric_rst_n``, and neither block reset touches it.
     - bench run ``core_reset``, which checks every through-bus transfer in order while the core is reset
   * - DR-8
     - With no framing signal, a reset at beat 200 made the upstream's beat 201 count as beat 0.
     - serious
     - ``pix_in_first`` frames the input, beats after a reset are dropped until it, and ``pix_out_first`` and
       ``pix_out_last`` frame the output.
     - bench run ``core_reset``, a core reset at a random beat with an access in the first cycle after release
   * - DR-9
     - Four banks with halos and two 14 um channels need about 111 um of the 220 um width, which left the west
       region at 61% density.
     - serious
     - Regions sized from the macros (54, 111 and 54 um), the sequencer, registers, parameters and table in the
       north band, and a density check at the first placement.
     - floorplan check in CI, west-region density in the placement report
   * - DR-10
     - The SRAM clocks ran every cycle, about 2.2 mW a pin at 800 MHz in idle as in full load.
     - serious
     - A clock gate on each SRAM clock pin, enabled by its access.
     - power-ratio script, which reports SRAM clock power beside the standard-cell figures
   * - DR-11
     - With gates only at the leaves, the tree and the through-bus at half duty gave a quarter-load ratio of 44 to
       50%.
     - serious
     - Two levels of clock gating with one gate per region near the root, gated SRAM clocks, and both ratios
       measured on the synthesized netlist before the floorplan is frozen.
     - power-ratio script on the synthesized and the routed netlist
   * - DR-12
     - Rounding each product alone gives 2 for a = 128 and x = y = 1, and overflows 12 bits at x = y = 4095.
     - minor
     - One half-up rounding of the exact sum, stated as the plan's reading.
     - model tests at the extremes
   * - DR-13
     - The state never exceeds 4092, so the output saturation is unreachable.
     - minor
     - The saturation stays, with a coverage exclusion that gives this bound.
     - model test of the bound, coverage exclusion
   * - DR-14
     - The reversal SRAMs have a small margin between the backward read of a word and its overwrite.
     - minor
     - The plan states the rule and its margin, and the SRAM wrapper asserts that a read and a write of one address
       never meet.
     - assertion in ``dof_sram_2p64x64``, active in every bench run
   * - DR-15
     - Commit and done crossed between the clocks as one-cycle pulses, which can be seen twice or missed.
     - minor
     - Both cross as levels in a four-phase handshake.
     - bench runs ``commit`` and ``cfg_reset``
   * - DR-16
     - The clock ports were taken as skew-free, but the SoC's divider delays ``cfg_clk``.
     - minor
     - The integration notes give a skew budget, and the SDC adds it as inter-clock uncertainty.
     - ``func`` SDC, timing runs in ``func``
   * - DR-17
     - A core reset alone left the active copy at zeros while the programmed copy kept the committed set.
     - minor
     - Superseded by DR-23. The core reset leaves the active copy at the reset set until software commits again.
     - bench run ``core_reset``
   * - DR-18
     - Port budgets applied in ``func`` only, so ``shift`` left ports unconstrained.
     - minor
     - The ``shift`` SDC constrains every port itself.
     - ``signoff run --early`` in CI, which checks that every endpoint is constrained in both modes
   * - DR-19
     - Kit facts about the SRAM views were wrong. The ``fakeregfile_64x64`` Liberty is two-port but typical only,
       and only its model has the wrong ports.
     - minor
     - The project writes both models and the SS and FF views, by committed scripts, as estimates.
     - signoff check ``macros`` (LEF, Liberty and model agree on pins)
   * - DR-20
     - ``LANES = 1`` did not fit its reversal SRAM, since interleaved rows with a ping-pong need 128 words.
     - minor
     - The single lane alternates its address order every row pair, so 64 words suffice.
     - synthesis at ``LANES = 1``
   * - DR-21
     - Small figures were off: the loop budget, the quarter-load interval and the side of the pixel output pins.
     - minor
     - The loop budget is 1.04 ns, quarter load is a tile every 3,268 cycles, and the pixel output pins lie east of
       the banks.
     - bench run ``quarter_load``, floorplan check in CI
   * - DR-22
     - At bring-up, with ``cfg_rst_n`` released and ``core_rst_n`` still low, a commit sets ``PENDING`` that only the
       core domain can clear. A parameter write held with ``axi_awready`` low then never completes, and a CPU that
       must release the core reset deadlocks. A commit in mid-tile with the output stalled blocks the bus the same
       way.
     - serious
     - No access is ever held. While ``PENDING`` is set, a parameter write completes with ``SLVERR`` and leaves the
       register unchanged, and software polls ``PENDING``.
     - bench run ``core_reset``, which commits and writes with the core held in reset
   * - DR-23
     - Set A is active and software has written part of set B without a commit. A core reset alone that requests a
       load would then activate B's focus and half of B's table with A's other entries.
     - serious
     - A core reset returns the active copy to the reset set and requests no load. Software commits again.
     - bench run ``core_reset``, which resets with a partly written set
   * - DR-24
     - A reset asserted asynchronously close to an edge reaches the programmed copy's flops and the commit flop on
       different edges, so the core can load a mixture. It can also make ``pix_out_valid`` or a clock-gate enable
       change inside its setup window.
     - serious
     - Each reset passes its synchronizer as data, so assertion is synchronous too, and the minimum reset length
       counts the two stages.
     - bench run ``cfg_reset`` at random phases with a commit pending, signoff check ``crossings``
   * - DR-25
     - Both write valids rise in cycle n - 1 and the synchronized configuration reset falls at edge n. The ready
       register of release 1.1 still rises at edge n, because its synchronous reset acts one edge later, so in
       cycle n the domain is in reset with both readies high and the manager completes a handshake whose write
       and response the reset then clears.
     - serious
     - ``axi_awready`` and ``axi_wready`` are the ready register gated by the synchronized reset, as ``axi_bvalid``
       and ``axi_arready`` are, and the accept uses the same term.
     - ECO level's bench run ``cfg_reset``: the reset pin is stepped over every cycle from 4 before to 3 after the
       valids rise, and the readies are judged in every cycle against the reset modelled from the pin. It fails on
       a copy with ungated readies.
   * - DR-26
     - A patch that copied only the changed registers' cones kept the 1.0 logic on the two ready ports and on the
       70 register-write clock gates of ``dof_regs``, whose enables come from the write accept. A ``FOCUS`` write
       whose valids rise in cycle 0 then changes ``FOCUS`` at edge 1, and a read accepted in cycle 1 returns the
       new value where the specification gives the old one. The combinational port path also stays.
     - serious
     - The patch points come from a comparison of every endpoint of the 1.0 and resynthesized netlists, register
       inputs, clock-gate enables and output ports alike, and the port buffers are reconnected before the sweep.
     - sign-off's ``equiv`` of the ECO netlist against the resynthesized patched RTL, and the ECO level's bench on
       its gate-level netlist (``gatesim``)
   * - DR-27
     - Detailed routing moves neighbouring wires and clock trunks even when they are marked fixed, and the 1.0
       closure stage routes every signal net again. The north band's wires and both clock trunks would change,
       against 4.0 ps of hold at FF and 0.05 mW of quarter-load margin.
     - minor
     - Only the touched nets are routed, in a session in which every other net is held as FIXED wiring, which the
       router does not rip up and checks every rule against (held as special wires in run E1, it missed
       corner-spacing and end-of-line rules against them). The new
       ``cfg_clk`` sink and the added and removed cells are listed under the ``[frozen]`` table's exceptions, and
       timing, skew and both power ratios are measured again on the ECO's layout.
     - sign-off's ``frozen`` check with its figures (cells added, removed and moved, nets rerouted) and the ECO
       level's sign-off run
   * - DR-28
     - The plan's Parameters section said that parameter writes are held with ``axi_awready`` low while
       ``PENDING`` is set. A rise condition written from it would add ``~PENDING`` to the ready register, and a
       ``COMMIT`` accepted while the core is held in reset would then stall the next parameter write.
     - minor
     - The Parameters section follows the specification, and the ready register's rise condition has no
       ``PENDING`` term.
     - ECO level's bench runs ``commit`` (parameter writes while ``PENDING`` is 1) and ``core_reset`` (``COMMIT``
       and a refused write with the core held in reset). Both fail on a copy with the term.
   * - DR-29
     - Two tiles are sent with ``pix_out_ready`` low, so an output beat waits while the second tile goes in, and
       ``core_rst_n`` falls 300 ps after the edge that starts cycle k. The core domain enters reset at edge k + 2,
       but in cycle k + 2 ``pix_in_ready``, ``pix_out_valid`` and the waiting beat's ``pix_out_first`` or
       ``pix_out_last`` are still 1, because their flops' synchronous reset acts one edge later. A beat offered in
       that cycle is accepted and lost with the reset, and the waiting beat can be taken.
     - serious
     - The four ports are their flops gated by the synchronized reset, and ``dof_input`` accepts a beat only while
       the gated ready is high (release 1.2, ECO 2). The through-bus keeps its one-cycle delay, which the
       specification now states.
     - ECO 2 level's bench: every run checks the four ports in every cycle that the core domain is surely in
       reset, and run ``core_reset`` drops the pin while a first or last beat waits, at both phases of the input.
       It fails on the release 1.1 RTL at both ``LANES`` values.

Status after the second full pass
---------------------------------

Run F2 (record "Second full pass (run F2)") gave the routed evidence for the rows that name the routed netlist or a
sign-off check. The quarter-load ratio on the routed netlist is 41.21%, over the 40% that DR-11 set out to keep
(32.64% on the synthesized netlist); idle is 6.67%, so the gates of DR-10 and DR-11 stop most of the idle power but
the fixed power of the tree and the hold cells is still too high at quarter load. That row stays open. The west
region's density was 58.0% at the first placement, within DR-9's 60%, and 63.49% on the final layout. Sign-off's
checks ``crossings`` (DR-24) and ``macros`` (DR-19) passed all their items on F2's layout.

Status during the third full pass
---------------------------------

The closure changes after run F2 touch three rows. For DR-9, ``dof_input`` and the through-bus's first stage moved
into the north band, the remedy that the row names, because the tree, hold repair and the repairs on routed wires add
about five points to the west region after the first placement. The plan now applies the 60% at the first placement
and on the final layout. Run F3 placed the west region at 55.6%, and trial T3, with the same floorplan, held it at
58.4% after global route (F2 63.5%). F3 was still in detailed routing when this pass landed, so the final figure
waits for a finished run (third-pass record).

For DR-10 and DR-11, the power report by group on F2's routed netlist (power group record of F2) shows the SRAM
clock branches at 0.142 mW in the full window and none in idle, so the gates of DR-10 hold. The quarter-load ratio
of DR-11 missed because the through-bus costs 1.69 mW at full and quarter load alike, and 0.93 mW of that is its
288 inter-stage nets with 576 ``BUFx12f`` repeaters that repair had sized for slew alone. With those repeaters set to
``BUFx2`` on the same wires the ratio read 39.68%. The flow now sets the bus's repeaters to ``BUFx2`` at global route
and in the ECO stage, and DR-11 stays open until a routed netlist with them measures the ratio.

The two weaknesses that the verification plan listed after the freeze are closed in the RTL and the bench.
``u_regs.done_seen`` takes the configuration reset, the interface specification (Registers) states that PENDING
reads 0 after a configuration reset until the next commit, and the bench runs ``cfg_reset`` and ``both_resets``
check it. The assertions of the sequencer, the transpose and the reversal SRAM wrapper check only once their domain
was seen in reset, and the reset runs start from random states with every assertion on.

Status during the fourth and fifth passes
-----------------------------------------

No run with the closure changes has reached sign-off, so DR-9, DR-10 and DR-11 keep the status above, and the
figures below stop at global route (record of the fourth and fifth full passes).

For DR-9, the north band's remedy met detailed routing twice. With ``dof_input`` in the north band and its pins over
the west region (run F3), its beat registers gathered against the band's west edge beside the table's lines into
``dof_coef``, under an M5 strap pair, and the router stalled there at 9 violations. With ``dof_input`` back in the
west region (run F4, 56.6% at placement), the unit, its pins, the through-bus's input pins and the port paths' hold
cells met ``dof_coef`` in the region's north-west corner at 92%, and the router held 732 violations there and in the
north band after 10 iterations. Run F5 keeps ``dof_input`` in the north band with its pins over the band's west end
and the M5 pairs 1.48 um from the region edges: west region 55.3% at placement, the corner at 76% after global route,
no overflow, and detailed routing ended with 0 violations after 14 iterations. Its final density waits for the
final report after its ECO stage.

For DR-10 and DR-11, the flow library's through-bus search now passes hold cells, and global route set 472 of the
bus's repeaters to ``BUFx2`` in F5 (27 in F3). The quarter-load ratio on a routed netlist with them is not measured
yet, and DR-11 stays open.

Status after run R1
-------------------

Run R1, the release run (record "Release run"), is ``make signoff`` from an empty build folder of commit 0856b4a.
It passed sign-off with every project check passed.

* DR-9 is met. The west region holds 55.3% at the first placement and 57.46% on the final layout (2,942.7 of
  5,121.2 um2), within the 60% that the plan applies at both, with ``dof_input`` and the through-bus's first stage
  in the north band (F2: 58.0% and 63.49%).
* DR-10 is met. The SRAM clock branches cost 0.138 mW in the full window, 0.035 mW at quarter load and none in
  idle, and idle standard-cell power is 6.36% of full load (limit 15%).
* DR-11 is met, with little margin. Quarter load is 39.61% of full load in standard-cell power at TT on the routed
  netlist (limit 40%; F2 41.21%), about 0.05 mW of fixed power below the limit. The through-bus repeaters are
  ``BUFx2`` and the inter-stage nets are short, but the bus's run from its west-edge pins to its first stage now
  costs about as much as F2's inter-stage nets did (power groups in the record "Sixth full pass and the release
  run"). Most of the gain came from the hold cells (2,077 on the final layout against 4,445) and the ``core_clk``
  trunk.

Each class of closure fault has its line in the table by class of the record "Sixth full pass and the release run" (F6b
against F2), and the release run's record compares R1 with F6b: hold (no miss at any mode and corner, and the
scan-link hold cells from 1,338 to 28 after the tree), electrical (no slew pin over, every used port buffered),
the quarter-load ratio and the west region's density.

Status after run E1
-------------------

Run E1 made ECO 1 on run R1's final database (record "ECO 1"). It is not a release run, and its layout is not
signed off.

* DR-25 is met on the RTL: the ECO level's testbench passes all 12 runs on the patched RTL, with the reset pin
  stepped over every cycle of the handshake, and fails on a copy with ungated readies. Gate-level simulation of
  E1's final netlist passed the same runs.
* DR-26 is met: sign-off's equivalence check proved E1's netlist equal to the resynthesized patched RTL (6 of 6
  items), with the 70 clock-gate enables and both ready ports among the 77 patch points.
* DR-27 is open. E1 routed only the touched nets and the 143 held nets that cross the new cells, with every other
  net held, and 12 router violations were left, which sign-off reads as 8 shorts. Its frozen check found no 1.0
  cell moved and the pins, outline and clock tree kept, and timing, skew and both power ratios were measured again
  on its layout.
* DR-28 is met on the RTL: runs ``commit`` and ``core_reset`` pass on the patched RTL and fail on a copy with a
  ``PENDING`` term.

Status after run E1c
--------------------

Run E1c made ECO 1 again on run R1's final database, with the routing step that holds every other net as FIXED
wiring (record "ECO 1"). It is not a release run. Its sign-off read ``SIGNOFF OPEN`` with only ``record`` open,
which the release run of release 1.1 writes.

* DR-25 and DR-28 stand as after run E1; gate-level simulation of E1c's final netlist passed the ECO level's runs
  (24 of 24 items).
* DR-26 is met on E1c: equivalence with the resynthesized patched RTL passed (6 of 6 items).
* DR-27 is met on E1c's layout: 315 nets were routed (170 touched and 145 held nets that cross the new cells), and
  a repair pass two more, with every other net's wiring unchanged, which the routing step checks itself. Sign-off
  read no routing, DRC or LVS violation, no 1.0 cell moved, pins, outline and clock tree kept but for the new
  sink, and 437 nets rerouted under its goal of 480; setup +9.2 ps at SS, hold +1.9 ps at FF (R1 +4.0, for the
  port budget's reference register, as the record explains), clock skew 76.9 ps and both power ratios as in R1
  (39.61% and 6.36%).

Status after run R6
-------------------

Run R6, the release run of release 1.2 (record "Release run of release 1.2 (run R6)"), is ``make signoff`` of the
three levels from an empty build folder, in two parts. Its second part, at commit 2deee7c, gave ``SIGNOFF PASS`` at
each level, and every project check passed on the three final layouts.

* DR-29 is met on the layout. The ECO 2 level's bench, with the check of the four ports in every cycle that the core
  domain is surely in reset, passed in sign-off's bench check (16 of 16 items) and in gate-level simulation of R6's
  final netlist (24 of 24 items). Equivalence with the resynthesized patched RTL passed (6 of 6 items). The four
  ports' output delay paths at SS have +323.6 ps or more in the final stage's report, and the frozen check found no
  ECO 1 cell moved and ports, pins, outline and clock tree kept.
* DR-25 to DR-28 stand as after run E1c, and again on R6's ECO 1 level, which passed sign-off with R5's figures.
