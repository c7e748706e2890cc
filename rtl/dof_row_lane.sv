module dof_row_lane #(
  parameter int LANES = 2,
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        pixel_valid,
  input  logic [59:0] pixel_color,
  input  logic [15:0] pixel_coefficient,
  input  logic [1:0]  pixel_row_edge,
  input  logic [1:0]  pixel_column_edge,
  input  logic [3:0]  pixel_row_pair,
  input  logic [4:0]  pixel_column,
  input  logic        pixel_tile,

  output logic        row_end,
  output logic [3:0]  row_end_row_pair,
  output logic        row_end_tile,

  input  logic        backward_read,
  input  logic [5:0]  backward_address,
  input  logic        backward_first,
  input  logic [4:0]  backward_column,
  input  logic        backward_pixel,
  input  logic [3:0]  backward_row_pair,
  input  logic        backward_tile,

  output logic        result_low,
  output logic        result_high,
  output logic [44:0] result_word,
  output logic [4:0]  result_column,
  output logic [3:0]  result_row_pair,
  output logic        result_tile
);

  localparam int STATES = (LANES == 2) ? 1 : 2;

  logic        region_clock;
  logic        region_enable;
  logic        forward_operand_clock;
  logic        forward_state_clock;
  logic        backward_data_clock;
  logic        backward_operand_clock;
  logic        backward_state_clock;

  // forward pass
  logic        second;
  logic        take;
  logic        pixel;
  logic [29:0] color;
  logic [7:0]  coefficient;
  logic        row_edge;
  logic        column_edge;

  logic        f1_valid;
  logic [7:0]  f1_coefficient;
  logic        f1_row_edge;
  logic        f1_column_edge;
  logic [5:0]  f1_address;

  logic        f2_valid;
  logic [7:0]  f2_coefficient;
  logic        f2_row_edge;
  logic        f2_column_edge;
  logic [5:0]  f2_address;
  logic [35:0] forward_state;

  // backward pass
  logic        b0_valid;
  logic [5:0]  b0_address;
  logic        b0_first;
  logic [4:0]  b0_column;
  logic        b0_pixel;
  logic [3:0]  b0_row_pair;
  logic        b0_tile;

  logic        b1_valid;
  logic        b1_first;
  logic [4:0]  b1_column;
  logic        b1_pixel;
  logic [3:0]  b1_row_pair;
  logic        b1_tile;
  logic [63:0] reversal_data;

  logic        p_valid;
  logic [35:0] p_state;
  logic [7:0]  p_coefficient;
  logic        p_column_edge;
  logic [1:0]  p_row_edge;
  logic        p_restart;
  logic [4:0]  p_column;
  logic        p_pixel;
  logic [3:0]  p_row_pair;
  logic        p_tile;

  logic        o_valid;
  logic [7:0]  o_coefficient;
  logic        o_column_edge;
  logic [4:0]  o_column;
  logic        o_pixel;
  logic [3:0]  o_row_pair;
  logic        o_tile;
  logic        o_core;

  logic [7:0]  s_coefficient;
  logic        s_column_edge;
  logic [35:0] backward_state;

  // clock gates
  assign region_enable = pixel_valid | second | f1_valid | row_end | f2_valid | backward_read | b0_valid |
                         b1_valid | p_valid | o_valid | result_low | result_high;

  dof_clock_gate u_region_gate (
    .clock       (core_clk),
    .enable      (region_enable),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (region_clock)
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
    .enable      (p_valid),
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

  // pixel of the beat, both in turn with one lane
  if (LANES == 2) begin : both_lanes
    assign second = 1'b0;
    assign take = pixel_valid;
    assign pixel = 1'(LANE);
  end else begin : one_lane
    always_ff @(posedge region_clock) begin
      if (!core_reset_n) begin
        second <= 1'b0;
      end else begin
        second <= pixel_valid;
      end
    end

    assign take = pixel_valid | second;
    assign pixel = second;
  end

  assign color = pixel ? pixel_color[59:30] : pixel_color[29:0];
  assign coefficient = pixel ? pixel_coefficient[15:8] : pixel_coefficient[7:0];
  assign row_edge = pixel ? pixel_row_edge[1] : pixel_row_edge[0];
  assign column_edge = pixel ? pixel_column_edge[1] : pixel_column_edge[0];

  // forward operands
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      f1_valid <= 1'b0;
      row_end <= 1'b0;
    end else begin
      f1_valid <= take;
      row_end <= take & (pixel_column == 5'd31) & !pixel;
    end
  end

  // The two rows of a pair share 64 words with one lane, so the column order of the addresses flips every row
  // pair and the forward pass writes each word just after the backward pass has read it.
  always_ff @(posedge forward_operand_clock) begin
    f1_coefficient <= coefficient;
    f1_row_edge <= row_edge;
    f1_column_edge <= column_edge;
    row_end_row_pair <= pixel_row_pair;
    row_end_tile <= pixel_tile;
    if (LANES == 2) begin
      f1_address <= {pixel_row_pair[0], pixel_column};
    end else begin
      f1_address <= {pixel_column ^ {5{pixel_row_pair[0]}}, pixel};
    end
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
    f2_row_edge <= f1_row_edge;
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
    b0_address <= backward_address;
    b0_first <= backward_first;
    b0_column <= backward_column;
    b0_pixel <= backward_pixel;
    b0_row_pair <= backward_row_pair;
    b0_tile <= backward_tile;
    b1_first <= b0_first;
    b1_column <= b0_column;
    b1_pixel <= b0_pixel;
    b1_row_pair <= b0_row_pair;
    b1_tile <= b0_tile;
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
    .write_data    ({18'd0, f2_column_edge, f2_row_edge, f2_coefficient, forward_state})
  );

  // backward word
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= b1_valid;
    end
  end

  // The restart of column c is the row edge of column c + 1, read one word earlier (two with one lane).
  always_ff @(posedge backward_data_clock) begin
    p_state <= reversal_data[35:0];
    p_coefficient <= reversal_data[43:36];
    p_row_edge <= {p_row_edge[0], reversal_data[44]};
    p_column_edge <= reversal_data[45];
    p_restart <= b1_first | p_row_edge[STATES-1];
    p_column <= b1_column;
    p_pixel <= b1_pixel;
    p_row_pair <= b1_row_pair;
    p_tile <= b1_tile;
  end

  // backward operands
  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= p_valid;
    end
  end

  always_ff @(posedge backward_operand_clock) begin
    o_coefficient <= p_coefficient;
    o_column_edge <= p_column_edge;
    o_column <= p_column;
    o_pixel <= p_pixel;
    o_row_pair <= p_row_pair;
    o_tile <= p_tile;
  end

  // backward state, core columns to the transpose
  assign o_core = (o_column >= 5'd8) & (o_column <= 5'd23);

  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      result_low <= 1'b0;
      result_high <= 1'b0;
    end else begin
      result_low <= o_valid & o_core & ((LANES == 2) | !o_pixel);
      result_high <= o_valid & o_core & ((LANES == 2) | o_pixel);
    end
  end

  always_ff @(posedge backward_state_clock) begin
    s_coefficient <= o_coefficient;
    s_column_edge <= o_column_edge;
    result_column <= o_column;
    result_row_pair <= o_row_pair;
    result_tile <= o_tile;
  end

  assign result_word = {s_column_edge, s_coefficient, backward_state};

  // recursions
  for (genvar channel = 0; channel < 3; channel++) begin : channels
    dof_recursion #(
      .STATES (STATES)
    ) u_forward (
      .operand_clock (forward_operand_clock),
      .state_clock   (forward_state_clock),
      .x_in          ({color[10*channel +: 10], 2'b00}),
      .a_in          (coefficient),
      .restart_in    (row_edge),
      .y             (forward_state[12*channel +: 12])
    );

    dof_recursion #(
      .STATES (STATES)
    ) u_backward (
      .operand_clock (backward_operand_clock),
      .state_clock   (backward_state_clock),
      .x_in          (p_state[12*channel +: 12]),
      .a_in          (p_coefficient),
      .restart_in    (p_restart),
      .y             (backward_state[12*channel +: 12])
    );
  end

endmodule
