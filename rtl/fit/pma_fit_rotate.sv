// One vectoring CORDIC iteration as one pipeline stage.
module pma_fit_rotate #(
  parameter int ITERATION = 2,
  parameter int Y_IN_W = 18,
  parameter int Y_OUT_W = 18
) (
  input  logic                      clk,
  input  logic [17:0]               x_in,
  input  logic signed [Y_IN_W-1:0]  y_in,
  input  logic [ITERATION-1:1]      turn_in,    // earlier iterations, 1 for clockwise
  input  logic [6:0]                fold_in,
  output logic [17:0]               x_out,
  output logic signed [Y_OUT_W-1:0] y_out,
  output logic [ITERATION:1]        turn_out,
  output logic [6:0]                fold_out
);

  // Each update is one adder: the step is inverted for a subtraction and
  // the rounding bit goes in as carry, through an extra low bit, so
  // x +- round(y / 2^i) needs no separate incrementer.
  logic                  clockwise;
  logic signed [17:0]    y_step;
  logic [Y_IN_W-1:0]     x_step;
  logic                  x_carry;
  logic                  y_carry;
  logic [18:0]           x_wide;
  logic [Y_IN_W:0]       y_wide;

  assign clockwise = !y_in[Y_IN_W-1];
  assign y_step = 18'(y_in) >>> ITERATION;
  assign x_step = Y_IN_W'(x_in >> ITERATION);
  assign x_carry = clockwise ~^ y_in[ITERATION-1];
  assign y_carry = clockwise ^ x_in[ITERATION-1];
  assign x_wide = {x_in, 1'b1} + {clockwise ? y_step : ~y_step, x_carry};
  assign y_wide = {y_in, 1'b1} + {clockwise ? ~x_step : x_step, y_carry};

  always_ff @(posedge clk) begin
    x_out <= x_wide[18:1];
    y_out <= y_wide[Y_OUT_W:1];
    turn_out <= {clockwise, turn_in};
    fold_out <= fold_in;
  end

endmodule
