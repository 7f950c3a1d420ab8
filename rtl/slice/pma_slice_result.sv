// Result pass: mean estimate, RxMER and pre-equalizer adjustment of each position.
module pma_slice_result
  import pma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // RESULT PASS CONTROL
  input  logic                    ctl_valid,
  input  logic                    ctl_first,
  input  logic                    ctl_last,
  input  logic [POS_W-1:0]        ctl_pos,
  input  logic [SLOT_W-1:0]       ctl_slot,
  input  logic [COUNT_W-1:0]      ctl_count,
  input  logic [GAIN_W-1:0]       ctl_gain,
  input  logic [SHIFT_W-1:0]      ctl_shift,

  // SLOT MACRO READ
  output logic                    mem_ce,
  output logic [POS_W-2:0]        mem_addr,
  output logic [SLOT_W-1:0]       mem_slot,
  output logic                    capture,         // a word was read in the previous cycle
  output logic [NUM_SLOTS-1:0]    capture_select,
  input  logic [2*ACC_W-1:0]      word,

  // RESULTS TO THE FORMATTER
  output logic                    res_valid,
  output logic                    res_first,
  output logic                    res_last,
  output logic                    res_incl,
  output logic                    res_sat,
  output logic [MER_W-1:0]        res_mer,
  output logic [PEQ_W-1:0]        res_peq_i,
  output logic [PEQ_W-1:0]        res_peq_q,

  // ESTIMATES TO THE FIT ENGINE
  output logic                    est_valid,
  output logic                    est_first,
  output logic                    est_last,
  output logic                    est_incl,
  output logic [SAMPLE_W-1:0]     est_re,
  output logic [SAMPLE_W-1:0]     est_im
);

  localparam int MAG_W = SUM_W - 1;
  localparam logic signed [31:0] MER_SCALE = 32'sd12330;  // 40 log10(2) in 2^-10 code units

  // INPUT REGISTERS
  logic                 step_valid_q;
  logic                 step_first_q;
  logic                 step_last_q;
  logic [POS_W-1:0]     step_pos_q;
  logic [SLOT_W-1:0]    step_slot_q;
  logic [COUNT_W-1:0]   step_count_q;
  logic [GAIN_W-1:0]    step_gain_q;
  logic [SHIFT_W-1:0]   step_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= ctl_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first_q <= ctl_first;
    step_last_q <= ctl_last;
    step_pos_q <= ctl_pos;
    step_slot_q <= ctl_slot;
    step_count_q <= ctl_count;
    step_gain_q <= ctl_gain;
    step_shift_q <= ctl_shift;
  end

  // READ ON THE EVEN STEP
  // The odd step uses the word still held in the capture register.
  assign mem_ce = step_valid_q && !step_pos_q[0];
  assign mem_addr = step_pos_q[POS_W-1:1];
  assign mem_slot = step_slot_q;

  // CLOCK GATE
  // Open during reset and while any step is in the pipeline.
  logic [18:2] valid_pipe;
  logic        busy;
  logic        gated_clk;

  assign busy = !rst_n || step_valid_q || (valid_pipe != '0) || res_valid;

  pma_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STEP FLAGS
  logic [18:2] first_pipe;
  logic [18:2] last_pipe;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      capture <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[17:2], step_valid_q};
      capture <= mem_ce;
    end
  end

  always_ff @(posedge gated_clk) begin
    first_pipe <= {first_pipe[17:2], step_first_q};
    last_pipe <= {last_pipe[17:2], step_last_q};
  end

  // STAGE 2: GAIN TIMES COUNT
  logic                 odd_2;
  logic [COUNT_W-1:0]   count_2;
  logic [SHIFT_W-1:0]   shift_2;
  logic [19:0]          gain_count_2;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < NUM_SLOTS; k++) begin
      capture_select[k] <= (step_slot_q == SLOT_W'(k));
    end
    odd_2 <= step_pos_q[0];
    count_2 <= step_count_q;
    shift_2 <= step_shift_q;
    gain_count_2 <= step_gain_q * step_count_q;
  end

  // STAGE 3: GAIN NORMALIZED, WORD CAPTURED
  logic [4:0]           gain_exponent;
  logic [19:0]          gain_mantissa;
  logic                 odd_3;
  logic [COUNT_W-1:0]   count_3;
  logic [SHIFT_W-1:0]   shift_3;
  logic [4:0]           gain_exponent_pipe [3:8];
  logic [19:0]          gain_mantissa_pipe [3:13];

  pma_slice_normalize #(
    .WIDTH (20),
    .EXP_W (5)
  ) u_gain_normalize (
    .value    (gain_count_2),
    .exponent (gain_exponent),
    .mantissa (gain_mantissa),
    .zero     ()
  );

  always_ff @(posedge gated_clk) begin
    odd_3 <= odd_2;
    count_3 <= count_2;
    shift_3 <= shift_2;
    gain_exponent_pipe[3] <= gain_exponent;
    gain_mantissa_pipe[3] <= gain_mantissa;
    for (int k = 4; k <= 8; k++) begin
      gain_exponent_pipe[k] <= gain_exponent_pipe[k-1];
    end
    for (int k = 4; k <= 13; k++) begin
      gain_mantissa_pipe[k] <= gain_mantissa_pipe[k-1];
    end
  end

  // STAGE 4: POSITION FIELDS
  logic [ACC_W-1:0]     position;
  logic [SUM_W-1:0]     sum_re;
  logic [SUM_W-1:0]     sum_im;
  logic [POW_W-1:0]     power;
  logic [MAG_W-1:0]     magnitude_re_pipe [4:15];
  logic [MAG_W-1:0]     magnitude_im_pipe [4:15];
  logic [18:4]          negative_re_pipe;
  logic [18:4]          negative_im_pipe;
  logic [18:4]          included_pipe;
  logic [18:4]          saturated_pipe;
  logic [POW_W-1:0]     power_4;
  logic [SHIFT_W-1:0]   shift_4;
  logic [COUNT_W-1:0]   count_pipe [4:11];

  assign position = odd_3 ? word[2*ACC_W-1:ACC_W] : word[ACC_W-1:0];
  assign sum_re = position[SUM_W-1:0];
  assign sum_im = position[2*SUM_W-1:SUM_W];
  assign power = position[ACC_W-1:2*SUM_W];

  always_ff @(posedge gated_clk) begin
    magnitude_re_pipe[4] <= sum_re[SUM_W-1] ? MAG_W'(-sum_re) : sum_re[MAG_W-1:0];
    magnitude_im_pipe[4] <= sum_im[SUM_W-1] ? MAG_W'(-sum_im) : sum_im[MAG_W-1:0];
    for (int k = 5; k <= 15; k++) begin
      magnitude_re_pipe[k] <= magnitude_re_pipe[k-1];
      magnitude_im_pipe[k] <= magnitude_im_pipe[k-1];
    end
    negative_re_pipe <= {negative_re_pipe[17:4], sum_re[SUM_W-1]};
    negative_im_pipe <= {negative_im_pipe[17:4], sum_im[SUM_W-1]};
    included_pipe <= {included_pipe[17:4], power != '0};
    saturated_pipe <= {saturated_pipe[17:4], power == '1};
    power_4 <= power;
    shift_4 <= shift_3;
    count_pipe[4] <= count_3;
    for (int k = 5; k <= 11; k++) begin
      count_pipe[k] <= count_pipe[k-1];
    end
  end

  // STAGES 5 AND 6: SQUARES AND N P 2^s
  logic [2*MAG_W-1:0]   square_re_6;
  logic [2*MAG_W-1:0]   square_im_6;
  logic [28:0]          count_power_5;
  logic [SHIFT_W-1:0]   shift_5;
  logic [38:0]          noise_total_6;

  pma_slice_multiply #(
    .A_W   (MAG_W),
    .B_W   (MAG_W),
    .A_LOW (10),
    .B_LOW (10)
  ) u_square_re (
    .clk       (gated_clk),
    .a         (magnitude_re_pipe[4]),
    .b         (magnitude_re_pipe[4]),
    .product_q (square_re_6)
  );

  pma_slice_multiply #(
    .A_W   (MAG_W),
    .B_W   (MAG_W),
    .A_LOW (10),
    .B_LOW (10)
  ) u_square_im (
    .clk       (gated_clk),
    .a         (magnitude_im_pipe[4]),
    .b         (magnitude_im_pipe[4]),
    .product_q (square_im_6)
  );

  always_ff @(posedge gated_clk) begin
    count_power_5 <= count_pipe[4] * power_4;
    shift_5 <= shift_4;
    noise_total_6 <= 39'(count_power_5) << shift_5;
  end

  // STAGE 7: SIGNAL AND NOISE SUMS
  logic [38:0]          signal_7;
  logic [39:0]          noise_7;

  always_ff @(posedge gated_clk) begin
    signal_7 <= 39'(square_re_6) + 39'(square_im_6);
    noise_7 <= 40'(noise_total_6) - 40'(square_re_6) - 40'(square_im_6);
  end

  // STAGE 8: NORMALIZED SIGNAL AND NOISE
  logic [5:0]           signal_exponent;
  logic [38:0]          signal_mantissa;
  logic                 signal_zero;
  logic [5:0]           noise_exponent;
  logic [38:0]          noise_mantissa;
  logic                 noise_zero;
  logic [5:0]           signal_exponent_8;
  logic [23:0]          signal_mantissa_8;
  logic [5:0]           noise_exponent_8;
  logic [9:0]           noise_fraction_8;
  logic [18:8]          zero_mean_pipe;
  logic [11:8]          no_noise_pipe;

  pma_slice_normalize #(
    .WIDTH (39),
    .EXP_W (6)
  ) u_signal_normalize (
    .value    (signal_7),
    .exponent (signal_exponent),
    .mantissa (signal_mantissa),
    .zero     (signal_zero)
  );

  pma_slice_normalize #(
    .WIDTH (39),
    .EXP_W (6)
  ) u_noise_normalize (
    .value    (noise_7[38:0]),
    .exponent (noise_exponent),
    .mantissa (noise_mantissa),
    .zero     (noise_zero)
  );

  always_ff @(posedge gated_clk) begin
    signal_exponent_8 <= signal_exponent;
    signal_mantissa_8 <= signal_mantissa[38:15];
    noise_exponent_8 <= noise_exponent;
    noise_fraction_8 <= noise_mantissa[37:28];
    zero_mean_pipe <= {zero_mean_pipe[17:8], signal_zero};
    no_noise_pipe <= {no_noise_pipe[10:8], noise_7[39] || noise_zero};
  end

  // STAGE 9: LOGARITHMS
  logic [15:0]          signal_log;
  logic [15:0]          noise_log;
  logic [15:0]          signal_log_9;
  logic [15:0]          noise_log_9;
  logic signed [6:0]    peq_shift_pipe [9:17];

  pma_slice_log2 u_signal_log (
    .exponent  (signal_exponent_8),
    .fraction  (signal_mantissa_8[22:13]),
    .log_value (signal_log)
  );

  pma_slice_log2 u_noise_log (
    .exponent  (noise_exponent_8),
    .fraction  (noise_fraction_8),
    .log_value (noise_log)
  );

  always_ff @(posedge gated_clk) begin
    signal_log_9 <= signal_log;
    noise_log_9 <= noise_log;
    peq_shift_pipe[9] <= 7'(signal_exponent_8) + 7'd7 - 7'(gain_exponent_pipe[8]);
    for (int k = 10; k <= 17; k++) begin
      peq_shift_pipe[k] <= peq_shift_pipe[k-1];
    end
  end

  // STAGE 10: LOG RATIO
  logic signed [16:0]   log_difference_10;

  always_ff @(posedge gated_clk) begin
    log_difference_10 <= 17'(signal_log_9) - 17'(noise_log_9);
  end

  // STAGE 11: RXMER IN CODE UNITS
  logic signed [31:0]   mer_scaled_11;

  always_ff @(posedge gated_clk) begin
    mer_scaled_11 <= log_difference_10 * MER_SCALE;
  end

  // STAGE 12: RXMER CODE
  logic signed [14:0]   count_correction;
  logic signed [31:0]   mer_rounded;
  logic [MER_W-1:0]     mer_code;
  logic [MER_W-1:0]     mer_pipe [12:18];

  // 40 log10((N - 1) / N) in 2^-10 code units
  always_comb begin
    case (count_pipe[11])
      5'd2:    count_correction = -15'sd12330;
      5'd3:    count_correction = -15'sd7213;
      5'd4:    count_correction = -15'sd5117;
      5'd5:    count_correction = -15'sd3969;
      5'd6:    count_correction = -15'sd3243;
      5'd7:    count_correction = -15'sd2742;
      5'd8:    count_correction = -15'sd2375;
      5'd9:    count_correction = -15'sd2095;
      5'd10:   count_correction = -15'sd1874;
      5'd11:   count_correction = -15'sd1695;
      5'd12:   count_correction = -15'sd1548;
      5'd13:   count_correction = -15'sd1424;
      5'd14:   count_correction = -15'sd1318;
      5'd15:   count_correction = -15'sd1227;
      default: count_correction = -15'sd1148;
    endcase
  end

  assign mer_rounded = mer_scaled_11 + (32'(count_correction) <<< 10) + 32'sd524288;

  always_comb begin
    if (!included_pipe[11]) begin
      mer_code = MER_EXCLUDED;
    end else if (no_noise_pipe[11]) begin
      mer_code = MER_TOP;
    end else if (zero_mean_pipe[11] || mer_rounded < 0) begin
      mer_code = '0;
    end else if (mer_rounded[30:20] > 11'(MER_TOP)) begin
      mer_code = MER_TOP;
    end else begin
      mer_code = mer_rounded[27:20];
    end
  end

  always_ff @(posedge gated_clk) begin
    mer_pipe[12] <= mer_code;
    for (int k = 13; k <= 18; k++) begin
      mer_pipe[k] <= mer_pipe[k-1];
    end
  end

  // STAGES 9 TO 13: RECIPROCAL OF THE SIGNAL MANTISSA
  logic [20:0]          reciprocal_13;

  pma_slice_reciprocal u_reciprocal (
    .clk          (gated_clk),
    .mantissa     (signal_mantissa_8),
    .reciprocal_q (reciprocal_13)
  );

  // STAGES 14 AND 15: GAIN OVER SIGNAL
  logic [40:0]          scale_15;

  pma_slice_multiply #(
    .A_W   (20),
    .B_W   (21),
    .A_LOW (10),
    .B_LOW (11)
  ) u_scale (
    .clk       (gated_clk),
    .a         (gain_mantissa_pipe[13]),
    .b         (reciprocal_13),
    .product_q (scale_15)
  );

  // STAGES 16 AND 17: PRE-EQUALIZER PRODUCTS
  logic [39:0]          product_re_17;
  logic [39:0]          product_im_17;

  pma_slice_multiply #(
    .A_W   (21),
    .B_W   (MAG_W),
    .A_LOW (11),
    .B_LOW (10)
  ) u_product_re (
    .clk       (gated_clk),
    .a         (scale_15[40:20]),
    .b         (magnitude_re_pipe[15]),
    .product_q (product_re_17)
  );

  pma_slice_multiply #(
    .A_W   (21),
    .B_W   (MAG_W),
    .A_LOW (11),
    .B_LOW (10)
  ) u_product_im (
    .clk       (gated_clk),
    .a         (scale_15[40:20]),
    .b         (magnitude_im_pipe[15]),
    .product_q (product_im_17)
  );

  // STAGE 18: SCALED TO HALF LSB
  logic [15:0]          halves_re;
  logic                 over_re;
  logic [15:0]          halves_im;
  logic                 over_im;
  logic [15:0]          halves_re_18;
  logic                 over_re_18;
  logic [15:0]          halves_im_18;
  logic                 over_im_18;

  pma_slice_peq_shift u_shift_re (
    .product (product_re_17),
    .shift   (peq_shift_pipe[17]),
    .halves  (halves_re),
    .over    (over_re)
  );

  pma_slice_peq_shift u_shift_im (
    .product (product_im_17),
    .shift   (peq_shift_pipe[17]),
    .halves  (halves_im),
    .over    (over_im)
  );

  always_ff @(posedge gated_clk) begin
    halves_re_18 <= halves_re;
    over_re_18 <= over_re;
    halves_im_18 <= halves_im;
    over_im_18 <= over_im;
  end

  // STAGE 19: ROUNDED, SATURATED AND SIGNED
  logic [16:0]          rounded_re;
  logic [16:0]          rounded_im;
  logic [PEQ_W-1:0]     level_re;
  logic [PEQ_W-1:0]     level_im;
  logic [PEQ_W-1:0]     peq_i;
  logic [PEQ_W-1:0]     peq_q;

  assign rounded_re = 17'(halves_re_18) + 17'd1;
  assign rounded_im = 17'(halves_im_18) + 17'd1;
  assign level_re = over_re_18 ? 16'h7FFF : {1'b0, rounded_re[15:1]};
  assign level_im = over_im_18 ? 16'h7FFF : {1'b0, rounded_im[15:1]};

  always_comb begin
    if (!included_pipe[18]) begin
      peq_i = PEQ_EXCLUDED;
      peq_q = PEQ_EXCLUDED;
    end else if (zero_mean_pipe[18]) begin
      peq_i = 16'h7FFF;
      peq_q = '0;
    end else begin
      peq_i = negative_re_pipe[18] ? -level_re : level_re;
      peq_q = negative_im_pipe[18] ? level_im : -level_im;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_last <= 1'b0;
      res_incl <= 1'b0;
      res_sat <= 1'b0;
      res_mer <= '0;
      res_peq_i <= '0;
      res_peq_q <= '0;
    end else begin
      res_valid <= valid_pipe[18];
      res_first <= first_pipe[18];
      res_last <= last_pipe[18];
      res_incl <= included_pipe[18];
      res_sat <= saturated_pipe[18];
      res_mer <= mer_pipe[18];
      res_peq_i <= peq_i;
      res_peq_q <= peq_q;
    end
  end

  // MEAN ESTIMATE, STAGES 5 TO 13
  logic [14:0]          quotient_re_12;
  logic [14:0]          quotient_im_12;

  pma_slice_divide u_divide_re (
    .clk        (gated_clk),
    .magnitude  (magnitude_re_pipe[4]),
    .count      (count_pipe[4]),
    .quotient_q (quotient_re_12)
  );

  pma_slice_divide u_divide_im (
    .clk        (gated_clk),
    .magnitude  (magnitude_im_pipe[4]),
    .count      (count_pipe[4]),
    .quotient_q (quotient_im_12)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_first <= 1'b0;
      est_last <= 1'b0;
      est_incl <= 1'b0;
      est_re <= '0;
      est_im <= '0;
    end else begin
      est_valid <= valid_pipe[12];
      est_first <= first_pipe[12];
      est_last <= last_pipe[12];
      est_incl <= included_pipe[12];
      est_re <= !included_pipe[12] ? '0 : negative_re_pipe[12] ? -{1'b0, quotient_re_12} : {1'b0, quotient_re_12};
      est_im <= !included_pipe[12] ? '0 : negative_im_pipe[12] ? -{1'b0, quotient_im_12} : {1'b0, quotient_im_12};
    end
  end

endmodule
