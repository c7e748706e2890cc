source flow/lib.tcl
source flow/twinspot_dof/setup.tcl
source flow/twinspot_dof/clock.tcl

source flow/incremental.tcl

# port delays follow the tree
set ::clock_tree_built 1

load_stage $build/4_cts.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# No capacity is held back. The design uses 14% of the routing resources (21% with a margin), but the corner where
# the west units, the north band and the tops of the SRAM columns meet is full. With 15% held back on every layer
# (runs G3 and G4), the router met that corner by detouring the nets through it, clock nets among them, by up to
# 190 um. On G4's placement, a fresh route at 0.15 left setup -52.5 ps at SS, hold -79.3 ps at FF and 274.0 ps of
# clock-pin slew at SS; at 0 it left setup -11.4 ps, hold -4.8 ps and 58.2 ps, with no overflow (runs G5c and G5
# in the clock-tree record).
set_global_routing_layer_adjustment M2-M7 0.0

# The tree builder gives its subtree roots double spacing. In run G2 the router spent over 20 minutes on the
# congestion around the register file's gated clocks and then dropped those rules one net at a time, so the
# clock nets are routed with the default rule.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "global route: $released clock nets without their non-default rule"

# A hot spot of one or two tracks is left to the detailed router rather than stopping the stage, and the
# overflow stands in the log's final congestion report.
pin_access
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose

# The routed clock wires move the groups apart again, so they are balanced and matched once more.
set_propagated_clock [all_clocks]
global_route -start_incremental
set step $clock_delay_step_ps
lassign [balance_clock_groups core_clk ss $clock_buffers $clock_delay_buffer $step [sram_clock_pin_list] \
  global_routing clock_rebalance] added removed
puts "global route: $added buffers added and $removed removed to balance the core_clk groups"
lassign [balance_clock_groups cfg_clk ss $clock_buffers $clock_delay_buffer $step {} global_routing \
  clock_rebalance_cfg] added removed
puts "global route: $added buffers added and $removed removed to balance the cfg_clk groups"
set added [match_clock_root cfg_clk core_clk ss $clock_delay_buffer $clock_match_ps global_routing clock_rematch]
puts "global route: $added buffers at the cfg_clk root"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_balance.rpt

# Repairs on the routed estimates. Legalization then moves only the cells that the repairs added or resized, and
# holds every other cell where the balancing saw it (after 4,500 hold buffers in run G2, legalization moved most
# cells a little).
estimate_parasitics -global_routing
set before [placement_snapshot]
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -verbose
repair_hold $hold_margin_ps
# the second round, with the flow's usual cells, as in the clock tree stage
repair_timing -hold -hold_margin $hold_margin_ps -verbose

set mended [mend_scan_hold $hold_margin_ps]
puts "global route: $mended scan links with a hold buffer"

# The through-bus repeaters go down to the smallest buffer, and slew repair then sizes up only those that need it.
# Each bus net has a whole cycle between its stages, but repair had sized its repeaters for slew alone. In run F2
# the 288 inter-stage nets carried 576 BUFx12f and took 0.93 mW in the full and quarter windows, and BUFx2 in their
# place read 0.30 mW less on the same wires (power group record of F2).
set downsized 0
foreach inst [through_repeaters_to_downsize] {
  replace_cell [get_cells [list [$inst getName]]] $through_repeater_cell
  incr downsized
}
puts "global route: $downsized through-bus repeaters set to $through_repeater_cell"
repair_design -slew_margin $slew_margin_pct
legalize_changed_cells $before
check_placement -verbose

# The new cells' nets are routed in a fresh global route. Routed incrementally into the capacity that was left,
# they took long detours through the full corner in run G4 (an inverter from the parameters to the coefficient
# unit drove 38 fF at a slew of 455 ps, setup -168.9 ps at SS), and the incremental router moved clock nets too.
# A fresh route shares the corner among all nets, and the clocks keep their balance within about 9 ps (run G5).
# Pin access is found again for the moved cells first.
pin_access
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt -verbose

# ASAP7 has neither antenna rules nor a diode cell, so the check finds nothing to repair.
if {[check_antennas]} {
  error "global route: antenna violations, and the kit has no diode to repair them"
}

estimate_parasitics -global_routing
check_constraints
write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide
report_summary $build/reports/5_1_grt.txt "global route"
report_clock_figures $build/reports/5_1_grt.txt
report_hold_cells $build/reports/5_1_grt.txt
report_clock_detours $build/reports/5_1_grt.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/reports/5_1_grt_paths.txt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $build/reports/5_1_grt_paths.txt
}
