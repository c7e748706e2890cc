module dof_reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  output logic reset_n
);

  // the pin is sampled as data, so assertion and release are both synchronous
  dof_sync u_sync (
    .clock    (clock),
    .data_in  (reset_pin_n),
    .data_out (reset_n)
  );

endmodule
