Twinspot-DOF verification
=========================

The design is checked against a bit-exact reference model by a self-checking top-level testbench, written from the
plan and the interface document. The model (``model/dof_model.py``) implements the plan's arithmetic and passes, and
``model/make_cases.py`` writes every tile, parameter set and expected output that the testbench reads from
``tests/cases/``. The testbench compares every output beat, its framing, every through-bus beat and every register
response with what the specification gives, and fails on a watchdog.

Testbench runs
--------------

Each run is a ``+test=`` argument of ``tb/twinspot_dof_tb.sv`` and ends in ``BENCH PASS``. The 12 runs take about
7 s together in Verilator. The four reset runs start from a random state, with ``+verilator+rand+reset+2`` and the
run's seed as ``+verilator+seed``, and the other runs start from zeros. Every assertion of the RTL is on in every run.
An assertion checks only once its domain has been seen in reset at a clock edge, because until then the synchronized
reset can still be high over arbitrary state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it does
   * - ``workload``
     - tiles back to back with the output always ready, printing ``FIGURE tile_cycles``, then full load at one tile
       every 823 cycles with the through-bus at half duty, between ``FIGURE full_start_ns`` and ``full_end_ns``
   * - ``quarter_load``
     - one tile every 3,268 cycles with the through-bus at half duty, in its own power window
   * - ``idle``
     - no tiles and an idle through-bus in a power window, then one tile through the empty block with its latency
       checked (103 cycles from the last input beat to the first output beat)
   * - ``stalls``
     - random gaps of ``pix_in_valid`` and random ``pix_out_ready``, with two seeds
   * - ``commit``
     - commits and parameter writes in every cycle around a tile start, commits in mid-tile, a partly written set,
       and tiles back to back with commits whose load must cost exactly 4 cycles
   * - ``registers``
     - the register map, byte strobes, ``SLVERR`` cases and a read in the cycle of a write
   * - ``arith``
     - arithmetic extremes (all 1023, all 0, full blur, radius saturation, threshold 0 and 4095) and the direction
       case, a single bright apron row at the top and at the bottom of a tile
   * - ``core_reset``
     - the core reset alone at a random beat in mid-traffic with an access in the first cycle after release, a
       commit and a refused write while the core is held in reset, and a reset with a partly written set
   * - ``cfg_reset``
     - the register reset alone with accesses in flight, at random phases with a commit pending, and with a load
       held by a paused tile, each followed by a read that fails unless ``PENDING`` is 0
   * - ``fabric_reset``
     - the through-bus reset alone in mid-traffic
   * - ``both_resets``
     - both block resets at their minimum length from a random start, with a load pending at four offsets and both
       phases of ``cfg_clk``, each followed by a read that fails unless ``PENDING`` is 0

