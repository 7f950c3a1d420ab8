// Bank read mux and capture register for one reader of the slot macros.
module pma_slice_read_port
  import pma_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              capture,  // a word was read in the previous cycle
  input  logic [NUM_SLOTS-1:0]              select,
  input  logic [NUM_SLOTS-1:0][2*ACC_W-1:0] rdata,
  output logic [2*ACC_W-1:0]                word_q
);

  // The macro output is not held, so the word is taken in the cycle after the read.
  // The register is clocked only then, which keeps the enable off the read path.
  logic                 capture_clk;
  logic [2*ACC_W-1:0]   word;

  pma_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // BANK MUX
  always_comb begin
    word = '0;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      word = word | (rdata[k] & {2*ACC_W{select[k]}});
    end
  end

  always_ff @(posedge capture_clk) begin
    word_q <= word;
  end

endmodule
