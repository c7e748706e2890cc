module dof_output #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [3:0]  result_row,
  input  logic        result_slot,
  input  logic [35:0] result_state_0,
  input  logic [35:0] result_state_1,
  output logic [1:0]  slot_released,

  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic        pix_out_first,
  output logic        pix_out_last,
  output logic [59:0] pix_out_data
);

  logic        region_clock;
  logic        region_enable;
  logic        rounded_clock;
  logic        beat_clock;
  logic [15:0] entry_clock [2];

  logic [29:0] rounded [2];
  logic [15:0] entry_write [2];
  logic [1:0][15:0][29:0] entry;
  logic [959:0] entry_bits;
  logic [1:0]  complete;

  logic        send_slot;
  logic [2:0]  send_beat;
  logic [6:0]  tile_beat;
  logic        load;
  logic        slot_done;

  function automatic logic [9:0] round_state(input logic [11:0] state);
    logic [10:0] sum;
    sum = {1'b0, state[11:2]} + {10'd0, state[1]};
    round_state = sum[10] ? 10'd1023 : sum[9:0];
  endfunction

  function automatic logic [29:0] round_pixel(input logic [35:0] state);
    round_pixel = {round_state(state[35:24]), round_state(state[23:12]), round_state(state[11:0])};
  endfunction

  // clock gates
  assign region_enable = result_valid | (|entry_write[0]) | (|entry_write[1]) | (|complete) | pix_out_valid |
                         (|slot_released);

  dof_clock_gate u_region_gate (
    .clock       (core_clk),
    .enable      (region_enable),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (region_clock)
  );

  dof_clock_gate u_rounded_gate (
    .clock       (region_clock),
    .enable      (result_valid),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (rounded_clock)
  );

  dof_clock_gate u_beat_gate (
    .clock       (region_clock),
    .enable      (load),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  // rounding and the entry to write
  always_ff @(posedge rounded_clock) begin
    rounded[0] <= round_pixel(result_state_0);
    rounded[1] <= round_pixel(result_state_1);
  end

  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      entry_write[0] <= 16'd0;
      entry_write[1] <= 16'd0;
    end else begin
      for (int row = 0; row < 16; row++) begin
        entry_write[0][row] <= result_valid & (result_row == 4'(row)) & ((LANES == 2) | !result_slot);
        entry_write[1][row] <= result_valid & (result_row == 4'(row)) & ((LANES == 2) | result_slot);
      end
    end
  end

  // buffer of two core columns, slot 0 from lane 0 and slot 1 from lane 1 (or both from the one lane)
  for (genvar slot = 0; slot < 2; slot++) begin : slots
    for (genvar row = 0; row < 16; row++) begin : rows
      dof_clock_gate u_entry_gate (
        .clock       (region_clock),
        .enable      (entry_write[slot][row]),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .gated_clock (entry_clock[slot][row])
      );

      logic [29:0] value;

      always_ff @(posedge entry_clock[slot][row]) begin
        value <= (LANES == 2) ? rounded[slot] : rounded[0];
      end

      assign entry[slot][row] = value;
    end
  end

  // A column is complete once row 8, the last that the backward pass produces, is in the buffer.
  assign load = complete[send_slot] & (!pix_out_valid | pix_out_ready);
  assign slot_done = load & (send_beat == 3'd7);

  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      complete <= 2'd0;
      send_slot <= 1'b0;
      send_beat <= 3'd0;
      tile_beat <= 7'd0;
      pix_out_valid <= 1'b0;
      slot_released <= 2'd0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (entry_write[slot][0]) begin
          complete[slot] <= 1'b1;
        end else if (slot_done & (send_slot == 1'(slot))) begin
          complete[slot] <= 1'b0;
        end
        slot_released[slot] <= slot_done & (send_slot == 1'(slot));
      end
      if (load) begin
        send_beat <= send_beat + 3'd1;
        tile_beat <= tile_beat + 7'd1;
      end
      if (slot_done) begin
        send_slot <= !send_slot;
      end
      if (load) begin
        pix_out_valid <= 1'b1;
      end else if (pix_out_ready) begin
        pix_out_valid <= 1'b0;
      end
    end
  end

  // output beat, rows 8 + 2m and 9 + 2m of the column
  always_ff @(posedge beat_clock) begin
    if (!core_reset_n) begin
      pix_out_first <= 1'b0;
      pix_out_last <= 1'b0;
    end else begin
      pix_out_first <= tile_beat == 7'd0;
      pix_out_last <= tile_beat == 7'd127;
    end
  end

  // one flat select, which every simulator takes with a variable index
  assign entry_bits = entry;

  always_ff @(posedge beat_clock) begin
    pix_out_data <= entry_bits[{send_slot, send_beat, 1'b0} * 30 +: 60];
  end

endmodule