With ``LANES = 1`` (a copy of the RTL with the parameter's default changed), where the sustained figure is 1,024
cycles per tile, 10 of the 12 runs pass. Runs ``idle`` and ``commit`` fail there on checks that are written for two
lanes: the latency of ``idle`` expects 103 cycles (``latency from the last input beat 127 and 614 cycles``), and
``commit`` expects the beats of a tile sent back to back to take 512 cycles (``tile 65 took 1023 cycles``). All 71
tiles' data still match the model. This was seen on the 1.0, 1.1 and 1.2 RTL alike, and these two checks are not
yet made aware of ``LANES``.

Release 1.1 testbench
~~~~~~~~~~~~~~~~~~~~~

The ECO level ``twinspot_dof_eco1`` runs the same 12 runs on copies of the RTL and the testbench with the ECO's
patches applied (``make eco-sources``). The patched testbench checks the write readies in every cycle against a
model built from the valids, the write response and the reset pin, with the synchronizer latency of the interface
document (section Resets), and it fails any AXI output that changes other than at a rising edge of ``cfg_clk``. Run
``registers`` adds writes with the address one to three cycles before the data, one to three cycles after it and
together with it, and trains of eight back-to-back writes with ``axi_bready`` held high and held low for one and
for four cycles after each accept. Run ``cfg_reset`` adds writes whose valids rise from two cycles before to two
cycles after the release, and a sweep of the reset pin over every cycle from four before to three after the valids
rise, so that the domain enters reset in each cycle of the handshake. The existing runs on parameter writes while
``PENDING`` is 1 (``commit``) and on ``COMMIT`` with the core held in reset (``core_reset``) cover DR-28.

All 12 runs pass on the patched RTL in 7.5 s of simulation with ``FIGURE tile_cycles`` at 512, and they reach 100%
of its 514 lines and 159 branches. The check of the AXI outputs alone, added to the 1.0 testbench, fails all 12 runs
on the 1.0 RTL with ``BENCH FAIL at 26250: AXI outputs changed 0.625 ns after a rising edge of cfg_clk``. Copies of
the patched RTL with ungated readies, with a ``PENDING`` term in the rise condition and without the ``write_ready``
term fail runs ``cfg_reset``, ``commit`` and ``core_reset``, and every run, in that order.

Release 1.2 testbench
~~~~~~~~~~~~~~~~~~~~~

The ECO level ``twinspot_dof_eco2`` runs the 12 runs on copies of the RTL and the testbench with both rounds of
patches applied (``make eco2-sources``). Its testbench follows ``core_rst_n`` through the synchronizer cycle by
cycle, as it follows ``cfg_rst_n`` for the write readies. In every ``core_clk`` cycle in which the core domain is
surely in reset, from the second rising edge after the pin falls to the second after it rises, ``pix_in_ready``,
``pix_out_valid``, ``pix_out_first`` and ``pix_out_last`` must be low. The ports are sampled once in each cycle,
just before the next rising edge. A cycle next to a pin change within 0.1 ns of an edge is left out, because the
domain may change at either of two edges. A pin that falls less than 0.1 ns before an edge therefore leaves the
first cycle of that reset unchecked, which is the cycle where release 1.1's fault shows. Run ``core_reset`` starts
with five resets whose pin falls 0.3 ns after an edge while an output beat waits with ``pix_out_ready`` low: the
first beat of a tile and its last beat, each with the next tile going in at both phases of ``pix_in_ready``, and
the first beat with both tiles in.

On the release 1.1 RTL the check fails runs ``core_reset`` and ``both_resets`` at ``LANES = 2`` and at
``LANES = 1``. The first line of run ``core_reset`` is ``BENCH FAIL at 1013125: pix_in_ready, pix_out_valid,
pix_out_first high in the core_clk cycle from edge 809, cycle 1 of the core reset, pin low after edge 807`` at
``LANES = 2`` and ``BENCH FAIL at 1681875: pix_out_valid, pix_out_first high in the core_clk cycle from edge 1344,
cycle 1 of the core reset, pin low after edge 1342`` at ``LANES = 1``. On the release 1.2 RTL all 12 runs pass at
``LANES = 2`` in 7.7 s of simulation with ``FIGURE tile_cycles`` at 512, and sign-off's function checks of the
level pass with 100% of lines and branches and 90% and 95% of the mutants caught by the main bench alone. At
``LANES = 1``, run ``core_reset`` passes and runs ``idle`` and ``commit`` fail as above. Copies of the release 1.2
RTL with only ``pix_in_ready`` ungated, and with only ``pix_out_first`` and ``pix_out_last`` ungated, fail the check
on exactly those ports.

Power testbench
~~~~~~~~~~~~~~~

A second testbench, ``tb/twinspot_dof_power_tb.sv``, checks the gate cycles and bank enables that the plan gives
(sections Clock gating and Memories) at ``LANES = 2``. A departure from them costs power and changes no output port.
The sign-off configuration lists it as an extra bench, so it counts for coverage and mutants but not at a release.

The mutant check simulates a flattened netlist in which only cells and macros keep their instances, and the main
testbench may not reach inside the design. A probe module is therefore bound to every ``ICGx1_ASAP7_75t_L`` and
every ``fakeram_256x128``. Each probe takes its instance name from ``%m``, which reads the same in the RTL and in the
flattened netlist, and records in a package the ``core_clk`` edge of every rising edge of its gated clock, or of
every bank clock edge with its write enable. The testbench reads the package once the tiles have drained, and fails
if a named gate or bank was never seen. A variant that read ``dut.u_transpose.bank_enable`` passed the design check,
but the mutant check could not build it (``Can't find definition of 'u_transpose' in dotted scope/variable:
'dut.u_transpose'``). Parameters stay at their reset set and pixel data are random, because no checked rule depends
on them. Output beats are counted and their framing is checked, but their data are not.

Each run checks that:

* every gate of the plan's table of gate cycles is open in exactly the cycles given, computed from the transfer
  cycle of every input beat,
* every bank is written 128 times for each tile of its pair, each in the cycle of its bank stage, and enabled for 128
  reads for each such tile in the same cycles as the other bank of its pair, and is never clocked without
  ``ce_in``,
* all 158 clock gates of the block are closed in every idle window, which starts 60 cycles after the last output
  beat and lasts 200 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it does
   * - ``spaced``
     - an idle window after reset, a single tile of each parity with an idle window after each, two tiles back to
       back and a last idle window, then an 8-cycle core reset in which every gate of the core domain must open at
       every edge from the fourth after the pin falls to the first after it rises
   * - ``stalls``, seed 1
     - four tiles back to back with a gap before 10% of the beats and ``pix_out_ready`` high in 60% of the cycles,
       then an idle window

Each run takes about 0.1 s in Verilator and passes on the 1.0 RTL. Every check was seen to fail on a broken copy of
the RTL: bank column parity inverted, extra enables on the high half of the write data and on the reversal SRAMs'
read and write clocks, a bank whose ``ce_in`` rises only for writes, and a renamed gate.

Mutants
-------

In the release run's sign-off (run R1), the mutant check caught 27 of 30 mutants drawn over all modules and 19 of 20
in control logic, and proved one more of each equivalent. Four mutants survived the 12 runs of the main testbench.
For each, the change was rebuilt by hand and every output port was logged in every cycle of the 12 runs, valid or
not, and the logs equal those of the design. That is evidence from these runs and not a proof.

None of the four changes a port, but each departs from the plan's gate cycles or bank enables. Each was applied by
hand to a copy of the RTL, and both runs of the power testbench fail on the copy. The table gives the first line
that run ``spaced`` prints.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - mutant in run R1
     - change in the copy
     - first failing line
   * - ``dof_transpose``, bank 2 enable stuck at 1
     - ``bank_enable`` taken from its flops ORed with ``4'b0100``
     - ``bank 2 enabled for 4005 reads, expected 256``
   * - ``dof_clock_gate``, reset input inverted in the coefficient unit's region gate
     - ``.reset_n (~core_reset_n)`` on ``u_coef.u_region_gate``
     - ``u_coef.u_region_gate.u_icg open in 2204 cycles that no rule allows, first at edge 20``
   * - ``dof_row_lane`` lane 0, core-column qualifier stuck at 1 in ``result_low``
     - ``o_valid & (o_core | (LANE == 0))``
     - ``u_transpose.u_low_gate.u_icg open in 512 cycles that no rule allows, first at edge 322, cycle N + 11 of
       beat (0, 31) of tile 0``
   * - ``dof_row_lane`` lane 1, ``o_column >= 5'd8`` inverted
     - ``(o_column >= 5'd8) ^ (LANE == 1)``
     - ``lane_1.u_row_lane_1.u_region_gate.u_icg closed in 3 cycles that need it, first at edge 825, cycle N + 34
       of beat (15, 31) of tile 0``

The first mutant keeps bank 2 and the transpose region clocked in every cycle, idle included. The second keeps the
coefficient unit's region gate open outside reset and closes it in reset, so the run also reports it shut in the
core reset. The third loads the low half of the bank write data for columns 31 down to 24 as well, 8 extra loads
for each row pair. The fourth was earlier taken to hold lane 1's region gate open one cycle longer. It does the
opposite: lane 1's result flags never rise, so at the end of each tile the gate closes after cycle N + 33 of row pair
15 instead of N + 34.

With the power testbench added as an extra bench, the command ::

   signoff run signoff/twinspot_dof.toml --only design,bench,coverage,mutants -j 4

gave the figures below, with the release run's beside them. It drew the same mutants as run R1, and run
``stalls`` of the power testbench caught all four former survivors. By the main testbench alone the mutant figures
are those of run R1, and that is what binds at a release. The four checks passed and took 35, 144, 144 and 301 s,
5 min 6 s in all with four threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run R1
     - with the power testbench
   * - mutants over all modules
     - 27 of 30, 1 equivalent
     - 30 of 30, 1 equivalent
   * - mutants in control logic
     - 19 of 20, 1 equivalent
     - 20 of 20, 1 equivalent
   * - survivors
     - 4
     - 0
   * - coverage, lines and branches
     - 509 of 509, 157 of 157
     - 509 of 509, 157 of 157

Why the main testbench does not carry these checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was to move the gate-cycle and bank-enable checks, with the runs ``spaced`` and ``stalls``, into the
main testbench, so that it alone catches the four mutants at a release. This was tried on commit 915a752 and not
committed; the change is kept as ``trials/main_bench_probes.patch``. It put the probe package, the two probe modules
and binds to every clock-gate cell type of the kit (30 types, so that a gate resized by the flow keeps its probe in
a netlist) and to ``fakeram_256x128`` into ``tb/twinspot_dof_tb.sv``, appended the sequence of run ``spaced`` to run
``idle`` (its 4,000-cycle power window counted as the first idle window), and put the sequence of run ``stalls`` at
the start of both ``stalls`` runs. On the RTL all 12 runs passed, with 158 gates seen and the checks made over 4
tiles in each of the three runs. Sign-off's design check then failed the bench::

   FAIL  design       13 of 14 items passed, 9 s
           fail bench/inside: 31 places where the bench reaches inside the design: tb/twinspot_dof_tb.sv:91 bind
           ICGx1_ASAP7_75t_L, tb/twinspot_dof_tb.sv:92 bind ICGx1_ASAP7_75t_R, ... and 26 more

The main testbench may not reach inside the design ('signoff help function', section design), and a bind does. The
four mutants changed no output port in any cycle of the 12 runs (the port logs above), and they change clock and
bank enables, which save power without changing function, so a test at the ports is not expected to catch them; that
was reasoned for one of them and not proved for the others. For the coefficient unit's region gate, for example, the inverted reset input leaves the gate open whenever the unit holds a valid beat, so the unit's valid
flops still take their reset, and the only change is that the gate stays open outside reset. A probe placed inside
a model of a kit cell or macro would pass the design check, but it would reach inside the design all the same, so
it was not done. The four stay caught by the extra bench alone, which counts outside a release.

With the extra bench taken out of a copy of each sign-off configuration (not committed), the command ::

   signoff run <copy> --only design,bench,coverage,mutants -j 4

gave on commit 915a752, for both levels, 27 of 30 mutants caught over all modules and 19 of 20 in control logic
(90% and 95%, against sign-off's bars of 26 of 30 and 14 of 20), with these four as the survivors, the same as run
R1. Coverage and all 12 runs passed at both levels, with 512 cycles per tile.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it shows
   * - ``scripts/reset_xcheck``
     - In Icarus, from an unknown start, no control output of the netlist is unknown after the three resets at
       their minimum length, and one tile and a register access pass.
   * - ``scripts/scan_shift``
     - A pattern shifted through each of the 16 chains comes out after exactly the chain's length, on the right
       clock. CI runs it on the global placement's netlist, where the chains are stitched, and ``make signoff`` on
       every level's final netlist.
   * - ``scripts/check_floorplan.tcl``
     - Utilization, macro halos, orientation and grid, rows beside macros, pin sides, chains and routing layers of
       the placed design and the flow's settings.
   * - ``scripts/report_placement.tcl``
     - Utilization, SLVT share, gated-flop share and the west region's density.
   * - ``scripts/power_ratios.py``
     - Idle and quarter-load standard-cell power as shares of full load, with SRAM power beside them as an estimate.

Each is shown failing by ``tests/checks/`` on broken copies: a control register without its reset, a moved scan
input, a closed clock gate, a turned macro, a moved pin, a missing power run and missing views.

Coverage
--------

Sign-off's coverage check runs in CI on the 12 runs of the bench. In the release run (run R1) they reached 100% of
the RTL's 509 lines and 157 branches. The output saturation in ``dof_output`` is excluded, with the bound of DR-13
as its reason. The exclusion matches the whole line, so the reachable arm of that conditional is excluded with it.
Coverage says that code was reached, not that its effect was checked, and the mutant check is the measure of that.

What is not run yet
-------------------

Sign-off's gate-level simulation and the checks that need a routed layout passed at all three levels in run R6,
the release run of release 1.2 from an empty build folder, with the scan shift simulation and the four-state reset
check on the three final netlists (record "Release run of release 1.2 (run R6)"). Sign-off ran without its release
bars (``--release``) at every level.

The four-state reset check covers one reset sequence (all three resets from time zero) and not a reset alone in
mid-traffic. The scan shift simulation tests shift only, not capture.

Known weaknesses
----------------

* In release 1.0, ``axi_awready`` and ``axi_wready`` depend combinationally on ``axi_awvalid`` and ``axi_wvalid``.
  This list said that AXI allows it, which is wrong: the AMBA AXI protocol specification (section "Clock and reset",
  "Clock") allows no combinational path from inputs to outputs. Release 1.1 drives both readies from one register
  on ``cfg_clk``, gated by the synchronized configuration reset, so a write is accepted one cycle later. The ECO
  level's testbench fails any AXI output that changes away from a rising edge of ``cfg_clk``, and every run of it
  fails on the 1.0 RTL.
* The clock gate of through-bus stage 1 is enabled directly by ``through_in_valid``, and the input beat gate of
  ``dof_input`` by ``pix_in_valid``, so those gate enables come from ports rather than registers.
* The K term of each recursion is the worst path at placement, with 7.7 ps of setup margin before the clock tree.
* Before hold repair, the path from ``u_params.commit_done`` to ``u_regs.done_seen`` misses hold at FF by 4.9 ps,
  because it crosses between the clocks and carries 50 ps of hold uncertainty.
* ``u_regs.done_seen`` takes the configuration reset, but no run can tell it from a flop without one. The reset
  clears the request and ``commit_done`` falls one ``core_clk`` edge later, so before release the flop samples 0
  either way. Runs ``cfg_reset`` and ``both_resets`` fail on a copy whose ``done_seen`` resets to 1 and pass on a
  copy without the reset.
* The bench needs ``/*verilator unroll_disable*/`` on its loops, because without them Verilator took over 20
  minutes to build it.
