# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

# The SoC's divider may skew cfg_clk against core_clk by up to 40 ps either way at the ports, so paths between
# the two clocks carry that budget on top of the 30 ps and 10 ps.
set_clock_uncertainty -setup 70 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 70 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 50 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 50 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# scan enable
if {![info exists ::flow_scan_free]} {
  # scan_en is low in func, which selects D at every scan flop. The flow leaves it free, so that repair also
  # sees the chain paths and buffers the enable's tree to the core_clk period.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are scaled estimates of a typical-only view, so the macros take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# pixel input, north
set pixel_inputs [get_ports {pix_in_valid pix_in_first pix_in_data[*]}]
set_input_delay {*}$core_outside -max 450 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 450 [get_ports pix_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_in_ready]

# pixel output, south
set pixel_outputs [get_ports {pix_out_valid pix_out_first pix_out_last pix_out_data[*]}]
set_output_delay {*}$core_outside -max 500 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs
set_input_delay {*}$core_outside -max 500 [get_ports pix_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_out_ready]

# configuration, on cfg_clk
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
  axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 1000 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1000 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# through-bus, west in and east out
set through_inputs [get_ports {through_in_valid through_in_data[*]}]
set through_outputs [get_ports {through_out_valid through_out_data[*]}]
set_input_delay {*}$core_outside -max 550 $through_inputs
set_input_delay {*}$core_outside -min 0 $through_inputs
set_output_delay {*}$core_outside -max 550 $through_outputs
set_output_delay {*}$core_outside -min 0 $through_outputs

# resets
set reset_pins [get_ports {core_rst_n cfg_rst_n fabric_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n fabric_rst_n}]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
# Each reset pin is asynchronous and enters only its own synchronizer. The bound keeps the pin within one
# core_clk period of the synchronizer's first stage, wherever the clocks' latencies put the edges.
set_max_delay 1250 -ignore_clock_latency -from $reset_pins
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from $reset_pins

# scan chains
# The SI checks of the chain ends stay in func, although the chain moves only while scan_en is high. Half a
# period on each side of the chain ports keeps them met.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 625 $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max 625 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$cfg_outside -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside 0 [get_ports scan_en]
