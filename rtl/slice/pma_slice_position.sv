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

  logic [SUM_W-1:0] base_re;
  logic [SUM_W-1:0] base_im;
  logic [POW_W-1:0] base_power;
  logic [SUM_W-1:0] sum_re;
  logic [SUM_W-1:0] sum_im;
  logic [POW_W:0]   power_total;
  logic [POW_W-1:0] power_sum;

  // SUMS
  assign base_re = first ? '0 : old_value[SUM_W-1:0];
  assign base_im = first ? '0 : old_value[2*SUM_W-1:SUM_W];
  assign base_power = first ? '0 : old_value[ACC_W-1:2*SUM_W];

  assign sum_re = base_re + SUM_W'(sample_re);
  assign sum_im = base_im + SUM_W'(sample_im);
  assign power_total = (POW_W + 1)'(base_power) + power;
  assign power_sum = power_total[POW_W] ? '1 : power_total[POW_W-1:0];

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
