module dof_through (
  input  logic         core_clk,
  input  logic         fabric_reset_n,
  input  logic         scan_en,
  input  logic         through_in_valid,
  input  logic [287:0] through_in_data,
  output logic         through_out_valid,
  output logic [287:0] through_out_data
);

  logic         stage_1_clock;
  logic         stage_1_valid;
  logic [287:0] stage_1_data;
  logic         stage_2_enable;
  logic         stage_2_clock;

  // valids
  always_ff @(posedge core_clk) begin
    if (!fabric_reset_n) begin
      stage_1_valid <= 1'b0;
      through_out_valid <= 1'b0;
    end else begin
      stage_1_valid <= through_in_valid;
      through_out_valid <= stage_1_valid;
    end
  end

  // stage 1
  dof_clock_gate u_stage_1_gate (
    .clock       (core_clk),
    .enable      (through_in_valid),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (stage_1_clock)
  );

  always_ff @(posedge stage_1_clock) begin
    stage_1_data <= through_in_data;
  end

  // stage 2
  // the beat that a fabric reset drops must not reach the output, which holds the last valid beat
  assign stage_2_enable = stage_1_valid & fabric_reset_n;

  dof_clock_gate u_stage_2_gate (
    .clock       (core_clk),
    .enable      (stage_2_enable),
    .reset_n     (1'b1),
    .scan_en     (scan_en),
    .gated_clock (stage_2_clock)
  );

  always_ff @(posedge stage_2_clock) begin
    through_out_data <= stage_1_data;
  end

endmodule
