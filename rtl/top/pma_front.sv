// Receive side of the analyzer: ingress, receive FIFO, parser, configuration and table lookups.
module pma_front
  import pma_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rx_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_rst_n,
  output logic                   core_rst_sync_n,

  // INGRESS
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [DATA_W-1:0]      ing_data,
  input  logic [CHAN_W-1:0]      ing_chan,
  input  logic [MODEM_W-1:0]     ing_modem,
  input  logic [POS_W-1:0]       ing_pos,
  input  logic [TYPE_W-1:0]      ing_type,

  // SYMBOL HEADER
  output logic                   hdr_valid,
  output logic [CHAN_W-1:0]      hdr_chan,
  output logic [MODEM_W-1:0]     hdr_modem,
  output logic                   hdr_enable,
  output logic [SLOT_W-1:0]      hdr_slot,
  output logic [COUNT_W-1:0]     hdr_count,
  output logic [GAIN_W-1:0]      hdr_gain,
  output logic [SHIFT_W-1:0]     hdr_shift,
  output logic [TAG_W-1:0]       hdr_tag,

  // BEAT STREAM
  output logic                   beat_valid,
  output logic                   beat_null,
  output logic [POS_W-1:0]       beat_pos,
  output logic [DATA_W-1:0]      beat_data,
  output logic [LANES-1:0]       beat_chip,
  output logic [LANES-1:0]       beat_excl,
  output logic                   beat_end,
  output logic                   beat_abort,

  // CONFIGURATION EFFECTS
  output logic                   cfg_ctx_valid,
  output logic [MODEM_W-1:0]     cfg_ctx_modem,
  output logic                   cfg_mask_valid,
  output logic [CHAN_W-1:0]      cfg_mask_chan,
  input  logic                   cfg_done_valid,
  input  logic [3:0]             cfg_done_status,
  input  logic [SLOT_W-1:0]      cfg_done_slot,
  output logic                   cnt_clear,
  input  logic [31:0]            drop_count,
  input  logic [31:0]            abort_count,

  // RESPONSES
  output logic                   rsp_valid,
  output logic [DATA_W-1:0]      rsp_data,
  input  logic                   rsp_ready,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode
);

endmodule
