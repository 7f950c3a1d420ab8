// Context table: one entry per modem, read for every symbol header and written by configuration and clearing.
module pma_context
  import pma_pkg::*;
(
  input  logic               core_clk,

  // CLEARING
  input  logic               clear,
  input  logic [MODEM_W-1:0] clear_modem,

  // CONFIGURATION WRITE
  input  logic               write,
  input  logic [MODEM_W-1:0] write_modem,
  input  logic               write_enable,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic [COUNT_W-1:0] write_count,
  input  logic [GAIN_W-1:0]  write_gain,
  input  logic [SHIFT_W-1:0] write_shift,
  input  logic [TAG_W-1:0]   write_tag,

  // LOOKUP
  input  logic               lookup,
  input  logic [MODEM_W-1:0] lookup_modem,
  input  logic               capture,

  // HEADER FIELDS
  output logic               hdr_enable,
  output logic [SLOT_W-1:0]  hdr_slot,
  output logic [COUNT_W-1:0] hdr_count,
  output logic [GAIN_W-1:0]  hdr_gain,
  output logic [SHIFT_W-1:0] hdr_shift,
  output logic [TAG_W-1:0]   hdr_tag
);

  localparam int ENTRY_W = 1 + SLOT_W + COUNT_W + GAIN_W + SHIFT_W + TAG_W + 1;

  // Entry layout, bit 38 written as 0
  typedef struct packed {
    logic               spare;
    logic [TAG_W-1:0]   tag;
    logic [SHIFT_W-1:0] shift;
    logic [GAIN_W-1:0]  gain;
    logic [COUNT_W-1:0] count;
    logic [SLOT_W-1:0]  slot;
    logic               enable;
  } entry_t;

  entry_t             write_entry;
  entry_t             read_entry;
  logic               ce;
  logic               we;
  logic [MODEM_W-1:0] addr;
  logic [ENTRY_W-1:0] wdata;
  logic [ENTRY_W-1:0] rdata;
  entry_t             hdr_q;

  // MACRO ACCESS
  // Clearing, configuration and lookups never overlap, so the priority only picks the address.
  assign write_entry = {1'b0, write_tag, write_shift, write_gain, write_count, write_slot, write_enable};
  assign ce = clear || write || lookup;
  assign we = clear || write;
  assign addr = clear ? clear_modem : (write ? write_modem : lookup_modem);
  assign wdata = clear ? '0 : write_entry;

  pma_sram_2048x39 u_sram (
    .clk   (core_clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // HEADER CAPTURE
  // The macro drives its output for one cycle only, so the entry is captured right after the read.
  assign read_entry = rdata;

  always_ff @(posedge core_clk) begin
    if (capture) begin
      hdr_q <= read_entry;
    end
  end

  assign hdr_enable = hdr_q.enable;
  assign hdr_slot = hdr_q.slot;
  assign hdr_count = hdr_q.count;
  assign hdr_gain = hdr_q.gain;
  assign hdr_shift = hdr_q.shift;
  assign hdr_tag = hdr_q.tag;

endmodule
