# clocks, both ports driven by the 100 MHz scan clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

# The two ports keep the 40 ps skew budget of func between them.
set_clock_uncertainty -setup 70 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 70 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 50 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 50 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# scan_en is high for the whole shift, which selects SI at every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# Every port gets a quarter of the scan period on each side, from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core_clk interfaces and chains 0 to 14
set core_inputs [get_ports {pix_in_valid pix_in_first pix_in_data[*] pix_out_ready through_in_valid
  through_in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {pix_in_ready pix_out_valid pix_out_first pix_out_last pix_out_data[*]
  through_out_valid through_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
  scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$core_outside 0 [get_ports scan_en]

# cfg_clk interfaces and chain 15
set cfg_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready scan_in[15]}]
set cfg_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
  axi_rresp[*] scan_out[15]}]
set_input_delay {*}$cfg_outside -max 2500 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2500 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# resets
set reset_pins [get_ports {core_rst_n cfg_rst_n fabric_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n fabric_rst_n}]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
# Each reset pin is asynchronous and enters only its own synchronizer, with the bound of func.
set_max_delay 1250 -ignore_clock_latency -from $reset_pins
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from $reset_pins
