source flow/lib.tcl
source flow/twinspot_dof/setup.tcl
source flow/twinspot_dof/clock.tcl

# port delays follow the tree
set ::clock_tree_built 1

load_stage $build/4_cts.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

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

# slew and timing on the routed estimates, with the moved cells routed again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# Hold repair can stop with a few scan links short (RSZ-0064), when the flop's QN also drives a path with little
# setup slack. A delay buffer in front of the SI pin alone mends them.
set mended {}
set scan_hold_buffer BUFx2_ASAP7_75t_R
foreach corner $corners {
  set ends [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin_ps -group_path_count 500 \
    -endpoint_path_count 1]
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {![string match */SI $name] || [dict exists $mended $name]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set index [dict size $mended]
    insert_buffer -load_pins [list $pin] -buffer_cell $scan_hold_buffer -buffer_name scan_hold_$index \
      -net_name scan_hold_${index}_net -location [list [microns $x] [microns $y]]
    dict set mended $name 1
  }
}
puts "global route: [dict size $mended] scan links with a hold buffer"
detailed_placement
check_placement -verbose

# Legalizing the hold buffers moves most cells a little, and routing every dirty net incrementally had not ended
# after 35 minutes in run G2. A fresh global route takes minutes.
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
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/reports/5_1_grt_paths.txt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $build/reports/5_1_grt_paths.txt
}
