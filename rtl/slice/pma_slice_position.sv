// New value of one accumulator position after one probe.
module pma_slice_position
  import pma_pkg::*;
(
  input  logic [ACC_W-1:0]           old_value,
  input  logic                       present,  // the beat arrived
  input  logic                       excluded,
  input  logic                       first,
  input  logic signed [SAMPLE_W-1:0] sample_re,
  input  logic signed [SAMPLE_W-1:0] sample_im,
  input  logic [POW_W:0]             power,    // rounded probe power, at most 2^24
  output logic [ACC_W-1:0]           new_value
);

  localparam int LOW_W = POW_W / 2;
  localparam int HIGH_W = POW_W - LOW_W;

  logic [SUM_W-1:0]  base_re;
  logic [SUM_W-1:0]  base_im;
  logic [POW_W-1:0]  base_power;
  logic [SUM_W-1:0]  sum_re;
  logic [SUM_W-1:0]  sum_im;
  logic [LOW_W:0]    power_low;
  logic [HIGH_W:0]   power_high_plain;
  logic [HIGH_W+1:0] power_high_carry_wide;
  logic [HIGH_W:0]   power_high_carry;
  logic [HIGH_W:0]   power_high;
  logic [POW_W-1:0]  power_sum;

  // SUMS
  assign base_re = first ? '0 : old_value[SUM_W-1:0];
  assign base_im = first ? '0 : old_value[2*SUM_W-1:SUM_W];
  assign base_power = first ? '0 : old_value[ACC_W-1:2*SUM_W];

  assign sum_re = base_re + SUM_W'(sample_re);
  assign sum_im = base_im + SUM_W'(sample_im);

  // POWER SUM, CARRY SELECT
  // Both upper halves are formed while the lower half's carry settles, and the carry out of
  // the upper half saturates the field. This keeps the add within the write stage at 941 ps.
  // The carry-in of one is a low bit of both operands, so that synthesis keeps a two-operand
  // adder and does not build a ripple chain for a three-operand sum.
  assign power_low = (LOW_W + 1)'(base_power[LOW_W-1:0]) + (LOW_W + 1)'(power[LOW_W-1:0]);
  assign power_high_plain = (HIGH_W + 1)'(base_power[POW_W-1:LOW_W]) + power[POW_W:LOW_W];
  assign power_high_carry_wide = {1'b0, base_power[POW_W-1:LOW_W], 1'b1} + {power[POW_W:LOW_W], 1'b1};
  assign power_high_carry = power_high_carry_wide[HIGH_W+1:1];
  assign power_high = power_low[LOW_W] ? power_high_carry : power_high_plain;
  assign power_sum = power_high[HIGH_W] ? '1 : {power_high[HIGH_W-1:0], power_low[LOW_W-1:0]};

  // SELECT
  always_comb begin
    if (!present) begin
      new_value = first ? '0 : old_value;
    end else if (excluded) begin
      new_value = '0;
    end else begin
      new_value = {power_sum, sum_im, sum_re};
    end
  end

endmodule
