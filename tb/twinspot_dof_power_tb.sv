`timescale 1ns/1ps

package twinspot_dof_power_pkg;

  longint core_edge = -1;
  bit watching = 1'b0;
  string gate_names [$];
  longint gate_edges [string][$];
  longint bank_writes [string][$];
  longint bank_reads [string][$];
  string faults [$];

  // "top.dut.u_transpose.u_low_gate.u_icg.power_probe" becomes "u_transpose.u_low_gate.u_icg". Escapes and
  // blanks are dropped, so a flattened netlist with escaped names gives the same name as the RTL hierarchy.
  function automatic string block_name(string path);
    string name;
    int start;
    int last_dot;

    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end

    name = "";
    for (int i = start; i < path.len(); i++) begin
      if (path[i] != 8'h5C && path[i] != 8'h20) name = {name, path.substr(i, i)};
    end

    last_dot = -1;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == 8'h2E) last_dot = i;
    end
    return last_dot > 0 ? name.substr(0, last_dot - 1) : name;
  endfunction

endpackage

module twinspot_dof_gate_probe (
  input logic GCLK
);

  import twinspot_dof_power_pkg::*;

  string name;

  initial begin
    name = block_name($sformatf("%m"));
    gate_names.push_back(name);
  end

  always @(posedge GCLK) begin
    if (watching) gate_edges[name].push_back(core_edge);
  end

endmodule

module twinspot_dof_bank_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  import twinspot_dof_power_pkg::*;

  string name;

  initial name = block_name($sformatf("%m"));

  always @(posedge clk) begin
    if (watching) begin
      if (ce_in !== 1'b1) faults.push_back($sformatf("%s clocked without ce_in at edge %0d", name, core_edge));
      else if (we_in === 1'b1) bank_writes[name].push_back(core_edge);
      else if (we_in === 1'b0) bank_reads[name].push_back(core_edge);
      else faults.push_back($sformatf("%s has an unknown we_in at edge %0d", name, core_edge));
    end
  end

endmodule

// The design is flattened for the mutant runs, so the probes are bound to the cell and macro types, which keep
// their instance names in both forms, and report through the package.
bind ICGx1_ASAP7_75t_L twinspot_dof_gate_probe power_probe (.GCLK(GCLK));
bind fakeram_256x128 twinspot_dof_bank_probe power_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));

module twinspot_dof_power_tb;

  import twinspot_dof_power_pkg::*;

  localparam int BEATS = 512;
  localparam int OUT_BEATS = 128;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int IDLE_CYCLES = 200;
  localparam int SETTLE_CYCLES = 60;

  // dut ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic pix_in_first = 1'b0;
  logic [83:0] pix_in_data = '0;
  logic pix_out_valid;
  logic pix_out_ready = 1'b1;
  logic pix_out_first;
  logic pix_out_last;
  logic [59:0] pix_out_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic through_in_valid = 1'b0;
  logic [287:0] through_in_data = '0;
  logic through_out_valid;
  logic [287:0] through_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  twinspot_dof dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .pix_in_valid     (pix_in_valid),
    .pix_in_ready     (pix_in_ready),
    .pix_in_first     (pix_in_first),
    .pix_in_data      (pix_in_data),
    .pix_out_valid    (pix_out_valid),
    .pix_out_ready    (pix_out_ready),
    .pix_out_first    (pix_out_first),
    .pix_out_last     (pix_out_last),
    .pix_out_data     (pix_out_data),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .through_in_valid (through_in_valid),
    .through_in_data  (through_in_data),
    .through_out_valid(through_out_valid),
    .through_out_data (through_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // errors
  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    errors++;
  endfunction

  // random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  // clocks, cfg_clk rising on every second core_clk edge
  real period_ns = 1.25;
  real half_ns = 0.625;
  bit clocks_started = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    half_ns = period_ns / 2.0;
    clocks_started = 1'b1;
    forever begin
      #(half_ns);
      core_edge++;
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
      #(half_ns);
      core_clk = 1'b0;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  always @(posedge core_clk) begin
    if (core_edge > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog after %0d cycles", core_edge));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

  // Expected clock edges of the watched gates, keyed by the core_clk edge at which the gated clock rises. A gate
  // that is open in cycle k of a beat transferred at edge e rises at edge e + k.
  bit coef_edges [longint];
  bit lane_edges [longint];
  bit reversal_write_edges [longint];
  bit reversal_read_edges [longint];
  bit half_edges [longint];
  int bank_write_edges [longint];
  int tiles_of_pair [2];
  longint row_end_edges [$];
  string row_end_names [$];

  function automatic void expect_beat(longint e, int tile, int beat);
    int column;
    column = beat % 32;
    for (int k = 1; k <= 4; k++) coef_edges[e + k] = 1'b1;
    for (int k = 4; k <= 6; k++) lane_edges[e + k] = 1'b1;
    reversal_write_edges[e + 6] = 1'b1;
    if (column == 31) begin
      row_end_edges.push_back(e);
      row_end_names.push_back($sformatf("beat (%0d, 31) of tile %0d", beat / 32, tile));
      for (int k = 6; k <= 34; k++) lane_edges[e + k] = 1'b1;
      for (int k = 7; k <= 30; k++) reversal_read_edges[e + k] = 1'b1;
      for (int k = 19; k <= 34; k++) half_edges[e + k] = 1'b1;
      for (int step = 8; step <= 23; step++) bank_write_edges[e + 12 + step] = 2 * (tile % 2) + (31 - step) % 2;
    end
  endfunction

  // pixel input, driven after the falling edge, with pix_in_ready stable until the rising edge
  int tiles_sent = 0;
  int gap_permille = 0;

  task automatic send_tile();
    int tile;
    tile = tiles_sent;
    for (int beat = 0; beat < BEATS; beat++) begin
      /*verilator unroll_disable*/
      while (chance(gap_permille)) begin
        pix_in_valid = 1'b0;
        @(negedge core_clk);
      end
      pix_in_valid = 1'b1;
      pix_in_first = beat == 0;
      pix_in_data = 84'({random32(), random32(), random32()});
      while (!pix_in_ready) @(negedge core_clk);
      expect_beat(core_edge + 1, tile, beat);
      @(negedge core_clk);
    end
    pix_in_valid = 1'b0;
    pix_in_first = 1'b0;
    tiles_sent++;
    tiles_of_pair[tile % 2]++;
  endtask

  // pixel output, framing and count only
  int out_permille = 1000;
  int out_beats = 0;

  always @(negedge core_clk) pix_out_ready = chance(out_permille);

  always @(posedge core_clk) begin
    if (core_rst_n && pix_out_valid && pix_out_ready) begin
      if (pix_out_first != (out_beats % OUT_BEATS == 0)) fail($sformatf("pix_out_first wrong at beat %0d", out_beats));
      if (pix_out_last != (out_beats % OUT_BEATS == OUT_BEATS - 1))
        fail($sformatf("pix_out_last wrong at beat %0d", out_beats));
      out_beats++;
    end
  end

  task automatic wait_drained();
    while (out_beats < tiles_sent * OUT_BEATS) @(negedge core_clk);
  endtask

  // cycles with no work in the block, in which every gate must stay closed
  longint idle_first [$];
  longint idle_last [$];

  task automatic idle_window();
    core_cycles(SETTLE_CYCLES);
    idle_first.push_back(core_edge + 1);
    core_cycles(IDLE_CYCLES);
    idle_last.push_back(core_edge);
  endtask

  // checks
  function automatic string cycle_name(longint e);
    for (int i = row_end_edges.size() - 1; i >= 0; i--) begin
      if (row_end_edges[i] <= e && e - row_end_edges[i] < 64)
        return $sformatf("edge %0d, cycle N + %0d of %s", e, e - row_end_edges[i], row_end_names[i]);
    end
    return $sformatf("edge %0d", e);
  endfunction

  function automatic int count_edges(longint edges [$], longint first, longint last);
    int count;
    count = 0;
    foreach (edges[i]) if (edges[i] >= first && edges[i] <= last) count++;
    return count;
  endfunction

  function automatic void check_gate(string name, bit expected [longint]);
    longint edges [$];
    bit seen [longint];
    int extra;
    int missing;
    longint first_extra;
    longint first_missing;

    if (!gate_edges.exists(name)) begin
      fail($sformatf("%s never clocked", name));
      return;
    end
    edges = gate_edges[name];
    extra = 0;
    missing = 0;
    foreach (edges[i]) begin
      seen[edges[i]] = 1'b1;
      if (!expected.exists(edges[i])) begin
        if (extra == 0) first_extra = edges[i];
        extra++;
      end
    end
    foreach (expected[e]) begin
      if (!seen.exists(e)) begin
        if (missing == 0) first_missing = e;
        missing++;
      end
    end
    $display("gate %s: %0d edges, %0d expected", name, seen.size(), expected.size());
    if (extra > 0) fail($sformatf("%s open in %0d cycles that no rule allows, first at %s", name, extra,
                                  cycle_name(first_extra)));
    if (missing > 0) fail($sformatf("%s closed in %0d cycles that need it, first at %s", name, missing,
                                    cycle_name(first_missing)));
  endfunction

  function automatic void check_banks();
    for (int bank = 0; bank < 4; bank++) begin
      string name;
      longint writes_seen [$];
      int reads;
      int writes;
      int wrong;
      longint first_wrong;
      name = $sformatf("u_transpose.u_bank_%0d_sram.u_macro", bank);
      reads = bank_reads.exists(name) ? bank_reads[name].size() : 0;
      writes = bank_writes.exists(name) ? bank_writes[name].size() : 0;

      // every bank word of a core column is written once per tile, in the cycle after its backward state
      wrong = 0;
      if (writes > 0) writes_seen = bank_writes[name];
      foreach (writes_seen[i]) begin
        if (!bank_write_edges.exists(writes_seen[i]) || bank_write_edges[writes_seen[i]] != bank) begin
          if (wrong == 0) first_wrong = writes_seen[i];
          wrong++;
        end
      end
      $display("bank %0d: %0d writes and %0d reads, %0d tiles of its pair", bank, writes, reads,
               tiles_of_pair[bank / 2]);
      if (wrong > 0) fail($sformatf("bank %0d written in %0d wrong cycles, first at %s", bank, wrong,
                                    cycle_name(first_wrong)));
      if (writes != 128 * tiles_of_pair[bank / 2])
        fail($sformatf("bank %0d written %0d times, expected %0d", bank, writes, 128 * tiles_of_pair[bank / 2]));
      if (reads != 128 * tiles_of_pair[bank / 2])
        fail($sformatf("bank %0d enabled for %0d reads, expected %0d", bank, reads, 128 * tiles_of_pair[bank / 2]));
    end

    // both banks of a pair are read in the same cycles
    for (int pair = 0; pair < 2; pair++) begin
      string even;
      string odd;
      even = $sformatf("u_transpose.u_bank_%0d_sram.u_macro", 2 * pair);
      odd = $sformatf("u_transpose.u_bank_%0d_sram.u_macro", 2 * pair + 1);
      if (bank_reads.exists(even) != bank_reads.exists(odd) ||
          (bank_reads.exists(even) && bank_reads[even] != bank_reads[odd]))
        fail($sformatf("banks %0d and %0d are not read in the same cycles", 2 * pair, 2 * pair + 1));
    end
  endfunction

  function automatic void check_idle();
    foreach (gate_names[g]) begin
      string name;
      name = gate_names[g];
      if (!gate_edges.exists(name)) continue;
      foreach (idle_first[w]) begin
        int count;
        count = count_edges(gate_edges[name], idle_first[w], idle_last[w]);
        if (count > 0) fail($sformatf("%s open in %0d of %0d idle cycles from edge %0d", name, count,
                                      idle_last[w] - idle_first[w] + 1, idle_first[w]));
      end
    end
  endfunction

  function automatic void check_faults();
    foreach (faults[i]) begin
      if (i < 10) fail(faults[i]);
    end
    if (faults.size() > 10) fail($sformatf("%0d SRAM faults in all", faults.size()));
  endfunction

  function automatic void check_all();
    if (gate_names.size() == 0) fail("no clock gate was seen");
    check_gate("u_coef.u_region_gate.u_icg", coef_edges);
    check_gate("u_row_lane_0.u_region_gate.u_icg", lane_edges);
    check_gate("lane_1.u_row_lane_1.u_region_gate.u_icg", lane_edges);
    check_gate("u_row_lane_0.u_reversal_sram.u_write_clock_gate.u_icg", reversal_write_edges);
    check_gate("lane_1.u_row_lane_1.u_reversal_sram.u_write_clock_gate.u_icg", reversal_write_edges);
    check_gate("u_row_lane_0.u_reversal_sram.u_read_clock_gate.u_icg", reversal_read_edges);
    check_gate("lane_1.u_row_lane_1.u_reversal_sram.u_read_clock_gate.u_icg", reversal_read_edges);
    check_gate("u_transpose.u_low_gate.u_icg", half_edges);
    check_gate("u_transpose.u_high_gate.u_icg", half_edges);
    check_banks();
    check_idle();
    check_faults();
  endfunction

  // Every gate of the core domain opens while the domain is in reset. The pin falls within the cycle after edge
  // fall and rises within the cycle after edge rise, so the synchronized reset is surely low from the third edge
  // after the fall to the second after the rise.
  task automatic check_reset_opens_gates();
    longint fall;
    longint rise;

    gate_edges.delete();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fall = core_edge;
    core_cycles(8);
    core_rst_n = 1'b1;
    rise = core_edge;
    core_cycles(10);
    foreach (gate_names[g]) begin
      string name;
      int count;
      name = gate_names[g];
      if (name.substr(0, 5) == "u_regs" || name.substr(0, 8) == "u_through") continue;
      count = gate_edges.exists(name) ? count_edges(gate_edges[name], fall + 4, rise + 1) : 0;
      if (count != rise - fall - 2) fail($sformatf("%s open in %0d of the %0d cycles in reset", name, count,
                                                   rise - fall - 2));
    end
  endtask

  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test)) test = "spaced";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0) random_state = 1;

    // power-up reset of every domain
    wait (clocks_started);
    core_cycles(10);
    #(period_ns / 3.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_cycles(10);
    watching = 1'b1;
    idle_window();

    case (test)
      // single tiles through the empty block, then two back to back, each pair once
      "spaced": begin
        send_tile();
        wait_drained();
        idle_window();
        send_tile();
        wait_drained();
        idle_window();
        send_tile();
        send_tile();
      end
      // input gaps and output stalls, four tiles back to back
      "stalls": begin
        gap_permille = 100;
        out_permille = 600;
        repeat (4) send_tile();
      end
      default: fail({"unknown test ", test});
    endcase

    wait_drained();
    out_permille = 1000;
    idle_window();
    check_all();
    if (test == "spaced") check_reset_opens_gates();
    watching = 1'b0;

    $display("test %s: %0d tiles, %0d output beats, %0d gates, %0d cycles", test, tiles_sent, out_beats,
             gate_names.size(), core_edge);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
