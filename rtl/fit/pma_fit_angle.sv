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

  // OCTANT
  // The folded angle z is mapped back as phase = sign * z + offset, with
  // sign -1 for an odd number of reflections.
  logic        reflected;
  logic [21:0] offset;

  assign reflected = swap ^ negative_re ^ negative_im;

  always_comb begin
    if (swap) begin
      offset = negative_im ? 22'(-QUARTER) : 22'(QUARTER);
    end else begin
      offset = negative_re ? 22'(2 * QUARTER) : 22'd0;
    end
  end

  // ANGLE SUM
  // sign * z is a sum of +-atan terms, written as a constant plus the
  // doubled terms whose sign is positive. The large terms and the small
  // ones are summed apart in stage 15 and joined in stage 16.
  logic [21:0] coarse;
  logic [13:0] fine;

  always_comb begin
    coarse = offset + 22'(ROUNDING - ATAN_SUM);
    for (int i = 1; i <= 7; i++) begin
      coarse = coarse + ((turn[i] ^ reflected) ? atan(i) << 1 : 22'd0);
    end
  end

  always_comb begin
    fine = '0;
    for (int i = 8; i <= 15; i++) begin
      fine = fine + ((turn[i] ^ reflected) ? 14'(atan(i) << 1) : 14'd0);
    end
  end

  logic [21:0] coarse_q;
  logic [13:0] fine_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    coarse_q <= coarse;
    fine_q <= fine;
    zero_q <= zero;
  end

  logic [21:0] angle;

  assign angle = coarse_q + 22'(fine_q);

  always_ff @(posedge clk) begin
    phase <= zero_q ? 16'd0 : angle[21:6];
  end

endmodule
