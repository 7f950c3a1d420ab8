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
  logic magnitude_q;
  logic round_q;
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
  // n * Sxx - Sx^2. The second product always has Sx as multiplier.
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
        first_multiplicand = WIDTH'(sum_x_phase);
        second_multiplicand = WIDTH'(sum_phase);
      end
      PHASE: begin
        first_multiplicand = WIDTH'(sum_phase);
        second_multiplicand = WIDTH'(sum_x_phase);
      end
      TILT: begin
        first_multiplicand = WIDTH'(sum_x_level);
        second_multiplicand = WIDTH'(sum_level);
      end
      default: begin
        first_multiplicand = WIDTH'(sum_level);
        second_multiplicand = WIDTH'(sum_x_level);
      end
    endcase
  end

  assign offset_result = (result_q == PHASE) || (result_q == LEVEL);
  assign level_result = (result_q == LEVEL);

  // SHARED ADDER
  // The subtraction carry goes in through an extra low bit.
  logic                    subtract;
  logic [WIDTH-1:0]        augend;
  logic [WIDTH-1:0]        addend;
  logic [WIDTH:0]          wide;
  logic signed [WIDTH-1:0] total;

  assign subtract = multiply_second_q || divide_q || (magnitude_q && accumulator_q[WIDTH-1]);
  assign augend = magnitude_q ? WIDTH'(0) : accumulator_q;
  assign addend = magnitude_q ? accumulator_q : multiplicand_q;
  assign wide = {augend, 1'b1} + {subtract ? ~addend : addend, subtract};
  assign total = wide[WIDTH:1];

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
      magnitude_q <= 1'b0;
      round_q <= 1'b0;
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
      magnitude_q <= multiply_second_q && last_step && result_q != DENOMINATOR;
      round_q <= magnitude_q;
      divide_q <= round_q || (divide_q && !last_step);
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

  // DATAPATH
  always_ff @(posedge clk) begin
    if (load_first_q) begin
      accumulator_q <= '0;
      multiplicand_q <= first_multiplicand;
      multiplier_q <= offset_result ? sum_xx : 32'(count);
      steps_q <= offset_result ? 5'd31 : 5'd11;
      if (result_q == DELAY) begin
        denominator_q <= accumulator_q[40:0];
      end
    end

    if (multiply_first_q || multiply_second_q) begin
      if (multiplier_q[0]) begin
        accumulator_q <= total;
      end
      multiplicand_q <= multiplicand_q << 1;
      multiplier_q <= multiplier_q >> 1;
      steps_q <= steps_q - 5'd1;
    end

    if (load_second_q) begin
      multiplicand_q <= second_multiplicand;
      multiplier_q <= 32'(sum_x);
      steps_q <= 5'd20;
    end

    // The dividend is |N| 2^(a+1) + D 2^b, with a = 8 for a slope and
    // b = 4 for the level, and the first divisor is D 2^(b+24).
    if (magnitude_q) begin
      accumulator_q <= offset_result ? total << 1 : total << 9;
      multiplicand_q <= level_result ? WIDTH'(denominator_q) << 4 : WIDTH'(denominator_q);
      negative_q <= accumulator_q[WIDTH-1] ^ (result_q == DELAY);
    end

    if (round_q) begin
      accumulator_q <= total;
      multiplicand_q <= level_result ? WIDTH'(denominator_q) << 28 : WIDTH'(denominator_q) << 24;
      steps_q <= 5'd23;
    end

    if (divide_q) begin
      if (!total[WIDTH-1]) begin
        accumulator_q <= total;
      end
      multiplicand_q <= multiplicand_q >> 1;
      multiplier_q <= {multiplier_q[30:0], !total[WIDTH-1]};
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
  always_ff @(posedge clk) begin
    if (reset_n && start) begin
      assert (idle_q)
        else $error("pma_fit: a pass ended while the previous fit was being solved");
    end
  end

endmodule
