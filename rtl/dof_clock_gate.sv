module dof_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset_n,
  input  logic scan_en,
  output logic gated_clock
);

  logic gate_enable;

  // open while the domain is in reset, so gated registers take their synchronous reset
  assign gate_enable = enable | ~reset_n;

  // the kit cell rather than an always_latch, so RTL and netlist simulate the same gate
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clock),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

endmodule
