// Least-squares sums of log magnitude and unwrapped phase against subcarrier index.
module pma_fit_sums
  import pma_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // STEP FLAGS, INDEXED BY STAGE
  input  logic [25:15]               valid,
  input  logic [26:15]               first,
  input  logic [27:15]               last,

  // STAGE 15
  input  logic [LANES-1:0]           level_incl,
  input  logic [LANES*19-1:0]        level,

  // STAGE 22
  input  logic [LANES*27-1:0]        phase,          // zero when excluded

  // SUMS OF THE LAST PASS
  output logic [11:0]                count,
  output logic [20:0]                sum_x,
  output logic [31:0]                sum_xx,
  output logic [29:0]                sum_level,
  output logic [39:0]                sum_x_level,
  output logic signed [37:0]         sum_phase,
  output logic signed [47:0]         sum_x_phase
);

  // Subcarrier x = 4 p + k for lane k at position p. The moments against x
  // are formed without a product by p. With T_p the step sum and M_p the
  // lane moment sum of k times the value, and R_p the running sum of T
  // after step p, a pass of exactly 512 steps gives
  //   sum (4 p T_p + M_p) = 2048 R_511 + sum (M_p - 4 R_p),
  // so each moment needs one running sum, one difference per step and a
  // second accumulator, all in modular arithmetic of the result's width.

  // STAGE 16: POSITION, LANE COUNTS, LEVEL PAIRS
  logic [8:0]  position_q;             // position of the next step
  logic [17:0] square_q;               // its square
  logic [8:0]  position;
  logic [17:0] square;

  assign position = first[15] ? 9'd0 : position_q;
  assign square = first[15] ? 18'd0 : square_q;

  always_ff @(posedge clk) begin
    if (valid[15]) begin
      position_q <= position + 9'd1;
      square_q <= square + 18'({position, 1'b1});
    end
  end

  logic [18:0] lane_level [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_level[k] = level_incl[k] ? level[19*k +: 19] : 19'd0;
    end
  end

  logic [8:0]  position_16_q;
  logic [17:0] square_16_q;
  logic [2:0]  lanes_16_q;             // included lanes
  logic [2:0]  lane_sum_16_q;          // sum of k over included lanes
  logic [3:0]  lane_square_16_q;       // sum of k^2
  logic [19:0] level_low_16_q;         // lanes 0 and 1
  logic [19:0] level_high_16_q;        // lanes 2 and 3
  logic [19:0] level_odd_16_q;         // lanes 1 and 3

  always_ff @(posedge clk) begin
    position_16_q <= position;
    square_16_q <= square;
    lanes_16_q <= 3'(level_incl[0]) + 3'(level_incl[1]) + 3'(level_incl[2]) + 3'(level_incl[3]);
    lane_sum_16_q <= 3'(level_incl[1]) + (level_incl[2] ? 3'd2 : 3'd0) + (level_incl[3] ? 3'd3 : 3'd0);
    lane_square_16_q <= 4'(level_incl[1]) + (level_incl[2] ? 4'd4 : 4'd0) + (level_incl[3] ? 4'd9 : 4'd0);
    level_low_16_q <= 20'(lane_level[0]) + 20'(lane_level[1]);
    level_high_16_q <= 20'(lane_level[2]) + 20'(lane_level[3]);
    level_odd_16_q <= 20'(lane_level[1]) + 20'(lane_level[3]);
  end

  // STAGE 17: LEVEL STEP SUMS, INDEX PRODUCTS BY THE LANE COUNTS
  // n is at most 4 and sum k at most 6, so each product by p or p^2 is a
  // sum of two shifted terms: n = 4 has no low bits, and sum k = 7 never
  // occurs.
  logic [10:0] lanes_position_high;
  logic [10:0] lanes_position_low;
  logic [11:0] sum_position_high;
  logic [11:0] sum_position_low;
  logic [20:0] lanes_square_high;
  logic [20:0] lanes_square_low;

  always_comb begin
    lanes_position_high = lanes_16_q[2] ? 11'(position_16_q) << 2 : (lanes_16_q[1] ? 11'(position_16_q) << 1 : 11'd0);
    lanes_position_low = lanes_16_q[0] ? 11'(position_16_q) : 11'd0;
    lanes_square_high = lanes_16_q[2] ? 21'(square_16_q) << 2 : (lanes_16_q[1] ? 21'(square_16_q) << 1 : 21'd0);
    lanes_square_low = lanes_16_q[0] ? 21'(square_16_q) : 21'd0;
    sum_position_high = lane_sum_16_q[2] ? 12'(position_16_q) << 2 : (lane_sum_16_q[1] ? 12'(position_16_q) << 1 : 12'd0);
    if (lane_sum_16_q[2] && lane_sum_16_q[1]) begin
      sum_position_low = 12'(position_16_q) << 1;
    end else begin
      sum_position_low = lane_sum_16_q[0] ? 12'(position_16_q) : 12'd0;
    end
  end

  logic [2:0]  lanes_17_q;
  logic [2:0]  lane_sum_17_q;
  logic [3:0]  lane_square_17_q;
  logic [10:0] lanes_position_q;       // n p
  logic [11:0] sum_position_q;         // (sum k) p
  logic [20:0] lanes_square_q;         // n p^2
  logic [20:0] level_sum_17_q;         // T
  logic [21:0] level_moment_17_q;      // M = L1 + 2 L2 + 3 L3

  always_ff @(posedge clk) begin
    lanes_17_q <= lanes_16_q;
    lane_sum_17_q <= lane_sum_16_q;
    lane_square_17_q <= lane_square_16_q;
    lanes_position_q <= lanes_position_high + lanes_position_low;
    sum_position_q <= sum_position_high + sum_position_low;
    lanes_square_q <= lanes_square_high + lanes_square_low;
    level_sum_17_q <= 21'(level_low_16_q) + 21'(level_high_16_q);
    level_moment_17_q <= 22'(level_odd_16_q) + 22'({level_high_16_q, 1'b0});
  end

  // STAGE 18: INDEX STEP TERMS, LEVEL RUNNING SUM
  // sum k^2 is below 16, so it fills the four low bits of 16 n p^2.
  logic [2:0]  lanes_18_q;
  logic [12:0] step_x_q;               // 4 p n + sum k
  logic [24:0] step_xx_q;              // 16 p^2 n + 8 p sum k + sum k^2
  logic [29:0] level_total_q;          // R
  logic [21:0] level_moment_18_q;

  always_ff @(posedge clk) begin
    lanes_18_q <= lanes_17_q;
    step_x_q <= {lanes_position_q, 2'b00} + 13'(lane_sum_17_q);
    step_xx_q <= {lanes_square_q, lane_square_17_q} + 25'({sum_position_q, 3'd0});
    level_total_q <= (first[17] ? 30'd0 : level_total_q) + 30'(level_sum_17_q);
    level_moment_18_q <= level_moment_17_q;
  end

  // STAGE 19: INDEX ACCUMULATORS, LEVEL MOMENT TERM
  // The moment term is zero in a bubble, because -4 R is not.
  logic [11:0] count_q;
  logic [20:0] sum_x_q;
  logic [31:0] sum_xx_q;
  logic [39:0] level_term_q;           // M - 4 R

  always_ff @(posedge clk) begin
    count_q <= (first[18] ? 12'd0 : count_q) + 12'(lanes_18_q);
    sum_x_q <= (first[18] ? 21'd0 : sum_x_q) + 21'(step_x_q);
    sum_xx_q <= (first[18] ? 32'd0 : sum_xx_q) + 32'(step_xx_q);
    level_term_q <= valid[18] ? 40'(level_moment_18_q) - (40'(level_total_q) << 2) : 40'd0;
  end

  always_ff @(posedge clk) begin
    if (last[18]) begin
      sum_level <= level_total_q;
    end
  end

  // STAGE 20: LEVEL MOMENT ACCUMULATOR, INDEX CAPTURE
  logic [39:0] level_moment_q;

  always_ff @(posedge clk) begin
    level_moment_q <= (first[19] ? 40'd0 : level_moment_q) + level_term_q;
  end

  always_ff @(posedge clk) begin
    if (last[19]) begin
      count <= count_q;
      sum_x <= sum_x_q;
      sum_xx <= sum_xx_q;
    end
  end

  // STAGE 21: LEVEL MOMENT CAPTURE
  always_ff @(posedge clk) begin
    if (last[20]) begin
      sum_x_level <= (40'(sum_level) << 11) + level_moment_q;
    end
  end

  // STAGE 23: PHASE PAIRS
  logic signed [26:0] lane_phase [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_phase[k] = phase[27*k +: 27];
    end
  end

  logic signed [27:0] phase_low_23_q;
  logic signed [27:0] phase_high_23_q;
  logic signed [27:0] phase_odd_23_q;

  always_ff @(posedge clk) begin
    phase_low_23_q <= 28'(lane_phase[0]) + 28'(lane_phase[1]);
    phase_high_23_q <= 28'(lane_phase[2]) + 28'(lane_phase[3]);
    phase_odd_23_q <= 28'(lane_phase[1]) + 28'(lane_phase[3]);
  end

  // STAGE 24: PHASE STEP SUMS
  logic signed [28:0] phase_sum_24_q;
  logic signed [29:0] phase_moment_24_q;

  always_ff @(posedge clk) begin
    phase_sum_24_q <= 29'(phase_low_23_q) + 29'(phase_high_23_q);
    phase_moment_24_q <= 30'(phase_odd_23_q) + (30'(phase_high_23_q) <<< 1);
  end

  // STAGE 25: PHASE RUNNING SUM
  logic signed [37:0] phase_total_q;
  logic signed [29:0] phase_moment_25_q;

  always_ff @(posedge clk) begin
    phase_total_q <= (first[24] ? 38'sd0 : phase_total_q) + 38'(phase_sum_24_q);
    phase_moment_25_q <= phase_moment_24_q;
  end

  // STAGE 26: PHASE MOMENT TERM
  logic [47:0] phase_term_q;

  always_ff @(posedge clk) begin
    phase_term_q <= valid[25] ? 48'(phase_moment_25_q) - (48'(phase_total_q) << 2) : 48'd0;
  end

  always_ff @(posedge clk) begin
    if (last[25]) begin
      sum_phase <= phase_total_q;
    end
  end

  // STAGE 27: PHASE MOMENT ACCUMULATOR
  logic [47:0] phase_moment_q;

  always_ff @(posedge clk) begin
    phase_moment_q <= (first[26] ? 48'd0 : phase_moment_q) + phase_term_q;
  end

  // STAGE 28: PHASE MOMENT CAPTURE
  always_ff @(posedge clk) begin
    if (last[27]) begin
      sum_x_phase <= (48'(sum_phase) << 11) + phase_moment_q;
    end
  end

  // INTERFACE CHECK
  // The moments rely on a pass of positions 0 to 511, so the last step is
  // position 511.
  // Registers power up at any value, so the checks start with the first reset.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n && valid[15] && last[15]) begin
      assert (position == 9'd511)
        else $error("pma_fit: est_last on step %0d of a pass", position);
    end
  end

endmodule
