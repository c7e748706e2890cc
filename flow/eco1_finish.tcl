# final database of an ECO level: the patched layout with the routing of the touched and repaired nets spliced in, its
# netlist, extracted parasitics, and the timing at each corner on them.
source flow/lib.tcl
source flow/twinspot_dof/setup.tcl
source flow/twinspot_dof/clock.tcl
set ::clock_tree_built 1
set eco $::env(ECO_BUILD)

read_libraries
read_physical
read_def $eco/6_3_spliced.def
set_cell_usage
set_wire_parasitics
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "eco finish: some nets are not routed"
}
if {[check_antennas -report_file $eco/reports/6_final_antennas.txt]} {
  error "eco finish: antenna violations, and the kit has no diode to repair them"
}

write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog $eco/6_final.v

# extracted wires at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $eco/6_final.spef
}
report_summary $eco/reports/6_final.txt "eco final"
report_clock_figures $eco/reports/6_final.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $eco/reports/6_final_paths.txt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $eco/reports/6_final_paths.txt
}
foreach port $::env(ECO_PORTS) {
  report_checks -path_delay max -scenes ss -to [get_ports $port] -format full_clock_expanded -digits 1 \
    >> $eco/reports/6_final_paths.txt
}
