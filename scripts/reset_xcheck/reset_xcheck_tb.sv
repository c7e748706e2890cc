`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real DRIVE_DELAY = 0.25;
  localparam int RESET_CYCLES = 3;
  localparam int IDLE_CYCLES = 400;
  localparam int AXI_TIMEOUT = 64;
  localparam int TILE_TIMEOUT = 4000;
  localparam int IN_BEATS = 512;
  localparam int OUT_BEATS = 128;
  localparam int THROUGH_BEATS = 4;
  localparam int ERROR_LIMIT = 40;
  localparam logic [11:0] FOCUS_ADDRESS = 12'h004;
  localparam logic [31:0] FOCUS_VALUE = 32'h0000_05a3;
  localparam logic [1:0] OKAY = 2'd0;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic         pix_in_first = 1'b0;
  logic [83:0]  pix_in_data = '0;
  logic         pix_out_valid;
  logic         pix_out_ready = 1'b0;
  logic         pix_out_first;
  logic         pix_out_last;
  logic [59:0]  pix_out_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         through_in_valid = 1'b0;
  logic [287:0] through_in_data = '0;
  logic         through_out_valid;
  logic [287:0] through_out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  twinspot_dof dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .pix_in_valid      (pix_in_valid),
    .pix_in_ready      (pix_in_ready),
    .pix_in_first      (pix_in_first),
    .pix_in_data       (pix_in_data),
    .pix_out_valid     (pix_out_valid),
    .pix_out_ready     (pix_out_ready),
    .pix_out_first     (pix_out_first),
    .pix_out_last      (pix_out_last),
    .pix_out_data      (pix_out_data),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .through_in_valid  (through_in_valid),
    .through_in_data   (through_in_data),
    .through_out_valid (through_out_valid),
    .through_out_data  (through_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // clocks, cfg_clk rising with every second core_clk edge
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
      if (core_clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  // edges seen before the current one
  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  // checks at every core_clk edge
  // a domain is in reset from the third edge after its pin falls until the second edge after the pin rises,
  // and its ready and valid outputs must then be low as well as known
  int samples = 0;
  int unknowns = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("FAIL %s at %0.3f ns", message, $realtime);
    end
  endtask

  // narrower values arrive zero-extended
  task automatic check(input string name, input logic [287:0] value, input logic in_reset);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      fail($sformatf("unknown %s = 'h%0h", name, value));
    end else if (in_reset && value != '0) begin
      fail($sformatf("%s = 'h%0h during reset", name, value));
    end
  endtask

  logic core_in_reset;
  logic cfg_in_reset;

  assign core_in_reset = core_edges <= RESET_CYCLES + 1;
  assign cfg_in_reset = cfg_edges <= RESET_CYCLES + 1;

  always @(posedge core_clk) begin
    if (core_edges >= RESET_CYCLES) begin
      check("pix_in_ready", pix_in_ready, core_in_reset);
      check("pix_out_valid", pix_out_valid, core_in_reset);
      check("pix_out_first", pix_out_first, 1'b0);
      check("pix_out_last", pix_out_last, 1'b0);
      check("through_out_valid", through_out_valid, core_in_reset);
      if (pix_out_valid === 1'b1) begin
        check("pix_out_data", pix_out_data, 1'b0);
      end
      if (through_out_valid === 1'b1) begin
        check("through_out_data", through_out_data, 1'b0);
      end
    end
    if (cfg_edges >= RESET_CYCLES) begin
      check("axi_awready", axi_awready, cfg_in_reset);
      check("axi_wready", axi_wready, cfg_in_reset);
      check("axi_bvalid", axi_bvalid, cfg_in_reset);
      check("axi_arready", axi_arready, cfg_in_reset);
      check("axi_rvalid", axi_rvalid, cfg_in_reset);
      if (axi_bvalid === 1'b1) begin
        check("axi_bresp", axi_bresp, 1'b0);
      end
      if (axi_rvalid === 1'b1) begin
        check("axi_rresp", axi_rresp, 1'b0);
        check("axi_rdata", axi_rdata, 1'b0);
      end
    end
  end

  // traffic
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic cfg_cycle();
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    cycles = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        break;
      end
      if (++cycles > AXI_TIMEOUT) begin
        fail("write address and data not accepted");
        break;
      end
    end
    #(DRIVE_DELAY);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    cycles = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (axi_bvalid === 1'b1) begin
        if (axi_bresp !== OKAY) begin
          fail($sformatf("write response %b", axi_bresp));
        end
        break;
      end
      if (++cycles > AXI_TIMEOUT) begin
        fail("no write response");
        break;
      end
    end
    #(DRIVE_DELAY);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    cycles = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (axi_arready === 1'b1) begin
        break;
      end
      if (++cycles > AXI_TIMEOUT) begin
        fail("read address not accepted");
        break;
      end
    end
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    cycles = 0;
    data = 'x;
    while (1) begin
      @(posedge cfg_clk);
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        if (axi_rresp !== OKAY) begin
          fail($sformatf("read response %b", axi_rresp));
        end
        break;
      end
      if (++cycles > AXI_TIMEOUT) begin
        fail("no read data");
        break;
      end
    end
    #(DRIVE_DELAY);
  endtask

  // through-bus beats and their arrival
  logic [287:0] through_sent [$];
  int through_received = 0;

  always @(posedge core_clk) begin
    if (through_out_valid === 1'b1 && core_edges > RESET_CYCLES + 2) begin
      if (through_sent.size() == 0) begin
        fail("through_out_valid without a beat sent");
      end else if (through_out_data !== through_sent.pop_front()) begin
        fail("through-bus beat changed on its way");
      end
      through_received++;
    end
  end

  // output beats of the tile
  int out_beats = 0;

  always @(posedge core_clk) begin
    if (pix_out_valid === 1'b1 && pix_out_ready === 1'b1) begin
      if (pix_out_first !== (out_beats == 0)) begin
        fail($sformatf("pix_out_first = %b on output beat %0d", pix_out_first, out_beats));
      end
      if (pix_out_last !== (out_beats == OUT_BEATS - 1)) begin
        fail($sformatf("pix_out_last = %b on output beat %0d", pix_out_last, out_beats));
      end
      out_beats++;
    end
  end

  logic [31:0] seed = 32'h1234_5678;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  task automatic send_tile();
    int cycles;
    for (int beat = 0; beat < IN_BEATS; beat++) begin
      pix_in_valid = 1'b1;
      pix_in_first = beat == 0;
      for (int word = 0; word < 3; word++) begin
        seed = next_random(seed);
        pix_in_data[word*32 +: 32] = seed;
      end
      cycles = 0;
      while (1) begin
        @(posedge core_clk);
        if (pix_in_ready === 1'b1) begin
          break;
        end
        if (++cycles > TILE_TIMEOUT) begin
          fail($sformatf("input beat %0d not accepted", beat));
          break;
        end
      end
      #(DRIVE_DELAY);
    end
    pix_in_valid = 1'b0;
    pix_in_first = 1'b0;
  endtask

  initial begin
    logic [31:0] read_data;
    int cycles;

    // resets for their minimum length, inputs idle
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    while (cfg_edges < RESET_CYCLES) cfg_cycle();
    cfg_rst_n = 1'b1;
    core_cycles(IDLE_CYCLES);

    // one register write and read
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    cfg_cycle();
    axi_write(FOCUS_ADDRESS, FOCUS_VALUE);
    axi_read(FOCUS_ADDRESS, read_data);
    if (read_data !== FOCUS_VALUE) begin
      fail($sformatf("FOCUS read back as %h, written %h", read_data, FOCUS_VALUE));
    end

    // through-bus beats
    core_cycles(1);
    for (int beat = 0; beat < THROUGH_BEATS; beat++) begin
      through_in_valid = 1'b1;
      for (int word = 0; word < 9; word++) begin
        seed = next_random(seed);
        through_in_data[word*32 +: 32] = seed;
      end
      through_sent.push_back(through_in_data);
      core_cycles(1);
    end
    through_in_valid = 1'b0;

    // one tile with the reset parameter set
    pix_out_ready = 1'b1;
    send_tile();
    cycles = 0;
    while (out_beats < OUT_BEATS && cycles < TILE_TIMEOUT) begin
      core_cycles(1);
      cycles++;
    end
    core_cycles(IDLE_CYCLES);

    if (through_received != THROUGH_BEATS) begin
      fail($sformatf("%0d of %0d through-bus beats arrived", through_received, THROUGH_BEATS));
    end
    if (out_beats != OUT_BEATS) begin
      fail($sformatf("%0d of %0d output beats", out_beats, OUT_BEATS));
    end
    $display("reset_xcheck: %0d samples, %0d unknown, %0d errors, %0d output beats, %0d core cycles", samples,
             unknowns, errors, out_beats, core_edges);
    if (errors != 0) begin
      $fatal(1, "reset_xcheck: FAIL");
    end
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
