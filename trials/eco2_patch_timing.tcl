# Timing of the four pixel ports and the worst slacks of a database, patched by ECO 2 or not, on placement
# estimates.
# Usage: ODB=<6_1_patched.odb> openroad -no_init -no_splash -exit trials/eco2_patch_timing.tcl
source flow/lib.tcl
source flow/twinspot_dof/setup.tcl
source flow/twinspot_dof/clock.tcl
set ::clock_tree_built 1
load_stage $::env(ODB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach name {eco2_cell_17 eco2_cell_18 eco2_cell_20 eco2_cell_21} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "eco2 trial: no $name"
    continue
  }
  lassign [$inst getLocation] x y
  puts [format "eco2 trial: %s at %.2f %.2f um" $name [microns $x] [microns $y]]
}
foreach port {pix_in_ready pix_out_valid pix_out_first pix_out_last} {
  report_checks -path_delay max -scenes ss -to [get_ports $port] -format full_clock_expanded -fields {cap slew} \
    -digits 1
  report_checks -path_delay min -scenes ff -to [get_ports $port] -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
