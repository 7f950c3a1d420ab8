// Measurement slot states, probe decisions, configuration aborts and result pass issue.
module pma_meas_ctrl
  import pma_pkg::*;
#(
  parameter int RESULT_DEPTH
)
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // SYMBOL HEADER
  input  logic                  hdr_valid,
  input  logic [CHAN_W-1:0]     hdr_chan,
  input  logic [MODEM_W-1:0]    hdr_modem,
  input  logic                  hdr_enable,
  input  logic [SLOT_W-1:0]     hdr_slot,
  input  logic [COUNT_W-1:0]    hdr_count,
  input  logic [GAIN_W-1:0]     hdr_gain,
  input  logic [SHIFT_W-1:0]    hdr_shift,
  input  logic [TAG_W-1:0]      hdr_tag,

  // SYMBOL END
  input  logic                  beat_valid,
  input  logic                  beat_end,
  input  logic                  beat_abort,

  // DECISION FOR THE BEAT IN THIS CYCLE
  output logic                  decision_accept,
  output logic [SLOT_W-1:0]     decision_slot,
  output logic                  decision_first,
  output logic [SHIFT_W-1:0]    decision_shift,

  // CONFIGURATION EFFECTS
  input  logic                  cfg_ctx_valid,
  input  logic [MODEM_W-1:0]    cfg_ctx_modem,
  input  logic                  cfg_mask_valid,
  input  logic [CHAN_W-1:0]     cfg_mask_chan,
  output logic                  cfg_done_valid,
  output logic [3:0]            cfg_done_status,
  output logic [SLOT_W-1:0]     cfg_done_slot,
  input  logic                  cnt_clear,
  output logic [31:0]           drop_count,
  output logic [31:0]           abort_count,

  // RESULT STEPS
  output logic                  step_valid,
  output logic                  step_first,
  output logic                  step_last,
  output logic [POS_W-1:0]      step_pos,

  // PASS IN PROGRESS
  output logic                  pass_valid,
  output logic [SLOT_W-1:0]     pass_slot,
  output logic [CHAN_W-1:0]     pass_chan,
  output logic [MODEM_W-1:0]    pass_modem,
  output logic [COUNT_W-1:0]    pass_count,
  output logic [GAIN_W-1:0]     pass_gain,
  output logic [SHIFT_W-1:0]    pass_shift,
  output logic [TAG_W-1:0]      pass_tag,

  // FROM THE FORMATTER
  input  logic                  step_credit,
  input  logic                  pass_sent,
  input  logic [SLOT_W-1:0]     pass_sent_slot,

  // TEST
  input  logic                  scan_en
);

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_ACCUMULATING,
    SLOT_FINISHED,
    SLOT_DRAINING
  } slot_state_t;

  // A slot's first step leaves at least 8 cycles after its last symbol end,
  // so that the slices have written the last beats. The pass start and the
  // issue flop take two of those cycles.
  localparam int STEP_HOLDOFF = 8;
  localparam int HOLDOFF_LOAD = STEP_HOLDOFF - 2;
  localparam int CREDIT_W = $clog2(RESULT_DEPTH + 1);
  localparam int HIT_COUNT_W = $clog2(NUM_SLOTS + 1);

  // RESET
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  // SLOT TABLE
  slot_state_t          state_q     [NUM_SLOTS];
  logic [CHAN_W-1:0]    owner_chan  [NUM_SLOTS];   // copies from the first probe
  logic [MODEM_W-1:0]   owner_modem [NUM_SLOTS];
  logic [COUNT_W-1:0]   slot_count  [NUM_SLOTS];
  logic [GAIN_W-1:0]    slot_gain   [NUM_SLOTS];
  logic [SHIFT_W-1:0]   slot_shift  [NUM_SLOTS];
  logic [TAG_W-1:0]     slot_tag    [NUM_SLOTS];
  logic [COUNT_W-1:0]   done_q      [NUM_SLOTS];   // probes accumulated

  logic [NUM_SLOTS-1:0] idle;
  logic [NUM_SLOTS-1:0] accumulating;
  logic [NUM_SLOTS-1:0] finished;
  logic [NUM_SLOTS-1:0] draining;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      idle[s] = (state_q[s] == SLOT_IDLE);
      accumulating[s] = (state_q[s] == SLOT_ACCUMULATING);
      finished[s] = (state_q[s] == SLOT_FINISHED);
      draining[s] = (state_q[s] == SLOT_DRAINING);
    end
  end

  // HEADER DECISION
  logic [NUM_SLOTS-1:0] hdr_hit;
  logic [NUM_SLOTS-1:0] hdr_owner_match;
  logic                 hdr_slot_idle;
  logic                 hdr_slot_ours;
  logic [SHIFT_W-1:0]   hdr_slot_shift;
  logic                 hdr_accept;
  logic                 hdr_take;

  always_comb begin
    hdr_slot_shift = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      hdr_hit[s] = (hdr_slot == SLOT_W'(s));
      hdr_owner_match[s] = (owner_chan[s] == hdr_chan) && (owner_modem[s] == hdr_modem);
      hdr_slot_shift = hdr_slot_shift | (slot_shift[s] & {SHIFT_W{hdr_hit[s]}});
    end
  end

  assign hdr_slot_idle = |(hdr_hit & idle);
  assign hdr_slot_ours = |(hdr_hit & accumulating & hdr_owner_match);
  assign hdr_accept = hdr_enable && (hdr_slot_idle || hdr_slot_ours);
  assign hdr_take = hdr_valid && hdr_accept && hdr_slot_idle;

  // SYMBOL IN PROGRESS
  logic                 symbol_accept_q;
  logic [NUM_SLOTS-1:0] symbol_hit_q;
  logic [SLOT_W-1:0]    symbol_slot_q;
  logic                 symbol_first_q;
  logic [SHIFT_W-1:0]   symbol_shift_q;

  always_ff @(posedge core_clk) begin
    if (hdr_valid) begin
      symbol_accept_q <= hdr_accept;
      symbol_hit_q <= hdr_hit;
      symbol_slot_q <= hdr_slot;
      symbol_first_q <= hdr_slot_idle;
      symbol_shift_q <= hdr_slot_idle ? hdr_shift : hdr_slot_shift;
    end
  end

  assign decision_accept = hdr_valid ? hdr_accept : symbol_accept_q;
  assign decision_slot = hdr_valid ? hdr_slot : symbol_slot_q;
  assign decision_first = hdr_valid ? hdr_slot_idle : symbol_first_q;
  assign decision_shift = hdr_valid ? (hdr_slot_idle ? hdr_shift : hdr_slot_shift) : symbol_shift_q;

  // SYMBOL END
  logic                 end_now;
  logic [NUM_SLOTS-1:0] end_live;
  logic [NUM_SLOTS-1:0] cut;
  logic [NUM_SLOTS-1:0] finish;
  logic [NUM_SLOTS-1:0] probe_done;

  assign end_now = beat_valid && beat_end;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      end_live[s] = end_now && symbol_accept_q && symbol_hit_q[s];
      cut[s] = end_live[s] && beat_abort;
      finish[s] = end_live[s] && !beat_abort && (done_q[s] + COUNT_W'(1) == slot_count[s]);
      probe_done[s] = end_live[s] && !beat_abort;
    end
  end

  // CONFIGURATION EVENTS
  // An event is taken in the cycle after it appears, so a symbol end in the
  // same cycle goes first, as in the stream. The front sends no event before
  // the end of the symbol ahead of it, so no symbol end meets a taken event.
  logic                 cfg_valid_q;
  logic                 cfg_is_context_q;
  logic [MODEM_W-1:0]   cfg_modem_q;
  logic [CHAN_W-1:0]    cfg_chan_q;
  logic [NUM_SLOTS-1:0] cfg_modem_hit;
  logic [NUM_SLOTS-1:0] cfg_abort;
  logic [NUM_SLOTS-1:0] cfg_complete;
  logic [SLOT_W-1:0]    abort_slot;
  logic [SLOT_W-1:0]    complete_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_ctx_valid || cfg_mask_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_ctx_valid || cfg_mask_valid) begin
      cfg_is_context_q <= cfg_ctx_valid;
      cfg_modem_q <= cfg_ctx_modem;
      cfg_chan_q <= cfg_mask_chan;
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      cfg_modem_hit[s] = !idle[s] && (owner_modem[s] == cfg_modem_q);
      if (cfg_is_context_q) begin
        cfg_abort[s] = cfg_valid_q && cfg_modem_hit[s] && !draining[s];
      end else begin
        cfg_abort[s] = cfg_valid_q && accumulating[s] && (owner_chan[s] == cfg_chan_q);
      end
      cfg_complete[s] = cfg_valid_q && cfg_is_context_q && cfg_modem_hit[s] && draining[s];
    end
  end

  // Lowest slot of each kind
  always_comb begin
    abort_slot = '0;
    complete_slot = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (cfg_abort[s]) begin
        abort_slot = SLOT_W'(s);
      end
      if (cfg_complete[s]) begin
        complete_slot = SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      cfg_done_valid <= 1'b0;
    end else begin
      cfg_done_valid <= cfg_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|cfg_abort) begin
      cfg_done_status <= STATUS_ABORTED;
      cfg_done_slot <= abort_slot;
    end else if (|cfg_complete) begin
      cfg_done_status <= STATUS_COMPLETING;
      cfg_done_slot <= complete_slot;
    end else begin
      cfg_done_status <= STATUS_OK;
      cfg_done_slot <= '0;
    end
  end

  // FORMATTER RETURNS
  logic                 credit_q;
  logic                 sent_q;
  logic [SLOT_W-1:0]    sent_slot_q;
  logic [NUM_SLOTS-1:0] sent_hit;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      credit_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      credit_q <= step_credit;
      sent_q <= pass_sent;
    end
  end

  always_ff @(posedge core_clk) begin
    sent_slot_q <= pass_sent_slot;
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      sent_hit[s] = sent_q && (sent_slot_q == SLOT_W'(s));
    end
  end

  // FINISH ORDER
  // older_q[i][j] for i < j is set when slot i finished before slot j, and
  // clear when j finished first. Only finished slots read it.
  logic [NUM_SLOTS-1:0] older_q [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] head;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      for (int j = 0; j < NUM_SLOTS; j++) begin
        if (j > i && finish[j]) begin
          older_q[i][j] <= 1'b1;
        end else if (j > i && finish[i]) begin
          older_q[i][j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      head[i] = finished[i];
      for (int j = 0; j < NUM_SLOTS; j++) begin
        if (j < i) begin
          head[i] = head[i] && !(finished[j] && older_q[j][i]);
        end else if (j > i) begin
          head[i] = head[i] && !(finished[j] && !older_q[i][j]);
        end
      end
    end
  end

  // PASS SCHEDULING
  logic [3:0]           holdoff_q;
  logic                 issuing_q;
  logic [CREDIT_W-1:0]  credits_q;
  logic                 pass_start;
  logic [SLOT_W-1:0]    head_slot;
  logic [CHAN_W-1:0]    head_chan;
  logic [MODEM_W-1:0]   head_modem;
  logic [COUNT_W-1:0]   head_count;
  logic [GAIN_W-1:0]    head_gain;
  logic [SHIFT_W-1:0]   head_shift;
  logic [TAG_W-1:0]     head_tag;

  // A pass cannot finish its issue before the previous trailer has left,
  // because the buffer holds fewer steps than a pass. So at most two passes
  // are open at the formatter.
  assign pass_start = (|finished) && (holdoff_q == '0) && !issuing_q && !cfg_valid_q;

  always_comb begin
    head_slot = '0;
    head_chan = '0;
    head_modem = '0;
    head_count = '0;
    head_gain = '0;
    head_shift = '0;
    head_tag = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      head_slot = head_slot | (SLOT_W'(s) & {SLOT_W{head[s]}});
      head_chan = head_chan | (owner_chan[s] & {CHAN_W{head[s]}});
      head_modem = head_modem | (owner_modem[s] & {MODEM_W{head[s]}});
      head_count = head_count | (slot_count[s] & {COUNT_W{head[s]}});
      head_gain = head_gain | (slot_gain[s] & {GAIN_W{head[s]}});
      head_shift = head_shift | (slot_shift[s] & {SHIFT_W{head[s]}});
      head_tag = head_tag | (slot_tag[s] & {TAG_W{head[s]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      holdoff_q <= '0;
    end else if (|finish) begin
      holdoff_q <= 4'(HOLDOFF_LOAD);
    end else if (holdoff_q != '0) begin
      holdoff_q <= holdoff_q - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= pass_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pass_start) begin
      pass_slot <= head_slot;
      pass_chan <= head_chan;
      pass_modem <= head_modem;
      pass_count <= head_count;
      pass_gain <= head_gain;
      pass_shift <= head_shift;
      pass_tag <= head_tag;
    end
  end

  // STEP ISSUE
  assign step_valid = issuing_q && (credits_q != '0);
  assign step_first = (step_pos == '0);
  assign step_last = (step_pos == POS_W'(BEATS - 1));

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      issuing_q <= 1'b0;
      step_pos <= '0;
    end else if (pass_start) begin
      issuing_q <= 1'b1;
      step_pos <= '0;
    end else if (step_valid) begin
      issuing_q <= !step_last;
      step_pos <= step_pos + POS_W'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      credits_q <= CREDIT_W'(RESULT_DEPTH);
    end else begin
      credits_q <= credits_q - CREDIT_W'(step_valid) + CREDIT_W'(credit_q);
    end
  end

  // SLOT UPDATE
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (!rst_n_q) begin
        state_q[s] <= SLOT_IDLE;
      end else if (hdr_take && hdr_hit[s]) begin
        state_q[s] <= SLOT_ACCUMULATING;
      end else if (cut[s] || cfg_abort[s] || sent_hit[s]) begin
        state_q[s] <= SLOT_IDLE;
      end else if (finish[s]) begin
        state_q[s] <= SLOT_FINISHED;
      end else if (pass_start && head[s]) begin
        state_q[s] <= SLOT_DRAINING;
      end
    end
  end

  // Copies taken at the first probe, one clock gate per slot
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_copy
    logic copy_clk;

    pma_clock_gate u_copy_gate (
      .clk         (core_clk),
      .enable      (hdr_take && hdr_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    logic [CHAN_W-1:0]  chan_q;
    logic [MODEM_W-1:0] modem_q;
    logic [COUNT_W-1:0] count_q;
    logic [GAIN_W-1:0]  gain_q;
    logic [SHIFT_W-1:0] shift_q;
    logic [TAG_W-1:0]   tag_q;

    always_ff @(posedge copy_clk) begin
      chan_q <= hdr_chan;
      modem_q <= hdr_modem;
      count_q <= hdr_count;
      gain_q <= hdr_gain;
      shift_q <= hdr_shift;
      tag_q <= hdr_tag;
    end

    assign owner_chan[s] = chan_q;
    assign owner_modem[s] = modem_q;
    assign slot_count[s] = count_q;
    assign slot_gain[s] = gain_q;
    assign slot_shift[s] = shift_q;
    assign slot_tag[s] = tag_q;
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (hdr_take && hdr_hit[s]) begin
        done_q[s] <= '0;
      end else if (probe_done[s]) begin
        done_q[s] <= done_q[s] + COUNT_W'(1);
      end
    end
  end

  // EVENT COUNTERS
  // Events are registered and summed before they are counted. A symbol end
  // and a configuration event are never taken in one cycle, so each slot ends
  // at most one measurement per cycle.
  logic                   drop_event_q;
  logic [NUM_SLOTS-1:0]   abort_event_q;
  logic [HIT_COUNT_W-1:0] abort_sum;
  logic [HIT_COUNT_W-1:0] abort_add_q;

  always_comb begin
    abort_sum = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      abort_sum = abort_sum + HIT_COUNT_W'(abort_event_q[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      drop_event_q <= 1'b0;
      abort_event_q <= '0;
      abort_add_q <= '0;
    end else begin
      drop_event_q <= hdr_valid && !hdr_accept;
      abort_event_q <= cut | cfg_abort;
      abort_add_q <= abort_sum;
    end
  end

  pma_event_counter #(
    .ADD_W (1)
  ) u_drop_counter (
    .clk   (core_clk),
    .rst_n (rst_n_q),
    .clear (cnt_clear),
    .add   (drop_event_q),
    .count (drop_count)
  );

  pma_event_counter #(
    .ADD_W (HIT_COUNT_W)
  ) u_abort_counter (
    .clk   (core_clk),
    .rst_n (rst_n_q),
    .clear (cnt_clear),
    .add   (abort_add_q),
    .count (abort_count)
  );

  // CHECKS
  // Registers power up at any value, so the checks start with the first reset.
  logic checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n_q) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && rst_n_q) begin
      assert (!(hdr_valid && hdr_enable) || (hdr_slot < SLOT_W'(NUM_SLOTS)))
        else $error("header slot %0d out of range", hdr_slot);
      assert (!(cfg_valid_q && end_now))
        else $error("symbol end after a configuration event that followed it");
      assert (!(hdr_valid && end_now))
        else $error("header and symbol end in one cycle");
      assert (!(cfg_valid_q && (cfg_ctx_valid || cfg_mask_valid)))
        else $error("configuration event before the previous one was answered");
      assert (!((cfg_valid_q || cfg_ctx_valid || cfg_mask_valid) && hdr_valid))
        else $error("header while a configuration event is unanswered");
      assert (!(end_now && symbol_accept_q) || |(symbol_hit_q & accumulating))
        else $error("symbol end for a slot that is not accumulating");
      assert (!sent_q || |(sent_hit & draining))
        else $error("trailer sent for slot %0d, which is not draining", sent_slot_q);
    end
  end

endmodule
