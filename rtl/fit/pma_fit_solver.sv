// Sequential least-squares solver: shift-and-add products and restoring division.
module pma_fit_solver
  import pma_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   start,

  // SUMS OF THE LAST PASS
  input  logic [11:0]            count,
  input  logic [20:0]            sum_x,
  input  logic [31:0]            sum_xx,
  input  logic [29:0]            sum_level,
  input  logic [39:0]            sum_x_level,
  input  logic signed [37:0]     sum_phase,
  input  logic signed [47:0]     sum_x_phase,

  // FIT
  output logic                   busy,
  output logic                   fit_valid,
  output logic [1:0]             fit_status,
  output logic [FIT_COUNT_W-1:0] fit_count,
  output logic [FIT_W-1:0]       fit_delay,
  output logic [FIT_W-1:0]       fit_phase,
  output logic [FIT_W-1:0]       fit_tilt,
  output logic [FIT_W-1:0]       fit_level
);

  localparam int WIDTH = 71;
  localparam int LOW = 48;               // low part of the split adder
  localparam int HIGH = WIDTH - LOW;

  typedef enum logic [2:0] {
    DENOMINATOR,
    DELAY,
    PHASE,
    TILT,
    LEVEL
  } result_t;

  // One-hot sequence, so that every datapath control is a single flop.
  logic idle_q;
  logic load_first_q;
  logic multiply_first_q;
  logic load_second_q;
  logic multiply_second_q;
  logic settle_q;
  logic round_q;
  logic load_divide_q;
  logic divide_q;
  logic write_q;

  result_t                 result_q;
  logic [4:0]              steps_q;
  logic signed [WIDTH-1:0] accumulator_q;
  logic [WIDTH-1:0]        multiplicand_q;
  logic [31:0]             multiplier_q;
  logic [40:0]             denominator_q;
  logic                    negative_q;

  // OPERANDS
  // Each result is a difference of two products over the denominator
  // n * Sxx - Sx^2. The second product always has Sx as multiplier. Both
  // multiplicands are loaded already scaled by 2^(a+1), so the difference
  // is the numerator scaled as the dividend needs it.
  logic [WIDTH-1:0] first_multiplicand;
  logic [WIDTH-1:0] second_multiplicand;
  logic             offset_result;         // intercept, not slope
  logic             level_result;          // divisor scaled by 2^4

  always_comb begin
    case (result_q)
      DENOMINATOR: begin
        first_multiplicand = WIDTH'(sum_xx);
        second_multiplicand = WIDTH'(sum_x);
      end
      DELAY: begin
        first_multiplicand = WIDTH'(sum_x_phase) << 9;
        second_multiplicand = WIDTH'(sum_phase) << 9;
      end
      PHASE: begin
        first_multiplicand = WIDTH'(sum_phase) << 1;
        second_multiplicand = WIDTH'(sum_x_phase) << 1;
      end
      TILT: begin
        first_multiplicand = WIDTH'(sum_x_level) << 9;
        second_multiplicand = WIDTH'(sum_level) << 9;
      end
      default: begin
        first_multiplicand = WIDTH'(sum_level) << 1;
        second_multiplicand = WIDTH'(sum_x_level) << 1;
      end
    endcase
  end

  assign offset_result = (result_q == PHASE) || (result_q == LEVEL);
  assign level_result = (result_q == LEVEL);

  // SPLIT ADDER
  // The low 48 bits add in the cycle of a step and register their carry.
  // The high 23 bits add one cycle later from registered operands, so a
  // product still takes one step per multiplier bit, and its last high
  // half settles in the following cycle. The quotient steps use the low
  // part alone, because the remainder is narrower than 48 bits.
  logic            multiply;
  logic            product_bit;
  logic            invert;
  logic [LOW-1:0]  augend;
  logic [LOW-1:0]  addend;
  logic            carry_in;
  logic [LOW+1:0]  low_wide;
  logic [LOW:0]    low_sum;

  logic            high_active_q;
  logic            high_invert_q;
  logic [HIGH-1:0] high_addend_q;
  logic            carry_q;
  logic [HIGH:0]   high_wide;
  logic [HIGH-1:0] high_sum;

  assign multiply = multiply_first_q || multiply_second_q;
  assign product_bit = multiply && multiplier_q[0];
  assign invert = round_q && accumulator_q[WIDTH-1];

  // QUOTIENT STEP
  // The remainder r (at most 46 bits after the load, below 2^42 after the
  // first step unless the result saturates) is shifted and takes the next
  // dividend bit. A bit set above bit 41 means r >= D at once.
  logic [46:0] shifted;
  logic        quotient_bit;

  assign shifted = {accumulator_q[45:0], multiplier_q[23]};

  always_comb begin
    if (divide_q) begin
      augend = LOW'(shifted[41:0]);
      addend = ~LOW'(denominator_q);
      carry_in = 1'b1;
    end else if (round_q) begin
      augend = accumulator_q[LOW-1:0] ^ {LOW{invert}};
      addend = level_result ? LOW'(denominator_q) << 4 : LOW'(denominator_q);
      carry_in = invert;
    end else begin
      augend = accumulator_q[LOW-1:0];
      addend = product_bit ? multiplicand_q[LOW-1:0] ^ {LOW{multiply_second_q}} : LOW'(0);
      carry_in = product_bit && multiply_second_q;
    end
  end

  // Each carry goes in through an extra low bit, so that both halves are
  // two-operand adders.
  assign low_wide = {1'b0, augend, 1'b1} + {1'b0, addend, carry_in};
  assign low_sum = low_wide[LOW+1:1];
  assign quotient_bit = (|shifted[46:42]) || !low_sum[LOW-1];

  assign high_wide = {accumulator_q[WIDTH-1:LOW] ^ {HIGH{high_invert_q}}, 1'b1} + {high_addend_q, carry_q};
  assign high_sum = high_wide[HIGH:1];

  // The round step forms the dividend X = |N| 2^(a+1) + D 2^b, and the
  // quotient takes X >> (b+1) over D. Its high half settles in the load
  // cycle, which reads it from the adder.
  logic [WIDTH-1:0] dividend;
  logic [45:0]      remainder_start;
  logic [23:0]      dividend_low;

  assign dividend = {high_sum, accumulator_q[LOW-1:0]};
  assign remainder_start = level_result ? 46'(dividend[WIDTH-1:29]) : 46'(dividend[WIDTH-1:25]);
  assign dividend_low = level_result ? dividend[28:5] : dividend[24:1];

  // RESULT FORMAT
  // Bit 23 of the quotient set means a rounded magnitude of 2^23 or more.
  logic [23:0]      quotient;
  logic [FIT_W-1:0] rounded;
  logic [FIT_W-1:0] value;

  assign quotient = multiplier_q[23:0];

  always_comb begin
    if (quotient[23]) begin
      rounded = negative_q ? 24'h800000 : 24'h7FFFFF;
    end else begin
      rounded = negative_q ? -{1'b0, quotient[22:0]} : {1'b0, quotient[22:0]};
    end
  end

  assign value = (count < 12'd2) ? '0 : rounded;

  // SEQUENCE
  logic last_step;

  assign last_step = (steps_q == 5'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_q <= 1'b1;
      load_first_q <= 1'b0;
      multiply_first_q <= 1'b0;
      load_second_q <= 1'b0;
      multiply_second_q <= 1'b0;
      settle_q <= 1'b0;
      round_q <= 1'b0;
      load_divide_q <= 1'b0;
      divide_q <= 1'b0;
      write_q <= 1'b0;
      result_q <= DENOMINATOR;
    end else begin
      idle_q <= (idle_q && !start) || (write_q && result_q == LEVEL);
      load_first_q <= (idle_q && start) || (multiply_second_q && last_step && result_q == DENOMINATOR)
                    || (write_q && result_q != LEVEL);
      multiply_first_q <= load_first_q || (multiply_first_q && !last_step);
      load_second_q <= multiply_first_q && last_step;
      multiply_second_q <= load_second_q || (multiply_second_q && !last_step);
      settle_q <= multiply_second_q && last_step && result_q != DENOMINATOR;
      round_q <= settle_q;
      load_divide_q <= round_q;
      divide_q <= load_divide_q || (divide_q && !last_step);
      write_q <= divide_q && last_step;
      if (multiply_second_q && last_step && result_q == DENOMINATOR) begin
        result_q <= DELAY;
      end else if (write_q) begin
        case (result_q)
          DELAY: begin
            result_q <= PHASE;
          end
          PHASE: begin
            result_q <= TILT;
          end
          TILT: begin
            result_q <= LEVEL;
          end
          default: begin
            result_q <= DENOMINATOR;
          end
        endcase
      end
    end
  end

  // The high half runs in the cycle after every low add of a product or
  // of the round step, whatever the sequence does next.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      high_active_q <= 1'b0;
    end else begin
      high_active_q <= multiply || round_q;
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    carry_q <= low_sum[LOW];
    high_invert_q <= invert;
    high_addend_q <= product_bit ? multiplicand_q[WIDTH-1:LOW] ^ {HIGH{multiply_second_q}} : HIGH'(0);

    if (high_active_q) begin
      accumulator_q[WIDTH-1:LOW] <= high_sum;
    end

    // The denominator is complete in the low part, where it fits.
    if (load_first_q) begin
      accumulator_q <= '0;
      multiplicand_q <= first_multiplicand;
      multiplier_q <= offset_result ? sum_xx : 32'(count);
      steps_q <= offset_result ? 5'd31 : 5'd11;
      if (result_q == DELAY) begin
        denominator_q <= accumulator_q[40:0];
      end
    end

    if (multiply) begin
      accumulator_q[LOW-1:0] <= low_sum[LOW-1:0];
      multiplicand_q <= multiplicand_q << 1;
      multiplier_q <= multiplier_q >> 1;
      steps_q <= steps_q - 5'd1;
    end

    if (load_second_q) begin
      multiplicand_q <= second_multiplicand;
      multiplier_q <= 32'(sum_x);
      steps_q <= 5'd20;
    end

    if (round_q) begin
      accumulator_q[LOW-1:0] <= low_sum[LOW-1:0];
      negative_q <= accumulator_q[WIDTH-1] ^ (result_q == DELAY);
    end

    if (load_divide_q) begin
      accumulator_q[45:0] <= remainder_start;
      multiplier_q[23:0] <= dividend_low;
      steps_q <= 5'd23;
    end

    if (divide_q) begin
      accumulator_q[45:0] <= quotient_bit ? 46'(low_sum[41:0]) : shifted[45:0];
      multiplier_q <= {multiplier_q[30:0], quotient_bit};
      steps_q <= steps_q - 5'd1;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fit_valid <= 1'b0;
      fit_status <= FIT_OK;
      fit_count <= '0;
      fit_delay <= '0;
      fit_phase <= '0;
      fit_tilt <= '0;
      fit_level <= '0;
    end else begin
      fit_valid <= write_q && (result_q == LEVEL);
      if (write_q) begin
        case (result_q)
          DELAY: begin
            fit_delay <= value;
          end
          PHASE: begin
            fit_phase <= value;
          end
          TILT: begin
            fit_tilt <= value;
          end
          default: begin
            fit_level <= value;
            fit_status <= (count < 12'd2) ? FIT_TOO_FEW : FIT_OK;
            fit_count <= count;
          end
        endcase
      end
    end
  end

  assign busy = !idle_q || fit_valid;

  // INTERFACE CHECK
  // Registers power up at any value, so the checks start with the first reset.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n && start) begin
      assert (idle_q)
        else $error("pma_fit: a pass ended while the previous fit was being solved");
    end
  end

endmodule
