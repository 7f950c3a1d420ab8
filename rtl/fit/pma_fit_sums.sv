// Least-squares sums of log magnitude and unwrapped phase against subcarrier index.
module pma_fit_sums
  import pma_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // STEP FLAGS, INDEXED BY STAGE
  input  logic [22:14]               valid,
  input  logic [23:14]               first,
  input  logic [24:14]               last,

  // STAGE 14
  input  logic [LANES-1:0]           level_incl,
  input  logic [LANES*19-1:0]        level,

  // STAGE 19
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

  // STAGE 15: POSITION, LANE COUNTS, LEVEL PAIRS
  logic [8:0]  position_q;             // position of the next step
  logic [17:0] square_q;               // its square
  logic [8:0]  position;
  logic [17:0] square;

  assign position = first[14] ? 9'd0 : position_q;
  assign square = first[14] ? 18'd0 : square_q;

  always_ff @(posedge clk) begin
    if (valid[14]) begin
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

  logic [8:0]  position_15_q;
  logic [17:0] square_15_q;
  logic [2:0]  lanes_15_q;             // included lanes
  logic [2:0]  lane_sum_15_q;          // sum of k over included lanes
  logic [3:0]  lane_square_15_q;       // sum of k^2
  logic [19:0] level_low_15_q;         // lanes 0 and 1
  logic [19:0] level_high_15_q;        // lanes 2 and 3
  logic [19:0] level_odd_15_q;         // lanes 1 and 3

  always_ff @(posedge clk) begin
    position_15_q <= position;
    square_15_q <= square;
    lanes_15_q <= 3'(level_incl[0]) + 3'(level_incl[1]) + 3'(level_incl[2]) + 3'(level_incl[3]);
    lane_sum_15_q <= 3'(level_incl[1]) + (level_incl[2] ? 3'd2 : 3'd0) + (level_incl[3] ? 3'd3 : 3'd0);
    lane_square_15_q <= 4'(level_incl[1]) + (level_incl[2] ? 4'd4 : 4'd0) + (level_incl[3] ? 4'd9 : 4'd0);
    level_low_15_q <= 20'(lane_level[0]) + 20'(lane_level[1]);
    level_high_15_q <= 20'(lane_level[2]) + 20'(lane_level[3]);
    level_odd_15_q <= 20'(lane_level[1]) + 20'(lane_level[3]);
  end

  // STAGE 16: LEVEL STEP SUMS, INDEX PRODUCTS BY THE LANE COUNTS
  logic [2:0]  lanes_16_q;
  logic [2:0]  lane_sum_16_q;
  logic [3:0]  lane_square_16_q;
  logic [10:0] lanes_position_q;       // n p
  logic [11:0] sum_position_q;         // (sum k) p
  logic [20:0] lanes_square_q;         // n p^2
  logic [20:0] level_sum_16_q;         // T
  logic [21:0] level_moment_16_q;      // M = L1 + 2 L2 + 3 L3

  always_ff @(posedge clk) begin
    lanes_16_q <= lanes_15_q;
    lane_sum_16_q <= lane_sum_15_q;
    lane_square_16_q <= lane_square_15_q;
    lanes_position_q <= (lanes_15_q[2] ? 11'(position_15_q) << 2 : 11'd0)
                      + (lanes_15_q[1] ? 11'(position_15_q) << 1 : 11'd0)
                      + (lanes_15_q[0] ? 11'(position_15_q) : 11'd0);
    sum_position_q <= (lane_sum_15_q[2] ? 12'(position_15_q) << 2 : 12'd0)
                    + (lane_sum_15_q[1] ? 12'(position_15_q) << 1 : 12'd0)
                    + (lane_sum_15_q[0] ? 12'(position_15_q) : 12'd0);
    lanes_square_q <= (lanes_15_q[2] ? 21'(square_15_q) << 2 : 21'd0)
                    + (lanes_15_q[1] ? 21'(square_15_q) << 1 : 21'd0)
                    + (lanes_15_q[0] ? 21'(square_15_q) : 21'd0);
    level_sum_16_q <= 21'(level_low_15_q) + 21'(level_high_15_q);
    level_moment_16_q <= 22'(level_odd_15_q) + 22'({level_high_15_q, 1'b0});
  end

  // STAGE 17: INDEX STEP TERMS, LEVEL RUNNING SUM
  logic [2:0]  lanes_17_q;
  logic [12:0] step_x_q;               // 4 p n + sum k
  logic [24:0] step_xx_q;              // 16 p^2 n + 8 p sum k + sum k^2
  logic [29:0] level_total_q;          // R
  logic [21:0] level_moment_17_q;

  always_ff @(posedge clk) begin
    lanes_17_q <= lanes_16_q;
    step_x_q <= {lanes_position_q, 2'b00} + 13'(lane_sum_16_q);
    step_xx_q <= {lanes_square_q, 4'd0} + 25'({sum_position_q, 3'd0}) + 25'(lane_square_16_q);
    level_total_q <= (first[16] ? 30'd0 : level_total_q) + 30'(level_sum_16_q);
    level_moment_17_q <= level_moment_16_q;
  end

  // STAGE 18: INDEX ACCUMULATORS, LEVEL MOMENT TERM
  // The moment term is zero in a bubble, because -4 R is not.
  logic [11:0] count_q;
  logic [20:0] sum_x_q;
  logic [31:0] sum_xx_q;
  logic [39:0] level_term_q;           // M - 4 R

  always_ff @(posedge clk) begin
    count_q <= (first[17] ? 12'd0 : count_q) + 12'(lanes_17_q);
    sum_x_q <= (first[17] ? 21'd0 : sum_x_q) + 21'(step_x_q);
    sum_xx_q <= (first[17] ? 32'd0 : sum_xx_q) + 32'(step_xx_q);
    level_term_q <= valid[17] ? 40'(level_moment_17_q) - (40'(level_total_q) << 2) : 40'd0;
  end

  always_ff @(posedge clk) begin
    if (last[17]) begin
      sum_level <= level_total_q;
    end
  end

  // STAGE 19: LEVEL MOMENT ACCUMULATOR, INDEX CAPTURE
  logic [39:0] level_moment_q;

  always_ff @(posedge clk) begin
    level_moment_q <= (first[18] ? 40'd0 : level_moment_q) + level_term_q;
  end

  always_ff @(posedge clk) begin
    if (last[18]) begin
      count <= count_q;
      sum_x <= sum_x_q;
      sum_xx <= sum_xx_q;
    end
  end

  // STAGE 20: LEVEL MOMENT CAPTURE
  always_ff @(posedge clk) begin
    if (last[19]) begin
      sum_x_level <= (40'(sum_level) << 11) + level_moment_q;
    end
  end

  // STAGE 20: PHASE PAIRS
  logic signed [26:0] lane_phase [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_phase[k] = phase[27*k +: 27];
    end
  end

  logic signed [27:0] phase_low_20_q;
  logic signed [27:0] phase_high_20_q;
  logic signed [27:0] phase_odd_20_q;

  always_ff @(posedge clk) begin
    phase_low_20_q <= 28'(lane_phase[0]) + 28'(lane_phase[1]);
    phase_high_20_q <= 28'(lane_phase[2]) + 28'(lane_phase[3]);
    phase_odd_20_q <= 28'(lane_phase[1]) + 28'(lane_phase[3]);
  end

  // STAGE 21: PHASE STEP SUMS
  logic signed [28:0] phase_sum_21_q;
  logic signed [29:0] phase_moment_21_q;

  always_ff @(posedge clk) begin
    phase_sum_21_q <= 29'(phase_low_20_q) + 29'(phase_high_20_q);
    phase_moment_21_q <= 30'(phase_odd_20_q) + (30'(phase_high_20_q) <<< 1);
  end

  // STAGE 22: PHASE RUNNING SUM
  logic signed [37:0] phase_total_q;
  logic signed [29:0] phase_moment_22_q;

  always_ff @(posedge clk) begin
    phase_total_q <= (first[21] ? 38'sd0 : phase_total_q) + 38'(phase_sum_21_q);
    phase_moment_22_q <= phase_moment_21_q;
  end

  // STAGE 23: PHASE MOMENT TERM
  logic [47:0] phase_term_q;

  always_ff @(posedge clk) begin
    phase_term_q <= valid[22] ? 48'(phase_moment_22_q) - (48'(phase_total_q) << 2) : 48'd0;
  end

  always_ff @(posedge clk) begin
    if (last[22]) begin
      sum_phase <= phase_total_q;
    end
  end

  // STAGE 24: PHASE MOMENT ACCUMULATOR
  logic [47:0] phase_moment_q;

  always_ff @(posedge clk) begin
    phase_moment_q <= (first[23] ? 48'd0 : phase_moment_q) + phase_term_q;
  end

  // STAGE 25: PHASE MOMENT CAPTURE
  always_ff @(posedge clk) begin
    if (last[24]) begin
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
    if (checks_armed && reset_n && valid[14] && last[14]) begin
      assert (position == 9'd511)
        else $error("pma_fit: est_last on step %0d of a pass", position);
    end
  end

endmodule
