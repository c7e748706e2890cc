set regions [region_boxes]
set middle_x0 [lindex [dict get $regions west] 2]
set middle_x1 [lindex [dict get $regions east] 0]
lassign [box_size [[ord::get_db_block] getDieArea]] die_width die_height

# core_clk at the north center, where its tree starts
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2.0}] $die_height] \
  -pin_size {0.024 0.6} -force_to_die_boundary

# Scan inputs spread over the north edge and outputs over the south edge beside the banks, in chain order
# from west to east, so that chains stitched by location end near their pins.
set south_spans [list [list 0 $middle_x0] [list $middle_x1 $die_width]]
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {$die_width * ($chain + 0.5) / 16.0}]
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list $x $die_height] -pin_size {0.024 0.6} \
    -force_to_die_boundary
  lassign [lindex $south_spans [expr {$chain / 8}]] x0 x1
  set x [expr {$x0 + ($x1 - $x0) * ($chain % 8 + 0.5) / 8.0}]
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list $x 0] -pin_size {0.024 0.6} \
    -force_to_die_boundary
}

# every other pin by its interface's edge, ordered by the cells that it reaches
set_io_pin_constraint -region left:* -pin_names [get_ports {through_in_valid through_in_data[*]}]
set_io_pin_constraint -region right:* -pin_names [get_ports {through_out_valid through_out_data[*]}]
# The pixel input's pins stand over the north band's first 20 um, where dof_input is, next to the west region's
# dof_coef that reads it (trial T5: the band's west edge held 390 signal pins in its first half micron after
# placement, against 442 with the pins over the west region in run F3).
set pixel_in_x1 [expr {$middle_x0 + 20.0}]
set_io_pin_constraint -region top:$middle_x0-$pixel_in_x1 \
  -pin_names [get_ports {pix_in_valid pix_in_ready pix_in_first pix_in_data[*]}]
set_io_pin_constraint -region top:$pixel_in_x1-$middle_x1 \
  -pin_names [get_ports {axi_* cfg_clk core_rst_n cfg_rst_n fabric_rst_n scan_en}]
set_io_pin_constraint -region bottom:$middle_x1-$die_width \
  -pin_names [get_ports {pix_out_valid pix_out_ready pix_out_first pix_out_last pix_out_data[*]}]
place_pins -hor_layers M4 -ver_layers M5
