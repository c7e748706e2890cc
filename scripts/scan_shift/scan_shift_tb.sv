`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_DELAY = 4.0;
  localparam int MAX_CYCLES = 65536;

  logic        scan_clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  string       pattern_file;

  // functional inputs held idle, resets inactive
  twinspot_dof dut (
    .core_clk          (scan_clock),
    .cfg_clk           (scan_clock),
    .core_rst_n        (1'b1),
    .cfg_rst_n         (1'b1),
    .fabric_rst_n      (1'b1),
    .pix_in_valid      (1'b0),
    .pix_in_ready      (),
    .pix_in_first      (1'b0),
    .pix_in_data       (84'd0),
    .pix_out_valid     (),
    .pix_out_ready     (1'b0),
    .pix_out_first     (),
    .pix_out_last      (),
    .pix_out_data      (),
    .axi_awvalid       (1'b0),
    .axi_awready       (),
    .axi_awaddr        (12'd0),
    .axi_awprot        (3'd0),
    .axi_wvalid        (1'b0),
    .axi_wready        (),
    .axi_wdata         (32'd0),
    .axi_wstrb         (4'd0),
    .axi_bvalid        (),
    .axi_bready        (1'b0),
    .axi_bresp         (),
    .axi_arvalid       (1'b0),
    .axi_arready       (),
    .axi_araddr        (12'd0),
    .axi_arprot        (3'd0),
    .axi_rvalid        (),
    .axi_rready        (1'b0),
    .axi_rdata         (),
    .axi_rresp         (),
    .through_in_valid  (1'b0),
    .through_in_data   (288'd0),
    .through_out_valid (),
    .through_out_data  (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // cycle k drives pattern word k and samples the chains after k edges, just before edge k + 1.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "scan_shift: +cycles and +pattern are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d cycles out of range", cycles);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (int k = 0; k < cycles; k++) begin
      #(DRIVE_DELAY);
      scan_in = pattern[k];
      #(SAMPLE_DELAY - DRIVE_DELAY);
      $display("shift %0d %b %b", k, scan_in, scan_out);
      #(PERIOD / 2 - SAMPLE_DELAY);
      scan_clock = 1'b1;
      #(PERIOD / 2);
      scan_clock = 1'b0;
    end
    $display("scan_shift: done %0d cycles", cycles);
    $finish;
  end

endmodule
