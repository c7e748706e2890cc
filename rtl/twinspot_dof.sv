module twinspot_dof #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         fabric_rst_n,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic         pix_in_first,
  input  logic [83:0]  pix_in_data,

  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic         pix_out_first,
  output logic         pix_out_last,
  output logic [59:0]  pix_out_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         through_in_valid,
  input  logic [287:0] through_in_data,
  output logic         through_out_valid,
  output logic [287:0] through_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_reset_n;
  logic         cfg_reset_n;
  logic         fabric_reset_n;

  // parameters
  logic         commit_request;
  logic         commit_done;
  logic [11:0]  programmed_focus;
  logic [11:0]  programmed_gain;
  logic [11:0]  programmed_threshold;
  logic [511:0] programmed_table;
  logic         load_waiting;
  logic         tile_in_progress;
  logic [11:0]  focus;
  logic [11:0]  gain;
  logic [11:0]  threshold;
  logic [511:0] coefficient_table;

  // input and coefficient unit
  logic         in_tile;
  logic         tile_start;
  logic         beat_valid;
  logic [83:0]  beat_data;
  logic [3:0]   beat_row_pair;
  logic [4:0]   beat_column;
  logic         beat_tile;
  logic         parameters_busy;
  logic         pixel_valid;
  logic [59:0]  pixel_color;
  logic [15:0]  pixel_coefficient;
  logic [1:0]   pixel_row_edge;
  logic [1:0]   pixel_column_edge;
  logic [3:0]   pixel_row_pair;
  logic [4:0]   pixel_column;
  logic         pixel_tile;

  // row lanes
  logic         row_end;
  logic [3:0]   row_end_row_pair;
  logic         row_end_tile;
  logic         row_read;
  logic [5:0]   row_address;
  logic         row_first;
  logic [4:0]   row_column;
  logic         row_pixel;
  logic [3:0]   row_row_pair;
  logic         row_tile;
  logic         write_low;
  logic         write_high;
  logic [44:0]  low_word;
  logic [44:0]  high_word;
  logic [4:0]   write_column;
  logic [3:0]   write_row_pair;
  logic         write_tile;

  // transpose and column lanes
  logic [1:0]   pair_busy;
  logic         column_read;
  logic         column_tile;
  logic [3:0]   column_slot;
  logic [3:0]   column_word;
  logic         column_end;
  logic [89:0]  bank_data_0;
  logic [89:0]  bank_data_1;
  logic         back_read;
  logic [4:0]   back_row;
  logic         back_slot;
  logic         back_first;

  // output
  logic         result_valid;
  logic [3:0]   result_row;
  logic         result_slot;
  logic [35:0]  result_state_0;
  logic [35:0]  result_state_1;
  logic [1:0]   slot_released;

  assign scan_out = 16'd0;

  // resets
  dof_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_reset_n)
  );

  dof_reset_sync u_cfg_reset_sync (
    .clock       (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .reset_n     (cfg_reset_n)
  );

  dof_reset_sync u_fabric_reset_sync (
    .clock       (core_clk),
    .reset_pin_n (fabric_rst_n),
    .reset_n     (fabric_reset_n)
  );

  // registers and parameters
  dof_regs u_regs (
    .cfg_clk              (cfg_clk),
    .cfg_reset_n          (cfg_reset_n),
    .scan_en              (scan_en),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_awprot           (axi_awprot),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arprot           (axi_arprot),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .commit_request       (commit_request),
    .commit_done          (commit_done),
    .programmed_focus     (programmed_focus),
    .programmed_gain      (programmed_gain),
    .programmed_threshold (programmed_threshold),
    .programmed_table     (programmed_table)
  );

  assign tile_in_progress = in_tile | parameters_busy;

  dof_params u_params (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .commit_request       (commit_request),
    .commit_done          (commit_done),
    .programmed_focus     (programmed_focus),
    .programmed_gain      (programmed_gain),
    .programmed_threshold (programmed_threshold),
    .programmed_table     (programmed_table),
    .tile_in_progress     (tile_in_progress),
    .load_waiting         (load_waiting),
    .focus                (focus),
    .gain                 (gain),
    .threshold            (threshold),
    .coefficient_table    (coefficient_table)
  );

  // pixel input
  dof_input #(
    .LANES (LANES)
  ) u_input (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_first  (pix_in_first),
    .pix_in_data   (pix_in_data),
    .pair_busy     (pair_busy),
    .load_waiting  (load_waiting),
    .in_tile       (in_tile),
    .tile_start    (tile_start),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_row_pair (beat_row_pair),
    .beat_column   (beat_column),
    .beat_tile     (beat_tile)
  );

  dof_coef u_coef (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_row_pair     (beat_row_pair),
    .beat_column       (beat_column),
    .beat_tile         (beat_tile),
    .focus             (focus),
    .gain              (gain),
    .threshold         (threshold),
    .coefficient_table (coefficient_table),
    .parameters_busy   (parameters_busy),
    .pixel_valid       (pixel_valid),
    .pixel_color       (pixel_color),
    .pixel_coefficient (pixel_coefficient),
    .pixel_row_edge    (pixel_row_edge),
    .pixel_column_edge (pixel_column_edge),
    .pixel_row_pair    (pixel_row_pair),
    .pixel_column      (pixel_column),
    .pixel_tile        (pixel_tile)
  );

  // control
  dof_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .tile_start       (tile_start),
    .tile_start_tile  (beat_tile),
    .pair_busy        (pair_busy),
    .row_end          (row_end),
    .row_end_row_pair (row_end_row_pair),
    .row_end_tile     (row_end_tile),
    .row_read         (row_read),
    .row_address      (row_address),
    .row_first        (row_first),
    .row_column       (row_column),
    .row_pixel        (row_pixel),
    .row_row_pair     (row_row_pair),
    .row_tile         (row_tile),
    .write_high       (write_high),
    .write_column     (write_column),
    .write_row_pair   (write_row_pair),
    .write_tile       (write_tile),
    .column_read      (column_read),
    .column_tile      (column_tile),
    .column_slot      (column_slot),
    .column_word      (column_word),
    .column_end       (column_end),
    .back_read        (back_read),
    .back_row         (back_row),
    .back_slot        (back_slot),
    .back_first       (back_first),
    .slot_released    (slot_released)
  );

  // row lanes, lane 0 on the even row of each beat
  dof_row_lane #(
    .LANES (LANES),
    .LANE  (0)
  ) u_row_lane_0 (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .pixel_color       (pixel_color),
    .pixel_coefficient (pixel_coefficient),
    .pixel_row_edge    (pixel_row_edge),
    .pixel_column_edge (pixel_column_edge),
    .pixel_row_pair    (pixel_row_pair),
    .pixel_column      (pixel_column),
    .pixel_tile        (pixel_tile),
    .row_end           (row_end),
    .row_end_row_pair  (row_end_row_pair),
    .row_end_tile      (row_end_tile),
    .backward_read     (row_read),
    .backward_address  (row_address),
    .backward_first    (row_first),
    .backward_column   (row_column),
    .backward_pixel    (row_pixel),
    .backward_row_pair (row_row_pair),
    .backward_tile     (row_tile),
    .result_low        (write_low),
    .result_high       (write_high),
    .result_word       (low_word),
    .result_column     (write_column),
    .result_row_pair   (write_row_pair),
    .result_tile       (write_tile)
  );

  if (LANES == 2) begin : lane_1
    dof_row_lane #(
      .LANES (LANES),
      .LANE  (1)
    ) u_row_lane_1 (
      .core_clk          (core_clk),
      .core_reset_n      (core_reset_n),
      .scan_en           (scan_en),
      .pixel_valid       (pixel_valid),
      .pixel_color       (pixel_color),
      .pixel_coefficient (pixel_coefficient),
      .pixel_row_edge    (pixel_row_edge),
      .pixel_column_edge (pixel_column_edge),
      .pixel_row_pair    (pixel_row_pair),
      .pixel_column      (pixel_column),
      .pixel_tile        (pixel_tile),
      .row_end           (),
      .row_end_row_pair  (),
      .row_end_tile      (),
      .backward_read     (row_read),
      .backward_address  (row_address),
      .backward_first    (row_first),
      .backward_column   (row_column),
      .backward_pixel    (row_pixel),
      .backward_row_pair (row_row_pair),
      .backward_tile     (row_tile),
      .result_low        (),
      .result_high       (),
      .result_word       (high_word),
      .result_column     (),
      .result_row_pair   (),
      .result_tile       ()
    );

    dof_col_lane u_col_lane_1 (
      .core_clk       (core_clk),
      .core_reset_n   (core_reset_n),
      .scan_en        (scan_en),
      .forward_read   (column_read),
      .forward_word   (column_word),
      .forward_slot   (column_slot[0]),
      .bank_data      (bank_data_1),
      .column_end     (),
      .backward_read  (back_read),
      .backward_row   (back_row),
      .backward_slot  (back_slot),
      .backward_first (back_first),
      .result_valid   (),
      .result_row     (),
      .result_slot    (),
      .result_state   (result_state_1)
    );
  end else begin : no_lane_1
    assign high_word = low_word;
    assign result_state_1 = result_state_0;
  end

  // transpose banks
  dof_transpose #(
    .LANES (LANES)
  ) u_transpose (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .write_low      (write_low),
    .write_high     (write_high),
    .low_word       (low_word),
    .high_word      (high_word),
    .write_column   (write_column),
    .write_row_pair (write_row_pair),
    .write_tile     (write_tile),
    .read           (column_read),
    .read_tile      (column_tile),
    .read_slot      (column_slot),
    .read_word      (column_word),
    .read_data_0    (bank_data_0),
    .read_data_1    (bank_data_1)
  );

  // column lanes, lane 0 on the even core columns
  dof_col_lane u_col_lane_0 (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .forward_read   (column_read),
    .forward_word   (column_word),
    .forward_slot   (column_slot[0]),
    .bank_data      (bank_data_0),
    .column_end     (column_end),
    .backward_read  (back_read),
    .backward_row   (back_row),
    .backward_slot  (back_slot),
    .backward_first (back_first),
    .result_valid   (result_valid),
    .result_row     (result_row),
    .result_slot    (result_slot),
    .result_state   (result_state_0)
  );

  // pixel output
  dof_output #(
    .LANES (LANES)
  ) u_output (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_row     (result_row),
    .result_slot    (result_slot),
    .result_state_0 (result_state_0),
    .result_state_1 (result_state_1),
    .slot_released  (slot_released),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_first  (pix_out_first),
    .pix_out_last   (pix_out_last),
    .pix_out_data   (pix_out_data)
  );

  // through-bus
  dof_through u_through (
    .core_clk          (core_clk),
    .fabric_reset_n    (fabric_reset_n),
    .scan_en           (scan_en),
    .through_in_valid  (through_in_valid),
    .through_in_data   (through_in_data),
    .through_out_valid (through_out_valid),
    .through_out_data  (through_out_data)
  );

endmodule
