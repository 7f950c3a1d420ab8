// Vectoring CORDIC of one lane: octant fold, normalization and fifteen rotations.
module pma_fit_cordic
  import pma_pkg::*;
(
  input  logic                clk,
  input  logic [SAMPLE_W-1:0] re,
  input  logic [SAMPLE_W-1:0] im,
  output logic [17:0]         magnitude,    // stage 11, 2 * K * |v| * 2^shift
  output logic [3:0]          shift,        // stage 11
  output logic [15:1]         turn,         // stage 16, 1 where iteration i turned clockwise
  output logic                swap,         // stage 16, |im| > |re|
  output logic                negative_re,  // stage 16
  output logic                negative_im,  // stage 16
  output logic                zero          // stage 16, zero estimate
);

  // STAGE 1: MAGNITUDES
  logic [15:0] re_abs_q;
  logic [15:0] im_abs_q;
  logic [1:0]  sign_q;

  always_ff @(posedge clk) begin
    re_abs_q <= re[15] ? 16'(-re) : re;
    im_abs_q <= im[15] ? 16'(-im) : im;
    sign_q <= {re[15], im[15]};
  end

  // STAGE 2: FOLD INTO THE FIRST OCTANT AND NORMALIZE
  // Both parts are shifted until bit 15 of the larger is set, which gives
  // every estimate the angle and magnitude resolution of a full-scale one.
  // The shift and the comparison run side by side on the stage 1 values.
  logic [15:0] either;
  logic        fold_swap;
  logic [3:0]  leading_zeros;
  logic [15:0] re_normal;
  logic [15:0] im_normal;

  assign fold_swap = im_abs_q > re_abs_q;
  assign either = re_abs_q | im_abs_q;

  always_comb begin
    leading_zeros = 4'd15;
    for (int b = 0; b < 16; b++) begin
      if (either[b]) begin
        leading_zeros = 4'(15 - b);
      end
    end
  end

  assign re_normal = re_abs_q << leading_zeros;
  assign im_normal = im_abs_q << leading_zeros;

  logic [15:0] large_q;
  logic [15:0] small_q;
  logic [6:0]  fold_2_q;    // {swap, negative re, negative im, shift}

  always_ff @(posedge clk) begin
    large_q <= fold_swap ? im_normal : re_normal;
    small_q <= fold_swap ? re_normal : im_normal;
    fold_2_q <= {fold_swap, sign_q, leading_zeros};
  end

  // STAGE 3: FIRST ROTATION
  // Iteration 1 always turns clockwise because y is not negative, and with
  // one guard bit its steps need no rounding.
  logic [17:0]        x_2_q;
  logic signed [17:0] y_2_q;
  logic [6:0]         fold_3_q;

  always_ff @(posedge clk) begin
    x_2_q <= {1'b0, large_q, 1'b0} + 18'(small_q);
    y_2_q <= {1'b0, small_q, 1'b0} - 18'(large_q);
    fold_3_q <= fold_2_q;
  end

  // STAGES 4 TO 11: ITERATIONS 2 TO 9
  // x_i, y_i and turn_i enter iteration i, fold_s is the stage s copy.
  // The y register narrows with the residual angle. Before iteration i it
  // has min(18, 21 - i) bits, one more than the largest |y| needs.
  logic [17:0]        x_3;
  logic signed [17:0] y_3;
  logic [2:1]         turn_3;
  logic [6:0]         fold_4;
  logic [17:0]        x_4;
  logic signed [16:0] y_4;
  logic [3:1]         turn_4;
  logic [6:0]         fold_5;
  logic [17:0]        x_5;
  logic signed [15:0] y_5;
  logic [4:1]         turn_5;
  logic [6:0]         fold_6;
  logic [17:0]        x_6;
  logic signed [14:0] y_6;
  logic [5:1]         turn_6;
  logic [6:0]         fold_7;
  logic [17:0]        x_7;
  logic signed [13:0] y_7;
  logic [6:1]         turn_7;
  logic [6:0]         fold_8;
  logic [17:0]        x_8;
  logic signed [12:0] y_8;
  logic [7:1]         turn_8;
  logic [6:0]         fold_9;
  logic [17:0]        x_9;
  logic signed [11:0] y_9;
  logic [8:1]         turn_9;
  logic [6:0]         fold_10;
  logic signed [10:0] y_10;
  logic [9:1]         turn_10;
  logic [6:0]         fold_11;

  pma_fit_rotate #(.ITERATION(2), .Y_IN_W(18), .Y_OUT_W(18)) u_rotate_2 (
    .clk      (clk),
    .x_in     (x_2_q),
    .y_in     (y_2_q),
    .turn_in  (1'b1),
    .fold_in  (fold_3_q),
    .x_out    (x_3),
    .y_out    (y_3),
    .turn_out (turn_3),
    .fold_out (fold_4)
  );

  pma_fit_rotate #(.ITERATION(3), .Y_IN_W(18), .Y_OUT_W(17)) u_rotate_3 (
    .clk      (clk),
    .x_in     (x_3),
    .y_in     (y_3),
    .turn_in  (turn_3),
    .fold_in  (fold_4),
    .x_out    (x_4),
    .y_out    (y_4),
    .turn_out (turn_4),
    .fold_out (fold_5)
  );

  pma_fit_rotate #(.ITERATION(4), .Y_IN_W(17), .Y_OUT_W(16)) u_rotate_4 (
    .clk      (clk),
    .x_in     (x_4),
    .y_in     (y_4),
    .turn_in  (turn_4),
    .fold_in  (fold_5),
    .x_out    (x_5),
    .y_out    (y_5),
    .turn_out (turn_5),
    .fold_out (fold_6)
  );

  pma_fit_rotate #(.ITERATION(5), .Y_IN_W(16), .Y_OUT_W(15)) u_rotate_5 (
    .clk      (clk),
    .x_in     (x_5),
    .y_in     (y_5),
    .turn_in  (turn_5),
    .fold_in  (fold_6),
    .x_out    (x_6),
    .y_out    (y_6),
    .turn_out (turn_6),
    .fold_out (fold_7)
  );

  pma_fit_rotate #(.ITERATION(6), .Y_IN_W(15), .Y_OUT_W(14)) u_rotate_6 (
    .clk      (clk),
    .x_in     (x_6),
    .y_in     (y_6),
    .turn_in  (turn_6),
    .fold_in  (fold_7),
    .x_out    (x_7),
    .y_out    (y_7),
    .turn_out (turn_7),
    .fold_out (fold_8)
  );

  pma_fit_rotate #(.ITERATION(7), .Y_IN_W(14), .Y_OUT_W(13)) u_rotate_7 (
    .clk      (clk),
    .x_in     (x_7),
    .y_in     (y_7),
    .turn_in  (turn_7),
    .fold_in  (fold_8),
    .x_out    (x_8),
    .y_out    (y_8),
    .turn_out (turn_8),
    .fold_out (fold_9)
  );

  pma_fit_rotate #(.ITERATION(8), .Y_IN_W(13), .Y_OUT_W(12)) u_rotate_8 (
    .clk      (clk),
    .x_in     (x_8),
    .y_in     (y_8),
    .turn_in  (turn_8),
    .fold_in  (fold_9),
    .x_out    (x_9),
    .y_out    (y_9),
    .turn_out (turn_9),
    .fold_out (fold_10)
  );

  pma_fit_rotate #(.ITERATION(9), .Y_IN_W(12), .Y_OUT_W(11)) u_rotate_9 (
    .clk      (clk),
    .x_in     (x_9),
    .y_in     (y_9),
    .turn_in  (turn_9),
    .fold_in  (fold_10),
    .x_out    (magnitude),
    .y_out    (y_10),
    .turn_out (turn_10),
    .fold_out (fold_11)
  );

  assign shift = fold_11[3:0];

  // STAGES 12 TO 16: ITERATIONS 10 TO 15
  // From iteration 10 on |y| < 2^(i-1), so round(y / 2^i) is zero and x
  // keeps its value. Only the narrow y is turned, one iteration per stage,
  // because the direction of each turn is the sign of the one before.
  function automatic logic signed [10:0] late_turn(logic signed [10:0] y, logic [17:0] x, int i);
    logic [10:0] step;
    logic        carry;
    logic [11:0] wide;
    step = 11'(x >> i);
    carry = !y[10] ^ x[i-1];
    wide = {y, 1'b1} + {y[10] ? step : ~step, carry};
    return wide[11:1];
  endfunction

  logic signed [9:0] y_11;
  logic signed [9:0] y_11_q;
  logic [17:10]      x_11_q;       // what iterations 11 to 14 read of x
  logic [10:1]       turn_11_q;
  logic [2:0]        octant_11_q;
  logic              zero_11_q;

  assign y_11 = 10'(late_turn(y_10, magnitude, 10));

  always_ff @(posedge clk) begin
    y_11_q <= y_11;
    x_11_q <= magnitude[17:10];
    turn_11_q <= {!y_10[10], turn_10};
    octant_11_q <= fold_11[6:4];
    zero_11_q <= !(magnitude[17] || magnitude[16]);
  end

  logic signed [8:0] y_12;
  logic signed [8:0] y_12_q;
  logic [17:11]      x_12_q;
  logic [11:1]       turn_12_q;
  logic [2:0]        octant_12_q;
  logic              zero_12_q;

  assign y_12 = 9'(late_turn(11'(y_11_q), {x_11_q, 10'd0}, 11));

  always_ff @(posedge clk) begin
    y_12_q <= y_12;
    x_12_q <= x_11_q[17:11];
    turn_12_q <= {!y_11_q[9], turn_11_q};
    octant_12_q <= octant_11_q;
    zero_12_q <= zero_11_q;
  end

  logic signed [7:0] y_13;
  logic signed [7:0] y_13_q;
  logic [17:12]      x_13_q;
  logic [12:1]       turn_13_q;
  logic [2:0]        octant_13_q;
  logic              zero_13_q;

  assign y_13 = 8'(late_turn(11'(y_12_q), {x_12_q, 11'd0}, 12));

  always_ff @(posedge clk) begin
    y_13_q <= y_13;
    x_13_q <= x_12_q[17:12];
    turn_13_q <= {!y_12_q[8], turn_12_q};
    octant_13_q <= octant_12_q;
    zero_13_q <= zero_12_q;
  end

  logic signed [6:0] y_14;
  logic signed [6:0] y_14_q;
  logic [17:13]      x_14_q;
  logic [13:1]       turn_14_q;
  logic [2:0]        octant_14_q;
  logic              zero_14_q;

  assign y_14 = 7'(late_turn(11'(y_13_q), {x_13_q, 12'd0}, 13));

  always_ff @(posedge clk) begin
    y_14_q <= y_14;
    x_14_q <= x_13_q[17:13];
    turn_14_q <= {!y_13_q[7], turn_13_q};
    octant_14_q <= octant_13_q;
    zero_14_q <= zero_13_q;
  end

  // Iteration 15 only needs its direction, the sign of y after iteration 14.
  logic signed [5:0] y_15;

  assign y_15 = 6'(late_turn(11'(y_14_q), {x_14_q, 13'd0}, 14));

  always_ff @(posedge clk) begin
    turn <= {!y_15[5], !y_14_q[6], turn_14_q};
    swap <= octant_14_q[2];
    negative_re <= octant_14_q[1];
    negative_im <= octant_14_q[0];
    zero <= zero_14_q;
  end

endmodule
