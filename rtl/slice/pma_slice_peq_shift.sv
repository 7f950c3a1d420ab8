// Scales one pre-equalizer product to twice its final value and flags saturation.
module pma_slice_peq_shift (
  input  logic [39:0]       product,
  input  logic signed [6:0] shift,
  output logic [15:0]       halves,   // the value in half LSB, below saturation
  output logic              over      // the rounded value exceeds 32767
);

  logic [40:0] shifted;

  assign shifted = {product, 1'b0} >> shift[5:0];

  always_comb begin
    if (shift < 0) begin
      halves = '0;
      over = (product != '0);
    end else begin
      halves = shifted[15:0];
      over = (shifted[40:16] != '0) || (shifted[15:0] == '1);
    end
  end

endmodule
