// Result buffer, response queue and packet assembly for the result stream.
module pma_formatter
  import pma_pkg::*;
#(
  parameter int RESULT_DEPTH
)
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  // RESULTS, LANE K FROM SLICE K
  input  logic [LANES-1:0]           res_valid,
  input  logic                       res_first,
  input  logic                       res_last,
  input  logic [LANES-1:0]           res_incl,
  input  logic [LANES-1:0]           res_sat,
  input  logic [LANES*MER_W-1:0]     res_mer,
  input  logic [LANES*PEQ_W-1:0]     res_peq_i,
  input  logic [LANES*PEQ_W-1:0]     res_peq_q,

  // FIT
  input  logic                       fit_valid,
  input  logic [1:0]                 fit_status,
  input  logic [FIT_COUNT_W-1:0]     fit_count,
  input  logic [FIT_W-1:0]           fit_delay,
  input  logic [FIT_W-1:0]           fit_phase,
  input  logic [FIT_W-1:0]           fit_tilt,
  input  logic [FIT_W-1:0]           fit_level,

  // PASS HEADER
  input  logic                       pass_valid,
  input  logic [SLOT_W-1:0]          pass_slot,
  input  logic [CHAN_W-1:0]          pass_chan,
  input  logic [MODEM_W-1:0]         pass_modem,
  input  logic [COUNT_W-1:0]         pass_count,
  input  logic [GAIN_W-1:0]          pass_gain,
  input  logic [SHIFT_W-1:0]         pass_shift,
  input  logic [TAG_W-1:0]           pass_tag,

  // TO THE CONTROLLER
  output logic                       step_credit,
  output logic                       pass_sent,
  output logic [SLOT_W-1:0]          pass_sent_slot,

  // RESPONSES
  input  logic                       rsp_valid,
  input  logic [DATA_W-1:0]          rsp_data,
  output logic                       rsp_ready,

  // RESULT STREAM
  output logic [DATA_W-1:0]          res_tdata,
  output logic                       res_tvalid,
  output logic                       res_tlast,
  input  logic                       res_tready,

  // TEST
  input  logic                       scan_en
);

  typedef struct packed {
    logic [CHAN_W-1:0]  chan;
    logic [MODEM_W-1:0] modem;
    logic [SLOT_W-1:0]  slot;
    logic [COUNT_W-1:0] count;
    logic [GAIN_W-1:0]  gain;
    logic [SHIFT_W-1:0] shift;
    logic [TAG_W-1:0]   tag;
  } header_t;

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_BODY,
    PACKET_TRAILER
  } packet_t;

  localparam int RESULT_ADDR_W = $clog2(RESULT_DEPTH);
  localparam int RESULT_COUNT_W = $clog2(RESULT_DEPTH + 1);
  localparam int RSP_DEPTH = 8;
  localparam int RSP_ADDR_W = $clog2(RSP_DEPTH);
  localparam int RSP_STORED_W = DATA_W - 4;   // the kind is not stored
  localparam int GROUP_STEPS = 4;             // pre-equalizer beats, then RxMER
  localparam int GROUPS = BEATS / GROUP_STEPS;
  localparam int HEADER_PAD_W = DATA_W - 4 - $bits(header_t);
  localparam int STEP_MER_W = LANES * MER_W;
  localparam int RESULT_W = STEP_MER_W + DATA_W;

  // RESET
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  // RESULT INPUT REGISTERS
  logic                  in_valid_q;
  logic                  in_first_q;
  logic                  in_last_q;
  logic [LANES-1:0]      in_incl_q;
  logic [LANES-1:0]      in_sat_q;
  logic [STEP_MER_W-1:0] in_mer_q;     // lane k at [8k+7:8k]
  logic [DATA_W-1:0]     in_peq_q;     // lane k {I, Q} at [32k+31:32k]

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= res_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    in_first_q <= res_first;
    in_last_q <= res_last;
    in_incl_q <= res_incl;
    in_sat_q <= res_sat;
    in_mer_q <= res_mer;
    for (int k = 0; k < LANES; k++) begin
      in_peq_q[2*PEQ_W*k+PEQ_W +: PEQ_W] <= res_peq_i[PEQ_W*k +: PEQ_W];
      in_peq_q[2*PEQ_W*k +: PEQ_W] <= res_peq_q[PEQ_W*k +: PEQ_W];
    end
  end

  // SATURATION OVER THE PASS
  // The next pass cannot reach its last step before this pass's trailer has
  // left, so one flag for the finished pass is enough.
  logic sat_step;
  logic sat_run;
  logic sat_acc_q;
  logic sat_pass_q;

  assign sat_step = |(in_incl_q & in_sat_q);
  assign sat_run = (sat_acc_q && !in_first_q) || sat_step;

  always_ff @(posedge core_clk) begin
    if (in_valid_q) begin
      sat_acc_q <= sat_run;
    end
    if (in_valid_q && in_last_q) begin
      sat_pass_q <= sat_run;
    end
  end

  // RESULT BUFFER
  logic [RESULT_ADDR_W-1:0]  result_wr_q;
  logic [RESULT_DEPTH-1:0]   result_rd_q;        // one-hot
  logic [RESULT_COUNT_W-1:0] result_count_q;
  logic [RESULT_W-1:0]       result_head;
  logic [STEP_MER_W-1:0]     head_mer;
  logic [DATA_W-1:0]         head_peq;
  logic                      pop_result;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      result_wr_q <= '0;
      result_rd_q <= RESULT_DEPTH'(1);
      result_count_q <= '0;
    end else begin
      if (in_valid_q) begin
        result_wr_q <= (result_wr_q == RESULT_ADDR_W'(RESULT_DEPTH - 1)) ? '0 : result_wr_q + 1'b1;
      end
      if (pop_result) begin
        result_rd_q <= {result_rd_q[RESULT_DEPTH-2:0], result_rd_q[RESULT_DEPTH-1]};
      end
      result_count_q <= result_count_q + RESULT_COUNT_W'(in_valid_q) - RESULT_COUNT_W'(pop_result);
    end
  end

  pma_gated_buffer #(
    .DEPTH (RESULT_DEPTH),
    .WIDTH (RESULT_W)
  ) u_result_buffer (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_valid (in_valid_q),
    .write_addr  (result_wr_q),
    .write_data  ({in_mer_q, in_peq_q}),
    .read_select (result_rd_q),
    .read_data   (result_head)
  );

  assign head_mer = result_head[DATA_W +: STEP_MER_W];
  assign head_peq = result_head[DATA_W-1:0];

  // RESPONSE QUEUE
  logic [RSP_ADDR_W-1:0]   rsp_wr_q;
  logic [RSP_DEPTH-1:0]    rsp_rd_q;            // one-hot
  logic [RSP_ADDR_W:0]     rsp_count_q;
  logic [RSP_ADDR_W:0]     rsp_count_next;
  logic                    rsp_push;
  logic                    pop_rsp;
  logic [RSP_STORED_W-1:0] rsp_head;

  assign rsp_push = rsp_valid && rsp_ready;
  assign rsp_count_next = rsp_count_q + (RSP_ADDR_W + 1)'(rsp_push) - (RSP_ADDR_W + 1)'(pop_rsp);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      rsp_wr_q <= '0;
      rsp_rd_q <= RSP_DEPTH'(1);
      rsp_count_q <= '0;
      rsp_ready <= 1'b0;
    end else begin
      if (rsp_push) begin
        rsp_wr_q <= rsp_wr_q + 1'b1;
      end
      if (pop_rsp) begin
        rsp_rd_q <= {rsp_rd_q[RSP_DEPTH-2:0], rsp_rd_q[RSP_DEPTH-1]};
      end
      rsp_count_q <= rsp_count_next;
      rsp_ready <= (rsp_count_next != (RSP_ADDR_W + 1)'(RSP_DEPTH));
    end
  end

  pma_gated_buffer #(
    .DEPTH (RSP_DEPTH),
    .WIDTH (RSP_STORED_W)
  ) u_response_queue (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_valid (rsp_push),
    .write_addr  (rsp_wr_q),
    .write_data  (rsp_data[RSP_STORED_W-1:0]),
    .read_select (rsp_rd_q),
    .read_data   (rsp_head)
  );

  // NEXT HEADER
  // A pass starts only after the previous one has issued every step, and so
  // after its header beat has left. One header register is enough.
  logic    header_clk;
  header_t header_q;
  logic    header_valid_q;
  logic    send_header;

  pma_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (pass_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q.chan <= pass_chan;
    header_q.modem <= pass_modem;
    header_q.slot <= pass_slot;
    header_q.count <= pass_count;
    header_q.gain <= pass_gain;
    header_q.shift <= pass_shift;
    header_q.tag <= pass_tag;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      header_valid_q <= 1'b0;
    end else if (pass_valid) begin
      header_valid_q <= 1'b1;
    end else if (send_header) begin
      header_valid_q <= 1'b0;
    end
  end

  // Slot of the packet in progress, reported with the trailer
  always_ff @(posedge core_clk) begin
    if (send_header) begin
      pass_sent_slot <= header_q.slot;
    end
  end

  // FIT OF THE PASS
  logic                   fit_clk;
  logic                   fit_held_q;
  logic [1:0]             fit_status_q;
  logic [FIT_COUNT_W-1:0] fit_count_q;
  logic [4*FIT_W-1:0]     fit_fields_q;
  logic                   send_trailer;

  pma_clock_gate u_fit_gate (
    .clk         (core_clk),
    .enable      (fit_valid),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_status_q <= fit_status;
    fit_count_q <= fit_count;
    fit_fields_q <= {fit_delay, fit_phase, fit_tilt, fit_level};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      fit_held_q <= 1'b0;
    end else if (fit_valid) begin
      fit_held_q <= 1'b1;
    end else if (send_trailer) begin
      fit_held_q <= 1'b0;
    end
  end

  // PACKET ASSEMBLY
  // The entry of the fourth step stays at the head for the RxMER beat, so
  // only the first three steps' RxMER codes are kept aside.
  packet_t               packet_q;
  logic [2:0]            beat_index_q;      // 0 to 3 pre-equalizer, 4 RxMER
  logic [6:0]            group_q;
  logic [STEP_MER_W-1:0] mer_q [GROUP_STEPS-1];
  logic                  skid_valid_q;
  logic                  skid_ready;
  logic                  pick_rsp;
  logic                  pick_header;
  logic                  pick_peq;
  logic                  pick_mer;
  logic                  pick_trailer;
  logic                  send_peq;
  logic                  send_mer;
  logic                  push;
  logic                  push_last;
  logic [DATA_W-1:0]     push_data;
  logic [DATA_W-1:0]     header_beat;
  logic [DATA_W-1:0]     mer_beat;
  logic [DATA_W-1:0]     trailer_beat;
  logic [DATA_W-1:0]     rsp_beat;

  assign skid_ready = !skid_valid_q;

  // The beat to send is chosen from the packet state alone, and skid_ready
  // only qualifies the push, which keeps it off the 128-bit data select.
  always_comb begin
    pick_rsp = 1'b0;
    pick_header = 1'b0;
    pick_peq = 1'b0;
    pick_mer = 1'b0;
    pick_trailer = 1'b0;
    unique case (packet_q)
      PACKET_IDLE: begin
        if (rsp_count_q != '0) begin
          pick_rsp = 1'b1;
        end else if (header_valid_q) begin
          pick_header = 1'b1;
        end
      end
      PACKET_BODY: begin
        if (result_count_q != '0) begin
          pick_peq = (beat_index_q != 3'(GROUP_STEPS));
          pick_mer = (beat_index_q == 3'(GROUP_STEPS));
        end
      end
      PACKET_TRAILER: begin
        pick_trailer = fit_held_q;
      end
      default: begin
      end
    endcase
  end

  assign pop_rsp = pick_rsp && skid_ready;
  assign send_header = pick_header && skid_ready;
  assign send_peq = pick_peq && skid_ready;
  assign send_mer = pick_mer && skid_ready;
  assign send_trailer = pick_trailer && skid_ready;
  assign pop_result = send_mer || (send_peq && (beat_index_q != 3'(GROUP_STEPS - 1)));

  assign rsp_beat = {KIND_RESPONSE, rsp_head};
  assign header_beat = {KIND_HEADER, header_q, HEADER_PAD_W'(0)};
  assign mer_beat = {head_mer, mer_q[2], mer_q[1], mer_q[0]};
  assign trailer_beat = {KIND_TRAILER, fit_status_q, fit_count_q, sat_pass_q, 13'd0, fit_fields_q};

  assign push = pop_rsp || send_header || send_peq || send_mer || send_trailer;
  assign push_last = pop_rsp || send_trailer;
  assign push_data = (rsp_beat & {DATA_W{pick_rsp}})
                   | (header_beat & {DATA_W{pick_header}})
                   | (head_peq & {DATA_W{pick_peq}})
                   | (mer_beat & {DATA_W{pick_mer}})
                   | (trailer_beat & {DATA_W{pick_trailer}});

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      packet_q <= PACKET_IDLE;
    end else begin
      unique case (packet_q)
        PACKET_IDLE: begin
          if (send_header) begin
            packet_q <= PACKET_BODY;
          end
        end
        PACKET_BODY: begin
          if (send_mer && (group_q == 7'(GROUPS - 1))) begin
            packet_q <= PACKET_TRAILER;
          end
        end
        PACKET_TRAILER: begin
          if (send_trailer) begin
            packet_q <= PACKET_IDLE;
          end
        end
        default: begin
          packet_q <= PACKET_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_header) begin
      beat_index_q <= '0;
      group_q <= '0;
    end else if (send_mer) begin
      beat_index_q <= '0;
      group_q <= group_q + 7'd1;
    end else if (send_peq) begin
      beat_index_q <= beat_index_q + 3'd1;
    end
  end

  for (genvar b = 0; b < GROUP_STEPS - 1; b++) begin : g_mer
    logic                  mer_clk;
    logic [STEP_MER_W-1:0] step_mer_q;

    pma_clock_gate u_mer_gate (
      .clk         (core_clk),
      .enable      (send_peq && (beat_index_q == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (mer_clk)
    );

    always_ff @(posedge mer_clk) begin
      step_mer_q <= head_mer;
    end

    assign mer_q[b] = step_mer_q;
  end

  // RETURNS TO THE CONTROLLER
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      step_credit <= 1'b0;
      pass_sent <= 1'b0;
    end else begin
      step_credit <= pop_result;
      pass_sent <= send_trailer;
    end
  end

  // OUTPUT SKID BUFFER
  // res_tready reaches only this block. The stage above sees skid_ready, which
  // is a flop.
  logic              skid_clk;
  logic [DATA_W-1:0] skid_data_q;
  logic              skid_last_q;
  logic              out_load;
  logic              out_valid_next;
  logic [DATA_W-1:0] out_data_next;
  logic              out_last_next;

  assign out_load = res_tready || !res_tvalid;

  always_comb begin
    out_valid_next = res_tvalid;
    out_data_next = res_tdata;
    out_last_next = res_tlast;
    if (out_load) begin
      out_valid_next = skid_valid_q || push;
      out_data_next = skid_valid_q ? skid_data_q : push_data;
      out_last_next = skid_valid_q ? skid_last_q : push_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      res_tvalid <= out_valid_next;
      res_tlast <= out_last_next;
      skid_valid_q <= !out_load && (skid_valid_q || push);
    end
  end

  always_ff @(posedge core_clk) begin
    res_tdata <= out_data_next;
  end

  pma_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= push_data;
    skid_last_q <= push_last;
  end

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
      assert (!(in_valid_q && (result_count_q == RESULT_COUNT_W'(RESULT_DEPTH))))
        else $error("result buffer overflow");
      assert (!(res_tvalid && !res_tready) || (out_valid_next && (out_data_next == res_tdata) && (out_last_next == res_tlast)))
        else $error("result stream changed while stalled");
      assert (res_valid == {LANES{res_valid[0]}})
        else $error("slice results out of step");
      assert (!(pass_valid && header_valid_q))
        else $error("pass header before the previous header beat");
      assert (!(fit_valid && fit_held_q))
        else $error("fit arrived before the previous trailer");
      assert (!(in_valid_q && in_last_q && (packet_q == PACKET_TRAILER) && !send_trailer))
        else $error("saturation flag of a pass replaced before its trailer");
    end
  end

endmodule
