module dof_col_lane (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        forward_read,
  input  logic [3:0]  forward_word,
  input  logic        forward_slot,
  input  logic [89:0] bank_data,
  output logic        column_end,

  input  logic        backward_read,
  input  logic [4:0]  backward_row,
  input  logic        backward_slot,
  input  logic        backward_first,

  output logic        result_valid,
  output logic [3:0]  result_row,
  output logic        result_slot,
  output logic [35:0] result_state
);

  logic        region_clock;
  logic        region_enable;
  logic        forward_data_clock;
  logic        forward_row_clock;
  logic        forward_operand_clock;
  logic        forward_state_clock;
  logic        backward_data_clock;
  logic        backward_operand_clock;
  logic        backward_state_clock;

  // forward pass
  logic        a_valid;
  logic [3:0]  a_word;
  logic        a_slot;
  logic        b_valid;
  logic [3:0]  b_word;
  logic        b_slot;

  logic        p_valid;
  logic        p_second;
  logic [44:0] p_high;
  logic [44:0] row_word;
  logic [3:0]  p_word;
  logic        p_slot;
  logic        row_load;
  logic        take;

  logic        f1_valid;
  logic [7:0]  f1_coefficient;
  logic        f1_column_edge;
  logic [5:0]  f1_address;

  logic        f2_valid;
  logic [7:0]  f2_coefficient;
  logic        f2_column_edge;
  logic [5:0]  f2_address;
  logic [35:0] forward_state;

  // backward pass
  logic        b0_valid;
  logic [5:0]  b0_address;
  logic        b0_first;
  logic [4:0]  b0_row;
  logic        b0_slot;

  logic        b1_valid;
  logic        b1_first;
  logic [4:0]  b1_row;
  logic        b1_slot;
  logic [63:0] reversal_data;

  logic        bp_valid;
  logic [35:0] bp_state;
  logic [7:0]  bp_coefficient;
  logic        bp_column_edge;
  logic        bp_restart;
  logic [4:0]  bp_row;
  logic        bp_slot;

  logic        o_valid;
  logic [4:0]  o_row;
  logic        o_slot;
  logic        o_core;

  // clock gates
  assign region_enable = forward_read | a_valid | b_valid | p_valid | p_second | f1_valid | column_end |
                         f2_valid | backward_read | b0_valid | b1_valid | bp_valid | o_valid | result_valid;

  dof_clock_gate u_region_gate (
    .clock       (core_clk),
    .enable      (region_enable),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (region_clock)
  );

  dof_clock_gate u_forward_data_gate (
    .clock       (region_clock),
    .enable      (b_valid),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (forward_data_clock)
  );

  dof_clock_gate u_forward_row_gate (
    .clock       (region_clock),
    .enable      (row_load),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (forward_row_clock)
  );

  dof_clock_gate u_forward_operand_gate (
    .clock       (region_clock),
    .enable      (take),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (forward_operand_clock)
  );

  dof_clock_gate u_forward_state_gate (
    .clock       (region_clock),
    .enable      (f1_valid),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (forward_state_clock)
  );

  dof_clock_gate u_backward_data_gate (
    .clock       (region_clock),
    .enable      (b1_valid),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (backward_data_clock)
  );

  dof_clock_gate u_backward_operand_gate (
    .clock       (region_clock),
    .enable      (bp_valid),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (backward_operand_clock)
  );

  dof_clock_gate u_backward_state_gate (
    .clock       (region_clock),
    .enable      (o_valid),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (backward_state_clock)
  );

  // bank read, in step with the transpose's access and read data
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= forward_read;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge region_clock) begin
    a_word <= forward_word;
    a_slot <= forward_slot;
    b_word <= a_word;
    b_slot <= a_slot;
  end

  // Rows 2i and 2i + 1 of a bank word go to the recursions in consecutive steps. The row is selected ahead of
  // its register, so that no select sits in front of the operand multiply.
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      p_valid <= 1'b0;
      p_second <= 1'b0;
    end else begin
      p_valid <= b_valid;
      p_second <= p_valid;
    end
  end

  always_ff @(posedge forward_data_clock) begin
    p_high <= bank_data[89:45];
    p_word <= b_word;
    p_slot <= b_slot;
  end

  assign row_load = b_valid | p_valid;

  always_ff @(posedge forward_row_clock) begin
    row_word <= b_valid ? bank_data[44:0] : p_high;
  end

  assign take = p_valid | p_second;

  // forward operands
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      f1_valid <= 1'b0;
      column_end <= 1'b0;
    end else begin
      f1_valid <= take;
      column_end <= p_second & (p_word == 4'd15);
    end
  end

  always_ff @(posedge forward_operand_clock) begin
    f1_coefficient <= row_word[43:36];
    f1_column_edge <= row_word[44];
    f1_address <= {p_slot, p_word, p_second};
  end

  // forward state
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge forward_state_clock) begin
    f2_coefficient <= f1_coefficient;
    f2_column_edge <= f1_column_edge;
    f2_address <= f1_address;
  end

  // backward read and its position
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
    end else begin
      b0_valid <= backward_read;
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge region_clock) begin
    b0_address <= {backward_slot, backward_row};
    b0_first <= backward_first;
    b0_row <= backward_row;
    b0_slot <= backward_slot;
    b1_first <= b0_first;
    b1_row <= b0_row;
    b1_slot <= b0_slot;
  end

  dof_sram_2p64x64 u_reversal_sram (
    .clock         (region_clock),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (b0_valid),
    .read_address  (b0_address),
    .read_data     (reversal_data),
    .write_enable  (f2_valid),
    .write_address (f2_address),
    .write_data    ({19'd0, f2_column_edge, f2_coefficient, forward_state})
  );

  // backward word, restart from the column edge of row r + 1 read one word earlier
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      bp_valid <= 1'b0;
    end else begin
      bp_valid <= b1_valid;
    end
  end

  always_ff @(posedge backward_data_clock) begin
    bp_state <= reversal_data[35:0];
    bp_coefficient <= reversal_data[43:36];
    bp_column_edge <= reversal_data[44];
    bp_restart <= b1_first | bp_column_edge;
    bp_row <= b1_row;
    bp_slot <= b1_slot;
  end

  // backward operands
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= bp_valid;
    end
  end

  always_ff @(posedge backward_operand_clock) begin
    o_row <= bp_row;
    o_slot <= bp_slot;
  end

  // backward state, core rows to the output
  assign o_core = (o_row >= 5'd8) & (o_row <= 5'd23);

  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= o_valid & o_core;
    end
  end

  always_ff @(posedge backward_state_clock) begin
    result_row <= 4'(o_row - 5'd8);
    result_slot <= o_slot;
  end

  // recursions
  for (genvar channel = 0; channel < 3; channel++) begin : channels
    dof_recursion #(
      .STATES (1)
    ) u_forward (
      .operand_clock (forward_operand_clock),
      .state_clock   (forward_state_clock),
      .x_in          (row_word[12*channel +: 12]),
      .a_in          (row_word[43:36]),
      .restart_in    (row_word[44]),
      .y             (forward_state[12*channel +: 12])
    );

    dof_recursion #(
      .STATES (1)
    ) u_backward (
      .operand_clock (backward_operand_clock),
      .state_clock   (backward_state_clock),
      .x_in          (bp_state[12*channel +: 12]),
      .a_in          (bp_coefficient),
      .restart_in    (bp_restart),
      .y             (result_state[12*channel +: 12])
    );
  end

endmodule
