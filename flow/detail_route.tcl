source flow/lib.tcl
source flow/twinspot_dof/setup.tcl
source flow/twinspot_dof/clock.tcl

# port delays follow the tree
set ::clock_tree_built 1

load_stage $build/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Decoupling and filler cells go in before the wires, since decoupling cells placed after routing can break
# spacing to them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# the layers come from set_routing_layers, since the router's own layer options are no longer accepted (DRT-0509)
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed -verbose]} {
  error "detailed route: some nets are not routed"
}
if {[check_antennas -report_file $build/reports/5_route_antennas.txt]} {
  error "detailed route: antenna violations, and the kit has no diode to repair them"
}

# The database goes out before extraction, which drops the router's patches.
write_db $build/5_route.odb
write_def $build/5_route.def
write_verilog $build/5_route.v

# extracted wires at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}
report_summary $build/reports/5_route.txt "detailed route"
report_clock_figures $build/reports/5_route.txt
set channel [open $build/reports/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $build/reports/5_route.txt a]
puts $channel "  router violations $violations"
close $channel
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/reports/5_route_paths.txt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $build/reports/5_route_paths.txt
}
