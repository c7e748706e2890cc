module dof_recursion #(
  parameter int STATES = 1
) (
  input  logic        operand_clock,
  input  logic        state_clock,
  input  logic [11:0] x_in,
  input  logic [7:0]  a_in,
  input  logic        restart_in,
  output logic [11:0] y
);

  logic [11:0] x;
  logic [7:0]  a;
  logic [19:0] k;
  logic        restart;
  logic [11:0] y_same_row;
  logic [19:0] sum;

  // operands, one step ahead of the loop, with (256 - a) x + 128 formed as 256 x + 128 - a x
  always_ff @(posedge operand_clock) begin
    x <= x_in;
    a <= a_in;
    k <= {x_in, 8'd128} - 20'(a_in) * 20'(x_in);
    restart <= restart_in;
  end

  // a * y and k share one carry-save tree, and the restart select is a register
  assign sum = 20'(a) * 20'(y_same_row) + k;

  if (STATES == 2) begin : interleaved
    logic [11:0] y_other_row;

    always_ff @(posedge state_clock) begin
      y_other_row <= y;
      y <= restart ? x : sum[19:8];
    end

    assign y_same_row = y_other_row;
  end else begin : single
    always_ff @(posedge state_clock) begin
      y <= restart ? x : sum[19:8];
    end

    assign y_same_row = y;
  end

endmodule
