// Phase of one lane from the CORDIC decisions and the octant.
module pma_fit_angle (
  input  logic        clk,
  input  logic [15:1] turn,          // 1 where iteration i turned clockwise
  input  logic        swap,
  input  logic        negative_re,
  input  logic        negative_im,
  input  logic        zero,
  output logic [15:0] phase          // 2^-16 turn, wrapped
);

  // atan(2^-i) / (2 pi) in 2^-22 turn
  function automatic logic [21:0] atan(int i);
    case (i)
      1:       atan = 22'd309505;
      2:       atan = 22'd163534;
      3:       atan = 22'd83012;
      4:       atan = 22'd41667;
      5:       atan = 22'd20854;
      6:       atan = 22'd10430;
      7:       atan = 22'd5215;
      8:       atan = 22'd2608;
      9:       atan = 22'd1304;
      10:      atan = 22'd652;
      11:      atan = 22'd326;
      12:      atan = 22'd163;
      13:      atan = 22'd81;
      14:      atan = 22'd41;
      default: atan = 22'd20;
    endcase
  endfunction

  localparam int ATAN_SUM = 639412;      // iterations 1 to 15
  localparam int QUARTER = 1 << 20;
  localparam int ROUNDING = 1 << 5;

  // The phase is rebuilt as phase = sign * z + offset, with sign -1 for an
  // odd number of reflections, and sign * z is a constant plus the doubled
  // terms whose sign is positive. Each group of terms below is a table of
  // a few turn bits, so every stage has one add.

  // doubled terms of iterations first to first + count - 1 whose bit is set
  function automatic logic [21:0] terms(int first, int count, int bits);
    terms = '0;
    for (int j = 0; j < count; j++) begin
      if (bits[j]) begin
        terms = terms + (atan(first + j) << 1);
      end
    end
  endfunction

  // index {swap, negative re, negative im, turn[3:1]}: octant offset,
  // rounding, the constant and the terms of iterations 1 to 3
  function automatic logic [21:0] head(int index);
    logic        octant_swap;
    logic        octant_re;
    logic        octant_im;
    logic        octant_reflected;
    logic [2:0]  first_bits;
    logic [21:0] offset;
    octant_swap = index[5];
    octant_re = index[4];
    octant_im = index[3];
    octant_reflected = octant_swap ^ octant_re ^ octant_im;
    first_bits = 3'(index) ^ {3{octant_reflected}};
    if (octant_swap) begin
      offset = octant_im ? 22'(-QUARTER) : 22'(QUARTER);
    end else begin
      offset = octant_re ? 22'(2 * QUARTER) : 22'd0;
    end
    head = offset + 22'(ROUNDING - ATAN_SUM) + terms(1, 3, first_bits);
  endfunction

  // STAGE 17: TABLES AND TWO PARTIAL SUMS
  logic        reflected;
  logic [15:4] positive;
  logic [5:0]  head_index;
  logic [21:0] head_term;
  logic [21:0] middle_term;          // iterations 4 to 6
  logic [14:0] low_term;             // iterations 7 to 9
  logic [14:0] tail_term;            // iterations 10 to 15

  assign reflected = swap ^ negative_re ^ negative_im;
  assign positive = turn[15:4] ^ {12{reflected}};
  assign head_index = {swap, negative_re, negative_im, turn[3:1]};

  always_comb begin
    head_term = '0;
    for (int c = 0; c < 64; c++) begin
      if (head_index == 6'(c)) begin
        head_term = head(c);
      end
    end
  end

  always_comb begin
    middle_term = '0;
    low_term = '0;
    for (int c = 0; c < 8; c++) begin
      if (positive[6:4] == 3'(c)) begin
        middle_term = terms(4, 3, c);
      end
      if (positive[9:7] == 3'(c)) begin
        low_term = 15'(terms(7, 3, c));
      end
    end
  end

  always_comb begin
    tail_term = '0;
    for (int c = 0; c < 64; c++) begin
      if (positive[15:10] == 6'(c)) begin
        tail_term = 15'(terms(10, 6, c));
      end
    end
  end

  logic [21:0] upper_q;
  logic [14:0] lower_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    upper_q <= head_term + middle_term;
    lower_q <= low_term + tail_term;
    zero_q <= zero;
  end

  // STAGE 18: PHASE CODE
  logic [21:0] angle;

  assign angle = upper_q + 22'(lower_q);

  always_ff @(posedge clk) begin
    phase <= zero_q ? 16'd0 : angle[21:6];
  end

endmodule
