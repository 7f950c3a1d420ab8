// Exclusion masks: one 256-bit word per channel and 64 beats, read ahead of the beats and written from two configuration beats.
module pma_mask
  import pma_pkg::*;
(
  input  logic               core_clk,

  // CLEARING
  input  logic               clear,
  input  logic [7:0]         clear_addr,

  // CONFIGURATION WRITE
  input  logic               low_load,
  input  logic               write,
  input  logic [CHAN_W-1:0]  write_chan,
  input  logic [2:0]         write_word,
  input  logic [DATA_W-1:0]  payload,

  // LOOKUP
  input  logic               lookup,
  input  logic [CHAN_W-1:0]  lookup_chan,
  input  logic [2:0]         lookup_word,
  input  logic               mid_beat,
  input  logic               mid_load,
  input  logic [5:0]         mid_index,

  output logic [LANES-1:0]   beat_excl
);

  localparam int WORD_W = 256;

  logic               ce;
  logic               we;
  logic [7:0]         addr;
  logic [WORD_W-1:0]  wdata;
  logic [WORD_W-1:0]  rdata;
  logic [WORD_W-1:0]  word_q;
  logic [LANES-1:0]   excl_q;

  // MACRO ACCESS
  // The macro has no write mask, so the first beat's half waits in the low half of word_q.
  assign ce = clear || write || lookup;
  assign we = clear || write;
  assign addr = clear ? clear_addr : (write ? {write_chan, write_word} : {lookup_chan, lookup_word});
  assign wdata = clear ? '0 : {payload, word_q[DATA_W-1:0]};

  pma_sram_256x256 u_sram (
    .clk   (core_clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // WORD CAPTURE
  // The first beat of each word takes its bits straight from the macro, later beats from word_q.
  always_ff @(posedge core_clk) begin
    if (mid_load) begin
      word_q <= rdata;
    end else if (low_load) begin
      word_q[DATA_W-1:0] <= payload;
    end
    if (mid_beat) begin
      excl_q <= mid_load ? rdata[LANES-1:0] : word_q[LANES*mid_index +: LANES];
    end
  end

  assign beat_excl = excl_q;

endmodule
