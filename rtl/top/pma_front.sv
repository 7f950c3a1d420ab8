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

  // RESETS
  logic               rx_rst_sync_n;

  pma_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_sync_n)
  );

  pma_reset_sync u_rx_reset_sync (
    .clk    (rx_clk),
    .arst_n (rx_rst_n),
    .rst_n  (rx_rst_sync_n)
  );

  // INGRESS
  logic               take;
  logic [DATA_W-1:0]  in_data;
  logic [CHAN_W-1:0]  in_chan;
  logic [MODEM_W-1:0] in_modem;
  logic [POS_W-1:0]   in_pos;
  logic [TYPE_W-1:0]  in_type;

  pma_ingress u_ingress (
    .rx_clk    (rx_clk),
    .ing_valid (ing_valid),
    .ing_data  (ing_data),
    .ing_chan  (ing_chan),
    .ing_modem (ing_modem),
    .ing_pos   (ing_pos),
    .ing_type  (ing_type),
    .ing_ready (ing_ready),
    .take      (take),
    .data      (in_data),
    .chan      (in_chan),
    .modem     (in_modem),
    .pos       (in_pos),
    .beat_type (in_type)
  );

  // RECEIVE FIFO
  logic               tables_ready;
  logic               flush;
  logic               head_valid;
  logic               head_next;
  logic [TYPE_W-1:0]  head_type;
  logic [POS_W-1:0]   head_pos;
  logic [CHAN_W-1:0]  head_chan;
  logic [MODEM_W-1:0] head_modem;
  logic [GAIN_W-1:0]  head_gain;
  logic [COUNT_W-1:0] head_count;
  logic [SLOT_W-1:0]  head_slot;
  logic               pop;

  pma_rx_fifo u_rx_fifo (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_sync_n),
    .rx_arst_n    (rx_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .write        (take),
    .write_data   (in_data),
    .write_chan   (in_chan),
    .write_modem  (in_modem),
    .write_pos    (in_pos),
    .write_type   (in_type),
    .ing_ready    (ing_ready),
    .tables_ready (tables_ready),
    .flush        (flush),
    .head_valid   (head_valid),
    .head_next    (head_next),
    .head_type    (head_type),
    .head_pos     (head_pos),
    .head_chan    (head_chan),
    .head_modem   (head_modem),
    .head_gain    (head_gain),
    .head_count   (head_count),
    .head_slot    (head_slot),
    .pop          (pop),
    .read_data    (beat_data),
    .scan_en      (scan_en)
  );

  // PARSER
  logic [CHAN_W-1:0]  open_chan;
  logic [MODEM_W-1:0] open_modem;
  logic [TAG_W-1:0]   open_tag;
  logic               lookup_context;
  logic               lookup_mask;
  logic [POS_W-1:0]   lookup_pos;
  logic               mid_beat;
  logic               mid_first;
  logic               mid_mask;
  logic [POS_W-1:0]   mid_pos;
  logic               req_context;
  logic               req_status;
  logic               req_mask_low;
  logic               req_mask_high;
  logic               req_bad_frame;
  logic               cfg_start;
  logic               cfg_busy;
  logic               framing_error;

  pma_parser u_parser (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .flush          (flush),
    .head_valid     (head_valid),
    .head_next      (head_next),
    .head_type      (head_type),
    .head_pos       (head_pos),
    .head_chan      (head_chan),
    .head_modem     (head_modem),
    .pop            (pop),
    .open_chan      (open_chan),
    .open_modem     (open_modem),
    .open_tag       (open_tag),
    .lookup_context (lookup_context),
    .lookup_mask    (lookup_mask),
    .lookup_pos     (lookup_pos),
    .mid_beat       (mid_beat),
    .mid_first      (mid_first),
    .mid_mask       (mid_mask),
    .mid_pos        (mid_pos),
    .cfg_start      (cfg_start),
    .cfg_context    (req_context),
    .cfg_status     (req_status),
    .cfg_mask_low   (req_mask_low),
    .cfg_mask_high  (req_mask_high),
    .cfg_bad_frame  (req_bad_frame),
    .cfg_busy       (cfg_busy),
    .framing_error  (framing_error),
    .hdr_valid      (hdr_valid),
    .hdr_chan       (hdr_chan),
    .hdr_modem      (hdr_modem),
    .beat_valid     (beat_valid),
    .beat_null      (beat_null),
    .beat_pos       (beat_pos),
    .beat_end       (beat_end),
    .beat_abort     (beat_abort)
  );

  // CONFIGURATION
  logic               context_write;
  logic [MODEM_W-1:0] context_modem;
  logic               context_enable;
  logic [SLOT_W-1:0]  context_slot;
  logic [COUNT_W-1:0] context_count;
  logic [GAIN_W-1:0]  context_gain;
  logic [SHIFT_W-1:0] context_shift;
  logic [TAG_W-1:0]   context_tag;
  logic               mask_low_load;
  logic               mask_write;
  logic [CHAN_W-1:0]  mask_chan;
  logic [2:0]         mask_word;

  pma_config u_config (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .head_context    (head_valid && head_type == TYPE_CONTEXT),
    .head_gain       (head_gain),
    .head_count      (head_count),
    .head_slot       (head_slot),
    .start_context   (cfg_start),
    .req_context     (req_context),
    .req_status      (req_status),
    .req_mask_low    (req_mask_low),
    .req_mask_high   (req_mask_high),
    .req_bad_frame   (req_bad_frame),
    .req_chan        (open_chan),
    .req_modem       (open_modem),
    .req_tag         (open_tag),
    .payload         (beat_data),
    .framing_error   (framing_error),
    .busy            (cfg_busy),
    .context_write   (context_write),
    .context_modem   (context_modem),
    .context_enable  (context_enable),
    .context_slot    (context_slot),
    .context_count   (context_count),
    .context_gain    (context_gain),
    .context_shift   (context_shift),
    .context_tag     (context_tag),
    .mask_low_load   (mask_low_load),
    .mask_write      (mask_write),
    .mask_chan       (mask_chan),
    .mask_word       (mask_word),
    .cfg_ctx_valid   (cfg_ctx_valid),
    .cfg_ctx_modem   (cfg_ctx_modem),
    .cfg_mask_valid  (cfg_mask_valid),
    .cfg_mask_chan   (cfg_mask_chan),
    .cfg_done_valid  (cfg_done_valid),
    .cfg_done_status (cfg_done_status),
    .cfg_done_slot   (cfg_done_slot),
    .cnt_clear       (cnt_clear),
    .drop_count      (drop_count),
    .abort_count     (abort_count),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_ready       (rsp_ready)
  );

  // TABLE CLEARING
  logic               context_clear;
  logic               mask_clear;
  logic [MODEM_W-1:0] clear_addr;

  pma_table_clear u_table_clear (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .context_clear (context_clear),
    .mask_clear    (mask_clear),
    .addr          (clear_addr),
    .done          (tables_ready)
  );

  // CONTEXT TABLE
  pma_context u_context (
    .core_clk     (core_clk),
    .clear        (context_clear),
    .clear_modem  (clear_addr),
    .write        (context_write),
    .write_modem  (context_modem),
    .write_enable (context_enable),
    .write_slot   (context_slot),
    .write_count  (context_count),
    .write_gain   (context_gain),
    .write_shift  (context_shift),
    .write_tag    (context_tag),
    .lookup       (lookup_context),
    .lookup_modem (open_modem),
    .capture      (mid_first),
    .hdr_enable   (hdr_enable),
    .hdr_slot     (hdr_slot),
    .hdr_count    (hdr_count),
    .hdr_gain     (hdr_gain),
    .hdr_shift    (hdr_shift),
    .hdr_tag      (hdr_tag)
  );

  // MASK TABLE
  pma_mask u_mask (
    .core_clk    (core_clk),
    .clear       (mask_clear),
    .clear_addr  (clear_addr[7:0]),
    .low_load    (mask_low_load),
    .write       (mask_write),
    .write_chan  (mask_chan),
    .write_word  (mask_word),
    .payload     (beat_data),
    .lookup      (lookup_mask),
    .lookup_chan (open_chan),
    .lookup_word (lookup_pos[POS_W-1:POS_W-3]),
    .mid_beat    (mid_beat),
    .mid_load    (mid_mask),
    .mid_index   (mid_pos[5:0]),
    .beat_excl   (beat_excl)
  );

  // PROBE REFERENCE
  pma_refgen u_refgen (
    .core_clk  (core_clk),
    .step      (mid_beat),
    .restart   (mid_first),
    .beat_chip (beat_chip)
  );

endmodule
