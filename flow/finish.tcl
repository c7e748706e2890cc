# Finishing: filler cells, supply connections, the final database, netlist and extracted parasitics, and the timing
# at each corner on them.
source flow/lib.tcl
source flow/twinspot_dof/setup.tcl
source flow/twinspot_dof/clock.tcl
set ::clock_tree_built 1

load_stage $build/5_2_eco.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted wires at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_summary $build/reports/6_final.txt "final"
report_clock_figures $build/reports/6_final.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/reports/6_final_paths.txt
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $build/reports/6_final_paths.txt
}
