module dof_coef (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [83:0]  beat_data,
  input  logic [3:0]   beat_row_pair,
  input  logic [4:0]   beat_column,
  input  logic         beat_tile,

  input  logic [11:0]  focus,
  input  logic [11:0]  gain,
  input  logic [11:0]  threshold,
  input  logic [511:0] coefficient_table,
  output logic         parameters_busy,

  output logic         pixel_valid,
  output logic [59:0]  pixel_color,
  output logic [15:0]  pixel_coefficient,
  output logic [1:0]   pixel_row_edge,
  output logic [1:0]   pixel_column_edge,
  output logic [3:0]   pixel_row_pair,
  output logic [4:0]   pixel_column,
  output logic         pixel_tile
);

  logic        region_clock;
  logic        region_enable;
  logic        distance_clock;
  logic        product_clock;
  logic        coefficient_clock;

  logic [11:0] disparity [2];
  logic [11:0] left [2];
  logic [11:0] above [32];

  logic        c1_valid;
  logic [11:0] c1_focus_distance [2];
  logic [11:0] c1_row_distance [2];
  logic [11:0] c1_column_distance [2];
  logic        c1_row_start;
  logic        c1_column_start;
  logic [59:0] c1_color;
  logic [3:0]  c1_row_pair;
  logic [4:0]  c1_column;
  logic        c1_tile;

  logic        c2_valid;
  logic [15:0] c2_product [2];
  logic [1:0]  c2_row_edge;
  logic [1:0]  c2_column_edge;
  logic [59:0] c2_color;
  logic [3:0]  c2_row_pair;
  logic [4:0]  c2_column;
  logic        c2_tile;

  logic [23:0] product [2];
  logic [5:0]  radius [2];

  function automatic logic [11:0] distance(input logic [11:0] p, input logic [11:0] q);
    distance = (p > q) ? p - q : q - p;
  endfunction

  // clock gates
  assign region_enable = beat_valid | c1_valid | c2_valid | pixel_valid;

  dof_clock_gate u_region_gate (
    .clock       (core_clk),
    .enable      (region_enable),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (region_clock)
  );

  dof_clock_gate u_distance_gate (
    .clock       (region_clock),
    .enable      (beat_valid),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (distance_clock)
  );

  dof_clock_gate u_product_gate (
    .clock       (region_clock),
    .enable      (c1_valid),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (product_clock)
  );

  dof_clock_gate u_coefficient_gate (
    .clock       (region_clock),
    .enable      (c2_valid),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .gated_clock (coefficient_clock)
  );

  // Focus is read into the first stage, gain and threshold into the second and the table into the third, so a
  // load may share the edge at which the last beat of a tile takes its table entry.
  assign parameters_busy = beat_valid | c1_valid;

  always_ff @(posedge region_clock) begin
    if (!core_reset_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      c1_valid <= beat_valid;
      c2_valid <= c1_valid;
      pixel_valid <= c2_valid;
    end
  end

  // distances, pixel 0 against the odd row of the previous row pair and pixel 1 against pixel 0
  assign disparity[0] = beat_data[41:30];
  assign disparity[1] = beat_data[83:72];

  always_ff @(posedge distance_clock) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      c1_focus_distance[pixel] <= distance(disparity[pixel], focus);
      c1_row_distance[pixel] <= distance(disparity[pixel], left[pixel]);
    end
    c1_column_distance[0] <= distance(disparity[0], above[31]);
    c1_column_distance[1] <= distance(disparity[1], disparity[0]);
    c1_row_start <= beat_column == 5'd0;
    c1_column_start <= beat_row_pair == 4'd0;
    c1_color <= {beat_data[71:42], beat_data[29:0]};
    c1_row_pair <= beat_row_pair;
    c1_column <= beat_column;
    c1_tile <= beat_tile;
  end

  // previous column of both rows, and the odd row of the previous row pair
  always_ff @(posedge distance_clock) begin
    left[0] <= disparity[0];
    left[1] <= disparity[1];
    above[0] <= disparity[1];
    for (int column = 1; column < 32; column++) begin
      above[column] <= above[column-1];
    end
  end

  // radius product and edges
  assign product[0] = c1_focus_distance[0] * gain;
  assign product[1] = c1_focus_distance[1] * gain;

  always_ff @(posedge product_clock) begin
    c2_product[0] <= product[0][23:8];
    c2_product[1] <= product[1][23:8];
    c2_row_edge[0] <= c1_row_start | (c1_row_distance[0] > threshold);
    c2_row_edge[1] <= c1_row_start | (c1_row_distance[1] > threshold);
    c2_column_edge[0] <= c1_column_start | (c1_column_distance[0] > threshold);
    c2_column_edge[1] <= c1_column_distance[1] > threshold;
    c2_color <= c1_color;
    c2_row_pair <= c1_row_pair;
    c2_column <= c1_column;
    c2_tile <= c1_tile;
  end

  // radius and table look-up
  assign radius[0] = (|c2_product[0][15:6]) ? 6'd63 : c2_product[0][5:0];
  assign radius[1] = (|c2_product[1][15:6]) ? 6'd63 : c2_product[1][5:0];

  always_ff @(posedge coefficient_clock) begin
    pixel_coefficient[7:0] <= coefficient_table[8*radius[0] +: 8];
    pixel_coefficient[15:8] <= coefficient_table[8*radius[1] +: 8];
    pixel_row_edge <= c2_row_edge;
    pixel_column_edge <= c2_column_edge;
    pixel_color <= c2_color;
    pixel_row_pair <= c2_row_pair;
    pixel_column <= c2_column;
    pixel_tile <= c2_tile;
  end

endmodule
