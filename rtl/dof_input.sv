module dof_input #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic        pix_in_first,
  input  logic [83:0] pix_in_data,

  input  logic [1:0]  pair_busy,
  input  logic        load_waiting,

  output logic        in_tile,
  output logic        tile_start,
  output logic        beat_valid,
  output logic [83:0] beat_data,
  output logic [3:0]  beat_row_pair,
  output logic [4:0]  beat_column,
  output logic        beat_tile
);

  logic       beat_clock;
  logic       accept;
  logic       start;
  logic       keep;
  logic       finish;
  logic       in_tile_next;
  logic       tile;
  logic       tile_next;
  logic       ready_next;
  logic [8:0] count;

  // framing
  assign accept = pix_in_valid & pix_in_ready;
  assign start = accept & !in_tile & pix_in_first;
  assign keep = accept & (in_tile | pix_in_first);
  assign finish = accept & in_tile & (count == 9'd511);
  assign in_tile_next = start | (in_tile & !finish);
  assign tile_next = tile ^ finish;

  // A new tile waits for its bank pair and for a pending parameter load. One lane takes a beat every second cycle.
  if (LANES == 2) begin : both_lanes
    assign ready_next = in_tile_next | (!load_waiting & !pair_busy[tile_next]);
  end else begin : one_lane
    assign ready_next = !accept & (in_tile_next | (!load_waiting & !pair_busy[tile_next]));
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pix_in_ready <= 1'b0;
      in_tile <= 1'b0;
      tile <= 1'b0;
      count <= 9'd0;
      tile_start <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      pix_in_ready <= ready_next;
      in_tile <= in_tile_next;
      tile <= tile_next;
      if (start) begin
        count <= 9'd1;
      end else if (keep) begin
        count <= count + 9'd1;
      end
      tile_start <= start;
      beat_valid <= keep;
    end
  end

  // beat
  dof_clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (keep),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= pix_in_data;
    beat_row_pair <= start ? 4'd0 : count[8:5];
    beat_column <= start ? 5'd0 : count[4:0];
    beat_tile <= tile;
  end

endmodule
