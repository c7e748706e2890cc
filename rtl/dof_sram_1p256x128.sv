module dof_sram_1p256x128 (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clock;

  dof_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (enable),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
