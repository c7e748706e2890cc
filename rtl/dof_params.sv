module dof_params (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic         commit_request,
  output logic         commit_done,
  input  logic [11:0]  programmed_focus,
  input  logic [11:0]  programmed_gain,
  input  logic [11:0]  programmed_threshold,
  input  logic [511:0] programmed_table,

  input  logic         tile_in_progress,
  output logic         load_waiting,
  output logic [11:0]  focus,
  output logic [11:0]  gain,
  output logic [11:0]  threshold,
  output logic [511:0] coefficient_table
);

  logic       load_clock;
  logic       load;
  logic [2:0] settle;

  // A configuration reset asserted together with a core reset clears the request up to four cfg_clk edges
  // after the pins fall, which can be after the core domain has left reset. The load therefore waits four cycles
  // after release, so that a request cleared by that reset is never loaded.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      settle <= 3'd0;
    end else if (settle != 3'd4) begin
      settle <= settle + 3'd1;
    end
  end

  // The request comes from cfg_clk flops. Both clocks share one source, so STA times the path and the copy.
  assign load_waiting = commit_request & !commit_done;
  assign load = load_waiting & !tile_in_progress & (settle == 3'd4);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      commit_done <= 1'b0;
    end else if (load) begin
      commit_done <= 1'b1;
    end else if (!commit_request) begin
      commit_done <= 1'b0;
    end
  end

  // active copy
  dof_clock_gate u_load_gate (
    .clock       (core_clk),
    .enable      (load),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (!core_reset_n) begin
      focus <= 12'd0;
      gain <= 12'd0;
      threshold <= 12'd0;
      coefficient_table <= 512'd0;
    end else begin
      focus <= programmed_focus;
      gain <= programmed_gain;
      threshold <= programmed_threshold;
      coefficient_table <= programmed_table;
    end
  end

endmodule
