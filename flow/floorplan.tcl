source flow/lib.tcl
source flow/twinspot_dof/setup.tcl

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $design_name
set_cell_usage
read_constraints constraints/func.sdc
check_constraints

# outline, macros, regions and pins
source flow/twinspot_dof/floorplan.tcl

# taps, kept off the macros by their halos
tapcell -distance 20 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row shorter than 14 um beside a macro gets no tap at both ends, so none may remain.
foreach row [$block getRows] {
  set length [lindex [box_size [$row getBBox]] 0]
  if {$length < $channel_rows} {
    error "floorplan: row [$row getName] is only $length um long"
  }
}

# partial blockages, after the taps
add_partial_blockages

source flow/twinspot_dof/pdn.tcl

# checks
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_supplies

# signal and clock layers, kept in the database for every later stage
set_routing_layers -signal M2-M7 -clock M4-M7

# region boxes in um, for the placement report and the floorplan check
set channel [open $build/regions.tcl w]
puts $channel "set regions [list [[odb::dbStringProperty_find $block flow_regions] getValue]]"
close $channel

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_summary $build/reports/2_floorplan.txt "floorplan" 0
report_regions $build/reports/2_floorplan.txt
