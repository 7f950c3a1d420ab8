// Probe reference generator: four BPSK chips per beat from a 12-bit LFSR restarted on every symbol.
module pma_refgen
  import pma_pkg::*;
(
  input  logic             core_clk,

  input  logic             step,
  input  logic             restart,
  output logic [LANES-1:0] beat_chip
);

  localparam int LFSR_W = 12;
  localparam logic [LFSR_W-1:0] SEED = 12'hBFF;

  // Chips of one beat: bit 11 before each of four steps, lane 0 first
  function automatic logic [LANES-1:0] chips(input logic [LFSR_W-1:0] state);
    logic [LANES-1:0] chip;
    for (int k = 0; k < LANES; k++) begin
      chip[k] = state[LFSR_W-1-k];
    end
    return chip;
  endfunction

  // Four steps of x^12 + x^9 + x^8 + x^5 + 1
  function automatic logic [LFSR_W-1:0] advance(input logic [LFSR_W-1:0] state);
    logic [LFSR_W-1:0] next;
    next = state;
    for (int k = 0; k < LANES; k++) begin
      next = {next[LFSR_W-2:0], next[11] ^ next[8] ^ next[7] ^ next[4]};
    end
    return next;
  endfunction

  logic [LFSR_W-1:0] lfsr_q;
  logic [LFSR_W-1:0] start;
  logic [LANES-1:0]  chip_q;

  assign start = restart ? SEED : lfsr_q;

  always_ff @(posedge core_clk) begin
    if (step) begin
      lfsr_q <= advance(start);
      chip_q <= chips(start);
    end
  end

  assign beat_chip = chip_q;

endmodule
