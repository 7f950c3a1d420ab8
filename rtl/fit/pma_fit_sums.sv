// Least-squares sums of log magnitude and unwrapped phase against subcarrier index.
module pma_fit_sums
  import pma_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // STAGE 14
  input  logic                       level_valid,
  input  logic                       level_first,
  input  logic                       level_last,
  input  logic [LANES-1:0]           level_incl,
  input  logic [LANES*19-1:0]        level,

  // STAGES 16 AND 17
  input  logic                       level_sum_first,
  input  logic                       level_sum_last,

  // STAGE 19
  input  logic                       phase_valid,
  input  logic                       phase_first,
  input  logic [LANES*27-1:0]        phase,          // zero when excluded

  // STAGES 21 AND 22
  input  logic                       phase_sum_first,
  input  logic                       phase_sum_last,

  // SUMS OF THE LAST PASS
  output logic [11:0]                count,
  output logic [20:0]                sum_x,
  output logic [31:0]                sum_xx,
  output logic [29:0]                sum_level,
  output logic [39:0]                sum_x_level,
  output logic signed [37:0]         sum_phase,
  output logic signed [47:0]         sum_x_phase
);

  // Subcarrier x = 4 * position + k for lane k, so every sum against x is
  // split into a position term, formed once per step, and a lane term.

  // STAGE 15: STEP SUMS OF THE LEVEL PATH
  logic [8:0]  position_q;
  logic [8:0]  position;
  logic [18:0] lane_level [LANES];

  assign position = level_first ? 9'd0 : position_q;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_level[k] = level_incl[k] ? level[19*k +: 19] : 19'd0;
    end
  end

  logic [8:0]  position_15_q;
  logic [17:0] square_15_q;
  logic [2:0]  lanes_15_q;
  logic [2:0]  lane_sum_15_q;
  logic [3:0]  lane_square_15_q;
  logic [20:0] level_sum_15_q;
  logic [21:0] level_moment_15_q;

  always_ff @(posedge clk) begin
    position_q <= position + 9'(level_valid);
    position_15_q <= position;
    square_15_q <= position * position;
    lanes_15_q <= 3'(level_incl[0]) + 3'(level_incl[1]) + 3'(level_incl[2]) + 3'(level_incl[3]);
    lane_sum_15_q <= 3'(level_incl[1]) + (level_incl[2] ? 3'd2 : 3'd0) + (level_incl[3] ? 3'd3 : 3'd0);
    lane_square_15_q <= 4'(level_incl[1]) + (level_incl[2] ? 4'd4 : 4'd0) + (level_incl[3] ? 4'd9 : 4'd0);
    level_sum_15_q <= 21'(lane_level[0]) + 21'(lane_level[1]) + 21'(lane_level[2]) + 21'(lane_level[3]);
    level_moment_15_q <= 22'(lane_level[1]) + 22'({lane_level[2], 1'b0}) + 22'(lane_level[3]) + 22'({lane_level[3], 1'b0});
  end

  // STAGE 16: STEP TERMS
  // The product 4 p sum L is written as its partial products and split in
  // two by the bits of p, the lane term riding in the lower half, so that
  // each half is a short carry-save tree. The accumulator adds both halves.
  logic [32:0] level_low;
  logic [32:0] level_high;

  always_comb begin
    level_low = 33'(level_moment_15_q);
    for (int j = 0; j < 5; j++) begin
      level_low = level_low + (position_15_q[j] ? 33'(level_sum_15_q) << (j + 2) : 33'd0);
    end
  end

  always_comb begin
    level_high = '0;
    for (int j = 5; j < 9; j++) begin
      level_high = level_high + (position_15_q[j] ? 33'(level_sum_15_q) << (j + 2) : 33'd0);
    end
  end

  logic [2:0]  lanes_16_q;
  logic [12:0] step_x_q;               // 4 p n + sum k
  logic [24:0] step_xx_q;              // 16 p^2 n + 8 p sum k + sum k^2
  logic [20:0] level_sum_16_q;
  logic [32:0] level_low_q;            // 4 p sum L + sum k L, low bits of p
  logic [32:0] level_high_q;           // high bits of p

  always_ff @(posedge clk) begin
    lanes_16_q <= lanes_15_q;
    step_x_q <= (13'(position_15_q) * 13'(lanes_15_q) << 2) + 13'(lane_sum_15_q);
    step_xx_q <= (25'(square_15_q) * 25'(lanes_15_q) << 4) + (25'(position_15_q) * 25'(lane_sum_15_q) << 3)
               + 25'(lane_square_15_q);
    level_sum_16_q <= level_sum_15_q;
    level_low_q <= level_low;
    level_high_q <= level_high;
  end

  // STAGE 17: LEVEL AND INDEX ACCUMULATORS
  // level_sum_first is the stage 16 flag and level_sum_last the stage 17
  // one, so a pass is captured from the accumulators in the cycle after its
  // last step was added, while the next pass may already be adding.
  logic [11:0] count_q;
  logic [20:0] sum_x_q;
  logic [31:0] sum_xx_q;
  logic [29:0] sum_level_q;
  logic [39:0] sum_x_level_q;

  always_ff @(posedge clk) begin
    count_q <= (level_sum_first ? 12'd0 : count_q) + 12'(lanes_16_q);
    sum_x_q <= (level_sum_first ? 21'd0 : sum_x_q) + 21'(step_x_q);
    sum_xx_q <= (level_sum_first ? 32'd0 : sum_xx_q) + 32'(step_xx_q);
    sum_level_q <= (level_sum_first ? 30'd0 : sum_level_q) + 30'(level_sum_16_q);
    sum_x_level_q <= (level_sum_first ? 40'd0 : sum_x_level_q) + 40'(level_low_q) + 40'(level_high_q);
  end

  // STAGE 18: CAPTURE
  always_ff @(posedge clk) begin
    if (level_sum_last) begin
      count <= count_q;
      sum_x <= sum_x_q;
      sum_xx <= sum_xx_q;
      sum_level <= sum_level_q;
      sum_x_level <= sum_x_level_q;
    end
  end

  // STAGE 20: STEP SUMS OF THE PHASE PATH
  logic [8:0]         phase_position_q;
  logic [8:0]         phase_position;
  logic signed [26:0] lane_phase [LANES];

  assign phase_position = phase_first ? 9'd0 : phase_position_q;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_phase[k] = phase[27*k +: 27];
    end
  end

  logic [8:0]         phase_position_20_q;
  logic signed [28:0] phase_sum_20_q;
  logic signed [29:0] phase_moment_20_q;

  always_ff @(posedge clk) begin
    phase_position_q <= phase_position + 9'(phase_valid);
    phase_position_20_q <= phase_position;
    phase_sum_20_q <= 29'(lane_phase[0]) + 29'(lane_phase[1]) + 29'(lane_phase[2]) + 29'(lane_phase[3]);
    phase_moment_20_q <= 30'(lane_phase[1]) + 30'(lane_phase[2]) + 30'(lane_phase[2])
                       + 30'(lane_phase[3]) + 30'(lane_phase[3]) + 30'(lane_phase[3]);
  end

  // STAGE 21: STEP TERM
  logic signed [40:0] phase_low;
  logic signed [40:0] phase_high;

  always_comb begin
    phase_low = 41'(phase_moment_20_q);
    for (int j = 0; j < 5; j++) begin
      phase_low = phase_low + (phase_position_20_q[j] ? 41'(phase_sum_20_q) <<< (j + 2) : 41'sd0);
    end
  end

  always_comb begin
    phase_high = '0;
    for (int j = 5; j < 9; j++) begin
      phase_high = phase_high + (phase_position_20_q[j] ? 41'(phase_sum_20_q) <<< (j + 2) : 41'sd0);
    end
  end

  logic signed [28:0] phase_sum_21_q;
  logic signed [40:0] phase_low_q;     // 4 p sum u + sum k u, low bits of p
  logic signed [40:0] phase_high_q;    // high bits of p

  always_ff @(posedge clk) begin
    phase_sum_21_q <= phase_sum_20_q;
    phase_low_q <= phase_low;
    phase_high_q <= phase_high;
  end

  // STAGE 22: PHASE ACCUMULATORS
  logic signed [37:0] sum_phase_q;
  logic signed [47:0] sum_x_phase_q;

  always_ff @(posedge clk) begin
    sum_phase_q <= (phase_sum_first ? 38'sd0 : sum_phase_q) + 38'(phase_sum_21_q);
    sum_x_phase_q <= (phase_sum_first ? 48'sd0 : sum_x_phase_q) + 48'(phase_low_q) + 48'(phase_high_q);
  end

  // STAGE 23: CAPTURE
  always_ff @(posedge clk) begin
    if (phase_sum_last) begin
      sum_phase <= sum_phase_q;
      sum_x_phase <= sum_x_phase_q;
    end
  end

  // INTERFACE CHECK
  // A pass covers positions 0 to 511, so the last step is position 511.
  always_ff @(posedge clk) begin
    if (reset_n && level_valid && level_last) begin
      assert (position == 9'd511)
        else $error("pma_fit: est_last on step %0d of a pass", position);
    end
  end

endmodule
