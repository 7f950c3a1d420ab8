// Rounded quotient of a magnitude by the probe count, by restoring division over eight cycles.
module pma_slice_divide
  import pma_pkg::*;
(
  input  logic               clk,
  input  logic [18:0]        magnitude,
  input  logic [COUNT_W-1:0] count,
  output logic [14:0]        quotient_q  // round(magnitude / count), ties up
);

  localparam int STAGES = 8;

  // The remainder stays below the count, so every step compares five bits only.
  function automatic logic [4:0] divide_step(
    input logic [3:0]         remainder,
    input logic               next_bit,
    input logic [COUNT_W-1:0] divisor
  );
    logic [4:0] trial;
    trial = {remainder, next_bit};
    if (trial >= divisor) begin
      return {1'b1, 4'(trial - divisor)};
    end
    return {1'b0, trial[3:0]};
  endfunction

  // STAGE REGISTERS
  // Stage s holds the remainder, the quotient bits found so far and the numerator bits still to come.
  logic [3:0]         remainder_q [STAGES];
  logic [14:0]        quotient_pipe [STAGES];
  logic [14:0]        numerator_q [STAGES];
  logic [COUNT_W-1:0] count_q [STAGES];

  // FIRST STAGE: ROUNDING AND QUOTIENT BIT 14
  logic [18:0] numerator;
  logic [4:0]  first_step;

  assign numerator = magnitude + 19'(count[COUNT_W-1:1]);
  assign first_step = divide_step(numerator[18:15], numerator[14], count);

  always_ff @(posedge clk) begin
    remainder_q[0] <= first_step[3:0];
    quotient_pipe[0] <= {first_step[4], 14'd0};
    numerator_q[0] <= {1'b0, numerator[13:0]};
    count_q[0] <= count;
  end

  // LATER STAGES: TWO BITS EACH
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    localparam int HIGH_BIT = 15 - 2 * stage;

    logic [4:0]  upper_step;
    logic [4:0]  lower_step;
    logic [14:0] quotient;

    assign upper_step = divide_step(remainder_q[stage-1], numerator_q[stage-1][HIGH_BIT], count_q[stage-1]);
    assign lower_step = divide_step(upper_step[3:0], numerator_q[stage-1][HIGH_BIT-1], count_q[stage-1]);

    always_comb begin
      quotient = quotient_pipe[stage-1];
      quotient[HIGH_BIT] = upper_step[4];
      quotient[HIGH_BIT-1] = lower_step[4];
    end

    always_ff @(posedge clk) begin
      remainder_q[stage] <= lower_step[3:0];
      quotient_pipe[stage] <= quotient;
      numerator_q[stage] <= numerator_q[stage-1];
      count_q[stage] <= count_q[stage-1];
    end
  end

  assign quotient_q = quotient_pipe[STAGES-1];

endmodule
