// Upstream OFDMA probe analyzer: RxMER and pre-equalizer engine for 32 channels.
module pma_top
  import pma_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rx_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_rst_n,

  // INGRESS
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [DATA_W-1:0]      ing_data,
  input  logic [CHAN_W-1:0]      ing_chan,
  input  logic [MODEM_W-1:0]     ing_modem,
  input  logic [POS_W-1:0]       ing_pos,
  input  logic [TYPE_W-1:0]      ing_type,

  // RESULT STREAM
  output logic [DATA_W-1:0]      res_tdata,
  output logic                   res_tvalid,
  output logic                   res_tlast,
  input  logic                   res_tready,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Result buffer entries: one for each cycle of the step credit loop, which
  // is the slices' 19-cycle result latency and 7 cycles of the top's own
  localparam int RESULT_DEPTH = 26;

  // CORE RESET
  logic core_rst_sync_n;

  // FRONT TO CONTROLLER AND DISPATCH
  logic                 hdr_valid;
  logic [CHAN_W-1:0]    hdr_chan;
  logic [MODEM_W-1:0]   hdr_modem;
  logic                 hdr_enable;
  logic [SLOT_W-1:0]    hdr_slot;
  logic [COUNT_W-1:0]   hdr_count;
  logic [GAIN_W-1:0]    hdr_gain;
  logic [SHIFT_W-1:0]   hdr_shift;
  logic [TAG_W-1:0]     hdr_tag;
  logic                 beat_valid;
  logic                 beat_null;
  logic [POS_W-1:0]     beat_pos;
  logic [DATA_W-1:0]    beat_data;
  logic [LANES-1:0]     beat_chip;
  logic [LANES-1:0]     beat_excl;
  logic                 beat_end;
  logic                 beat_abort;
  logic                 cfg_ctx_valid;
  logic [MODEM_W-1:0]   cfg_ctx_modem;
  logic                 cfg_mask_valid;
  logic [CHAN_W-1:0]    cfg_mask_chan;
  logic                 cfg_done_valid;
  logic [3:0]           cfg_done_status;
  logic [SLOT_W-1:0]    cfg_done_slot;
  logic                 cnt_clear;
  logic [31:0]          drop_count;
  logic [31:0]          abort_count;
  logic                 rsp_valid;
  logic [DATA_W-1:0]    rsp_data;
  logic                 rsp_ready;

  // CONTROLLER TO DISPATCH AND FORMATTER
  logic                 decision_accept;
  logic [SLOT_W-1:0]    decision_slot;
  logic                 decision_first;
  logic [SHIFT_W-1:0]   decision_shift;
  logic                 step_valid;
  logic                 step_first;
  logic                 step_last;
  logic [POS_W-1:0]     step_pos;
  logic                 pass_valid;
  logic [SLOT_W-1:0]    pass_slot;
  logic [CHAN_W-1:0]    pass_chan;
  logic [MODEM_W-1:0]   pass_modem;
  logic [COUNT_W-1:0]   pass_count;
  logic [GAIN_W-1:0]    pass_gain;
  logic [SHIFT_W-1:0]   pass_shift;
  logic [TAG_W-1:0]     pass_tag;
  logic                 step_credit;
  logic                 pass_sent;
  logic [SLOT_W-1:0]    pass_sent_slot;

  // DISPATCH TO SLICES
  logic                      in_valid;
  logic [LANES*SAMPLE_W-1:0] in_i;
  logic [LANES*SAMPLE_W-1:0] in_q;
  logic [LANES-1:0]          in_chip;
  logic [LANES-1:0]          in_excl;
  logic [POS_W-1:0]          in_pos;
  logic [SLOT_W-1:0]         in_slot;
  logic                      in_first;
  logic [SHIFT_W-1:0]        in_shift;
  logic                      ctl_valid;
  logic                      ctl_first;
  logic                      ctl_last;
  logic [POS_W-1:0]          ctl_pos;
  logic [SLOT_W-1:0]         ctl_slot;
  logic [COUNT_W-1:0]        ctl_count;
  logic [GAIN_W-1:0]         ctl_gain;
  logic [SHIFT_W-1:0]        ctl_shift;

  // SLICES TO FORMATTER AND FIT ENGINE, LANE K FROM SLICE K, FLAGS FROM SLICE 0
  logic [LANES-1:0]          res_valid;
  logic                      res_first;
  logic                      res_last;
  logic [LANES-1:0]          res_incl;
  logic [LANES-1:0]          res_sat;
  logic [LANES*MER_W-1:0]    res_mer;
  logic [LANES*PEQ_W-1:0]    res_peq_i;
  logic [LANES*PEQ_W-1:0]    res_peq_q;
  logic                      est_valid;
  logic                      est_first;
  logic                      est_last;
  logic [LANES-1:0]          est_incl;
  logic [LANES*SAMPLE_W-1:0] est_re;
  logic [LANES*SAMPLE_W-1:0] est_im;

  // FIT ENGINE TO FORMATTER
  logic                   fit_valid;
  logic [1:0]             fit_status;
  logic [FIT_COUNT_W-1:0] fit_count;
  logic [FIT_W-1:0]       fit_delay;
  logic [FIT_W-1:0]       fit_phase;
  logic [FIT_W-1:0]       fit_tilt;
  logic [FIT_W-1:0]       fit_level;

  // RECEIVE SIDE
  pma_front u_front (
    .core_clk        (core_clk),
    .rx_clk          (rx_clk),
    .core_rst_n      (core_rst_n),
    .rx_rst_n        (rx_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_chan        (ing_chan),
    .ing_modem       (ing_modem),
    .ing_pos         (ing_pos),
    .ing_type        (ing_type),
    .hdr_valid       (hdr_valid),
    .hdr_chan        (hdr_chan),
    .hdr_modem       (hdr_modem),
    .hdr_enable      (hdr_enable),
    .hdr_slot        (hdr_slot),
    .hdr_count       (hdr_count),
    .hdr_gain        (hdr_gain),
    .hdr_shift       (hdr_shift),
    .hdr_tag         (hdr_tag),
    .beat_valid      (beat_valid),
    .beat_null       (beat_null),
    .beat_pos        (beat_pos),
    .beat_data       (beat_data),
    .beat_chip       (beat_chip),
    .beat_excl       (beat_excl),
    .beat_end        (beat_end),
    .beat_abort      (beat_abort),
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
    .rsp_ready       (rsp_ready),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // MEASUREMENT CONTROL
  pma_meas_ctrl #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_meas_ctrl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .hdr_valid       (hdr_valid),
    .hdr_chan        (hdr_chan),
    .hdr_modem       (hdr_modem),
    .hdr_enable      (hdr_enable),
    .hdr_slot        (hdr_slot),
    .hdr_count       (hdr_count),
    .hdr_gain        (hdr_gain),
    .hdr_shift       (hdr_shift),
    .hdr_tag         (hdr_tag),
    .beat_valid      (beat_valid),
    .beat_end        (beat_end),
    .beat_abort      (beat_abort),
    .decision_accept (decision_accept),
    .decision_slot   (decision_slot),
    .decision_first  (decision_first),
    .decision_shift  (decision_shift),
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
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_pos        (step_pos),
    .pass_valid      (pass_valid),
    .pass_slot       (pass_slot),
    .pass_chan       (pass_chan),
    .pass_modem      (pass_modem),
    .pass_count      (pass_count),
    .pass_gain       (pass_gain),
    .pass_shift      (pass_shift),
    .pass_tag        (pass_tag),
    .step_credit     (step_credit),
    .pass_sent       (pass_sent),
    .pass_sent_slot  (pass_sent_slot),
    .scan_en         (scan_en)
  );

  // DISPATCH
  pma_dispatch u_dispatch (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .beat_valid      (beat_valid),
    .beat_null       (beat_null),
    .beat_pos        (beat_pos),
    .beat_data       (beat_data),
    .beat_chip       (beat_chip),
    .beat_excl       (beat_excl),
    .decision_accept (decision_accept),
    .decision_slot   (decision_slot),
    .decision_first  (decision_first),
    .decision_shift  (decision_shift),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_pos        (step_pos),
    .pass_slot       (pass_slot),
    .pass_count      (pass_count),
    .pass_gain       (pass_gain),
    .pass_shift      (pass_shift),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_chip         (in_chip),
    .in_excl         (in_excl),
    .in_pos          (in_pos),
    .in_slot         (in_slot),
    .in_first        (in_first),
    .in_shift        (in_shift),
    .ctl_valid       (ctl_valid),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_pos         (ctl_pos),
    .ctl_slot        (ctl_slot),
    .ctl_count       (ctl_count),
    .ctl_gain        (ctl_gain),
    .ctl_shift       (ctl_shift)
  );

  // SLICE 0
  pma_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .in_valid   (in_valid),
    .in_i       (in_i[0 +: SAMPLE_W]),
    .in_q       (in_q[0 +: SAMPLE_W]),
    .in_chip    (in_chip[0]),
    .in_excl    (in_excl[0]),
    .in_pos     (in_pos),
    .in_slot    (in_slot),
    .in_first   (in_first),
    .in_shift   (in_shift),
    .ctl_valid  (ctl_valid),
    .ctl_first  (ctl_first),
    .ctl_last   (ctl_last),
    .ctl_pos    (ctl_pos),
    .ctl_slot   (ctl_slot),
    .ctl_count  (ctl_count),
    .ctl_gain   (ctl_gain),
    .ctl_shift  (ctl_shift),
    .res_valid  (res_valid[0]),
    .res_first  (res_first),
    .res_last   (res_last),
    .res_incl   (res_incl[0]),
    .res_sat    (res_sat[0]),
    .res_mer    (res_mer[0 +: MER_W]),
    .res_peq_i  (res_peq_i[0 +: PEQ_W]),
    .res_peq_q  (res_peq_q[0 +: PEQ_W]),
    .est_valid  (est_valid),
    .est_first  (est_first),
    .est_last   (est_last),
    .est_incl   (est_incl[0]),
    .est_re     (est_re[0 +: SAMPLE_W]),
    .est_im     (est_im[0 +: SAMPLE_W]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0 +: SLICE_CHAINS]),
    .scan_out   (scan_out[0 +: SLICE_CHAINS])
  );

  // SLICE 1
  pma_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .in_valid   (in_valid),
    .in_i       (in_i[SAMPLE_W +: SAMPLE_W]),
    .in_q       (in_q[SAMPLE_W +: SAMPLE_W]),
    .in_chip    (in_chip[1]),
    .in_excl    (in_excl[1]),
    .in_pos     (in_pos),
    .in_slot    (in_slot),
    .in_first   (in_first),
    .in_shift   (in_shift),
    .ctl_valid  (ctl_valid),
    .ctl_first  (ctl_first),
    .ctl_last   (ctl_last),
    .ctl_pos    (ctl_pos),
    .ctl_slot   (ctl_slot),
    .ctl_count  (ctl_count),
    .ctl_gain   (ctl_gain),
    .ctl_shift  (ctl_shift),
    .res_valid  (res_valid[1]),
    .res_first  (),
    .res_last   (),
    .res_incl   (res_incl[1]),
    .res_sat    (res_sat[1]),
    .res_mer    (res_mer[MER_W +: MER_W]),
    .res_peq_i  (res_peq_i[PEQ_W +: PEQ_W]),
    .res_peq_q  (res_peq_q[PEQ_W +: PEQ_W]),
    .est_valid  (),
    .est_first  (),
    .est_last   (),
    .est_incl   (est_incl[1]),
    .est_re     (est_re[SAMPLE_W +: SAMPLE_W]),
    .est_im     (est_im[SAMPLE_W +: SAMPLE_W]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[SLICE_CHAINS +: SLICE_CHAINS])
  );

  // SLICE 2
  pma_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .in_valid   (in_valid),
    .in_i       (in_i[2*SAMPLE_W +: SAMPLE_W]),
    .in_q       (in_q[2*SAMPLE_W +: SAMPLE_W]),
    .in_chip    (in_chip[2]),
    .in_excl    (in_excl[2]),
    .in_pos     (in_pos),
    .in_slot    (in_slot),
    .in_first   (in_first),
    .in_shift   (in_shift),
    .ctl_valid  (ctl_valid),
    .ctl_first  (ctl_first),
    .ctl_last   (ctl_last),
    .ctl_pos    (ctl_pos),
    .ctl_slot   (ctl_slot),
    .ctl_count  (ctl_count),
    .ctl_gain   (ctl_gain),
    .ctl_shift  (ctl_shift),
    .res_valid  (res_valid[2]),
    .res_first  (),
    .res_last   (),
    .res_incl   (res_incl[2]),
    .res_sat    (res_sat[2]),
    .res_mer    (res_mer[2*MER_W +: MER_W]),
    .res_peq_i  (res_peq_i[2*PEQ_W +: PEQ_W]),
    .res_peq_q  (res_peq_q[2*PEQ_W +: PEQ_W]),
    .est_valid  (),
    .est_first  (),
    .est_last   (),
    .est_incl   (est_incl[2]),
    .est_re     (est_re[2*SAMPLE_W +: SAMPLE_W]),
    .est_im     (est_im[2*SAMPLE_W +: SAMPLE_W]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // SLICE 3
  pma_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .in_valid   (in_valid),
    .in_i       (in_i[3*SAMPLE_W +: SAMPLE_W]),
    .in_q       (in_q[3*SAMPLE_W +: SAMPLE_W]),
    .in_chip    (in_chip[3]),
    .in_excl    (in_excl[3]),
    .in_pos     (in_pos),
    .in_slot    (in_slot),
    .in_first   (in_first),
    .in_shift   (in_shift),
    .ctl_valid  (ctl_valid),
    .ctl_first  (ctl_first),
    .ctl_last   (ctl_last),
    .ctl_pos    (ctl_pos),
    .ctl_slot   (ctl_slot),
    .ctl_count  (ctl_count),
    .ctl_gain   (ctl_gain),
    .ctl_shift  (ctl_shift),
    .res_valid  (res_valid[3]),
    .res_first  (),
    .res_last   (),
    .res_incl   (res_incl[3]),
    .res_sat    (res_sat[3]),
    .res_mer    (res_mer[3*MER_W +: MER_W]),
    .res_peq_i  (res_peq_i[3*PEQ_W +: PEQ_W]),
    .res_peq_q  (res_peq_q[3*PEQ_W +: PEQ_W]),
    .est_valid  (),
    .est_first  (),
    .est_last   (),
    .est_incl   (est_incl[3]),
    .est_re     (est_re[3*SAMPLE_W +: SAMPLE_W]),
    .est_im     (est_im[3*SAMPLE_W +: SAMPLE_W]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // FIT ENGINE
  pma_fit u_fit (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .est_valid  (est_valid),
    .est_first  (est_first),
    .est_last   (est_last),
    .est_incl   (est_incl),
    .est_re     (est_re),
    .est_im     (est_im),
    .fit_valid  (fit_valid),
    .fit_status (fit_status),
    .fit_count  (fit_count),
    .fit_delay  (fit_delay),
    .fit_phase  (fit_phase),
    .fit_tilt   (fit_tilt),
    .fit_level  (fit_level),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[4*SLICE_CHAINS +: FIT_CHAINS]),
    .scan_out   (scan_out[4*SLICE_CHAINS +: FIT_CHAINS])
  );

  // FORMATTER
  pma_formatter #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_formatter (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .res_valid      (res_valid),
    .res_first      (res_first),
    .res_last       (res_last),
    .res_incl       (res_incl),
    .res_sat        (res_sat),
    .res_mer        (res_mer),
    .res_peq_i      (res_peq_i),
    .res_peq_q      (res_peq_q),
    .fit_valid      (fit_valid),
    .fit_status     (fit_status),
    .fit_count      (fit_count),
    .fit_delay      (fit_delay),
    .fit_phase      (fit_phase),
    .fit_tilt       (fit_tilt),
    .fit_level      (fit_level),
    .pass_valid     (pass_valid),
    .pass_slot      (pass_slot),
    .pass_chan      (pass_chan),
    .pass_modem     (pass_modem),
    .pass_count     (pass_count),
    .pass_gain      (pass_gain),
    .pass_shift     (pass_shift),
    .pass_tag       (pass_tag),
    .step_credit    (step_credit),
    .pass_sent      (pass_sent),
    .pass_sent_slot (pass_sent_slot),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .scan_en        (scan_en)
  );

  // TOP CHAINS
  // The flow stitches the top's own chains on these bits.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
