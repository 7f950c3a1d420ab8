// Phase unwrap across the band, four adjacent subcarriers per step.
module pma_fit_unwrap
  import pma_pkg::*;
(
  input  logic               clk,

  // STAGE 18
  input  logic               first,        // the step opens a pass
  input  logic [LANES-1:0]   incl,
  input  logic [LANES*16-1:0] phase,

  // STAGE 21
  input  logic               late_first,
  input  logic [LANES-1:0]   late_incl,

  // STAGE 22
  output logic [LANES*27-1:0] unwrapped    // 2^-16 turn, zero when excluded
);

  // STAGE 19: STEP FROM THE PREVIOUS INCLUDED SUBCARRIER
  // The raw phase of the last included subcarrier is carried from step to
  // step through multiplexers only. A pass starts from phase 0, so its first
  // included subcarrier keeps its own phase.
  logic [15:0]        last_phase_q;
  logic [15:0]        previous [LANES+1];
  logic signed [15:0] step_q [LANES];

  always_comb begin
    previous[0] = first ? 16'd0 : last_phase_q;
    for (int k = 0; k < LANES; k++) begin
      previous[k+1] = incl[k] ? phase[16*k +: 16] : previous[k];
    end
  end

  always_ff @(posedge clk) begin
    last_phase_q <= previous[LANES];
    for (int k = 0; k < LANES; k++) begin
      step_q[k] <= incl[k] ? phase[16*k +: 16] - previous[k] : 16'd0;
    end
  end

  // STAGE 20: PAIR SUMS
  logic signed [15:0] first_step_q;
  logic signed [16:0] low_pair_q;          // lanes 0 and 1
  logic signed [15:0] third_step_q;
  logic signed [16:0] high_pair_q;         // lanes 2 and 3

  always_ff @(posedge clk) begin
    first_step_q <= step_q[0];
    low_pair_q <= 17'(step_q[0]) + 17'(step_q[1]);
    third_step_q <= step_q[2];
    high_pair_q <= 17'(step_q[2]) + 17'(step_q[3]);
  end

  // STAGE 21: RUNNING SUMS INSIDE THE STEP
  logic signed [17:0] partial_q [LANES];

  always_ff @(posedge clk) begin
    partial_q[0] <= 18'(first_step_q);
    partial_q[1] <= 18'(low_pair_q);
    partial_q[2] <= 18'(low_pair_q) + 18'(third_step_q);
    partial_q[3] <= 18'(low_pair_q) + 18'(high_pair_q);
  end

  // STAGE 22: OFFSET LOOP
  // The offset is the unwrapped phase of the last included subcarrier so
  // far. Its loop holds one adder, the in-step sums come ready from stage 21.
  logic signed [26:0] offset_q;
  logic signed [26:0] origin;

  assign origin = late_first ? 27'd0 : offset_q;

  always_ff @(posedge clk) begin
    offset_q <= origin + 27'(partial_q[LANES-1]);
    for (int k = 0; k < LANES; k++) begin
      unwrapped[27*k +: 27] <= late_incl[k] ? origin + 27'(partial_q[k]) : 27'd0;
    end
  end

endmodule
