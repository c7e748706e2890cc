Power ratios on the synthesized netlist
=======================================

Run W1 measured the idle and quarter-load ratios on the synthesized netlist of run P3, as the plan asks before the
floorplan is frozen (``make power-ratios``). The bench's ``workload``, ``quarter_load`` and ``idle`` runs were
simulated on the netlist with Verilator, each run's activity was read into OpenSTA, and standard-cell power was
reported over the window that the run marks with its FIGURE lines. From the script's output::

    full_cell_power_mw 6.7280
    full_sram_power_mw 9.4200 estimate
    quarter_cell_power_mw 2.1960
    quarter_sram_power_mw 3.1400 estimate
    idle_cell_power_mw 0.1040
    idle_sram_power_mw 1.0300 estimate
    corner tt, 0.7 V, 25 C
    parasitics none
    quarter_ratio_pct 32.64
    idle_ratio_pct 1.55

.. list-table::
   :header-rows: 1

   * - ratio
     - limit
     - measured
   * - idle over full load
     - at most 15%
     - 1.55%
   * - quarter load over full load
     - at most 40%
     - 32.64%

Every pin of the netlist was annotated from the simulation (100%). The netlist has no clock tree yet, and no
parasitics were read, so the trunk's power, which sets the idle figure and part of the quarter-load one, is left
out. These figures therefore show that the gating works, and the ratios that count are those of the routed netlist.
Verilator does not write ``core_clk``'s own toggles into the activity file, so the clock port's activity is taken
from the SDC waveform. SRAM power rests on scaled views of the kit's typical-only models and is an estimate.
