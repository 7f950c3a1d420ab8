// Unsigned multiply over two cycles: four partial products, then their sum.
module pma_slice_multiply #(
  parameter int A_W = 19,
  parameter int B_W = 19,
  parameter int A_LOW = 10,  // width of the low part of a
  parameter int B_LOW = 10   // width of the low part of b
) (
  input  logic               clk,
  input  logic [A_W-1:0]     a,
  input  logic [B_W-1:0]     b,
  output logic [A_W+B_W-1:0] product_q
);

  localparam int A_HIGH = A_W - A_LOW;
  localparam int B_HIGH = B_W - B_LOW;
  localparam int P_W = A_W + B_W;

  // PARTIAL PRODUCTS
  logic [A_HIGH+B_HIGH-1:0] high_high_q;
  logic [A_HIGH+B_LOW-1:0]  high_low_q;
  logic [A_LOW+B_HIGH-1:0]  low_high_q;
  logic [A_LOW+B_LOW-1:0]   low_low_q;

  always_ff @(posedge clk) begin
    high_high_q <= a[A_W-1:A_LOW] * b[B_W-1:B_LOW];
    high_low_q <= a[A_W-1:A_LOW] * b[B_LOW-1:0];
    low_high_q <= a[A_LOW-1:0] * b[B_W-1:B_LOW];
    low_low_q <= a[A_LOW-1:0] * b[B_LOW-1:0];
  end

  // SUM
  always_ff @(posedge clk) begin
    product_q <= (P_W'(high_high_q) << (A_LOW + B_LOW))
               + (P_W'(high_low_q) << A_LOW)
               + (P_W'(low_high_q) << B_LOW)
               + P_W'(low_low_q);
  end

endmodule
