// Reciprocal of a normalized mantissa: table seed and one Newton-Raphson step over five cycles.
module pma_slice_reciprocal (
  input  logic        clk,
  input  logic [23:0] mantissa,      // leading one at bit 23
  output logic [20:0] reciprocal_q   // 2^44 / mantissa
);

  // SEED
  logic [11:0] seed;
  logic [11:0] seed_pipe [1:4];
  logic [23:0] mantissa_q;

  pma_slice_recip_seed u_seed (
    .index (mantissa[22:15]),
    .seed  (seed)
  );

  always_ff @(posedge clk) begin
    seed_pipe[1] <= seed;
    for (int k = 2; k <= 4; k++) begin
      seed_pipe[k] <= seed_pipe[k-1];
    end
    mantissa_q <= mantissa;
  end

  // ERROR OF THE SEED, CYCLES 2 AND 3
  logic [35:0] product;

  pma_slice_multiply #(
    .A_W   (24),
    .B_W   (12),
    .A_LOW (12),
    .B_LOW (6)
  ) u_product (
    .clk       (clk),
    .a         (mantissa_q),
    .b         (seed_pipe[1]),
    .product_q (product)
  );

  // CORRECTION, CYCLE 4
  // The product lies within 2^27 of 2^35, so bits 27 to 12 hold the signed error.
  logic signed [7:0]  error_high;
  logic [7:0]         error_low;
  logic signed [20:0] correction_high_q;
  logic [19:0]        correction_low_q;

  assign error_high = product[27:20];
  assign error_low = product[19:12];

  always_ff @(posedge clk) begin
    correction_high_q <= $signed({1'b0, seed_pipe[3]}) * error_high;
    correction_low_q <= seed_pipe[3] * error_low;
  end

  // STEP, CYCLE 5
  logic signed [36:0] corrected;

  assign corrected = $signed({2'b0, seed_pipe[4], 23'd0})
                   - (37'(correction_high_q) <<< 8)
                   - $signed({17'd0, correction_low_q});

  always_ff @(posedge clk) begin
    reciprocal_q <= corrected[34:14];
  end

endmodule
