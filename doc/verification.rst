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

All 12 runs also pass with ``LANES = 1`` (a copy of the RTL with the parameter's default changed), where the
sustained figure is 1,024 cycles per tile.

Mutants
-------

Sign-off's mutant check catches 27 of 30 mutants drawn over all modules and 19 of 20 in control logic. Four
mutants survive. For each, the change was rebuilt by hand and every output port was logged in every cycle of the 12
runs, valid or not, and the logs equal those of the design. That is evidence from these runs and not a proof.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - why no port changes
   * - ``dof_transpose``, bank 2 enable stuck at 1
     - Bank 2 is read in every cycle. Its writes follow the unchanged write enable, so its contents are the same,
       and the column lanes take bank data only in the cycle after a real read, whose address is unchanged.
   * - ``dof_clock_gate``, reset input inverted
     - It reaches only the coefficient unit's region gate. Outside reset that gate stays open, but the unit's
       valid flops then shift zeros, and the data registers that it holds are restarted at the first beat of every
       tile.
   * - ``dof_row_lane`` lane 0, core-column qualifier stuck at 1
     - It also loads the low half of the bank write data for columns 24 to 31, which is reloaded before every
       bank write.
   * - ``dof_row_lane`` lane 1, column comparison inverted
     - It drives outputs that lane 1 leaves unconnected, and only keeps the lane's region gate open one more cycle.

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
     - A pattern shifted through each of the 16 chains of the placed netlist comes out after exactly the chain's
       length, on the right clock.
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

Sign-off's coverage check runs in CI on the 12 runs of the bench. They reach 100% of the RTL's 494 lines and 149
branches. The output saturation in ``dof_output`` is excluded, with the bound of DR-13 as its reason. The exclusion
matches the whole line, so the reachable arm of that conditional is excluded with it. Coverage says that code was
reached, not that its effect was checked, and the mutant survivors below are the measure of that.

What is not run yet
-------------------

Gate-level simulation and the checks that need a routed layout passed in the release run's sign-off, run R1 from an
empty build folder (``gatesim`` 24 of 24 items, and the scan shift simulation and four-state reset check on its
final netlist). The four-state reset check covers one
reset sequence (all three resets from time zero) and not a reset alone in mid-traffic. The scan shift
simulation tests shift only, not capture.

Known weaknesses
----------------

* ``axi_awready`` and ``axi_wready`` depend combinationally on ``axi_awvalid`` and ``axi_wvalid``, which AXI allows.
  The path from those inputs to those outputs has about 0.47 ns of the 2.5 ns period once both 1.0 ns budgets are
  taken.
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
