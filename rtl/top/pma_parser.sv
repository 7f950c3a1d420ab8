// Packet parser: checks each beat against the open packet and feeds the beat stream, lookups and configuration unit.
module pma_parser
  import pma_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,

  // RECEIVE FIFO
  input  logic               flush,
  input  logic               head_valid,
  input  logic               head_next,
  input  logic [TYPE_W-1:0]  head_type,
  input  logic [POS_W-1:0]   head_pos,
  input  logic [CHAN_W-1:0]  head_chan,
  input  logic [MODEM_W-1:0] head_modem,
  output logic               pop,

  // OPEN PACKET
  output logic [CHAN_W-1:0]  open_chan,
  output logic [MODEM_W-1:0] open_modem,
  output logic [TAG_W-1:0]   open_tag,

  // LOOKUPS
  output logic               lookup_context,
  output logic               lookup_mask,
  output logic [POS_W-1:0]   lookup_pos,
  output logic               mid_beat,
  output logic               mid_first,
  output logic               mid_mask,
  output logic [POS_W-1:0]   mid_pos,

  // CONFIGURATION
  output logic               cfg_start,
  output logic               cfg_context,
  output logic               cfg_status,
  output logic               cfg_mask_low,
  output logic               cfg_mask_high,
  output logic               cfg_bad_frame,
  input  logic               cfg_busy,
  output logic               framing_error,

  // HEADER AND BEAT STREAM
  output logic               hdr_valid,
  output logic [CHAN_W-1:0]  hdr_chan,
  output logic [MODEM_W-1:0] hdr_modem,
  output logic               beat_valid,
  output logic               beat_null,
  output logic [POS_W-1:0]   beat_pos,
  output logic               beat_end,
  output logic               beat_abort
);

  localparam int WORD_BEATS_W = 6;    // 64 beats share one mask word

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_SYMBOL,
    MODE_PAIR,
    MODE_CONFIG
  } mode_t;

  // A pipeline stage between the pop and the outputs
  typedef struct packed {
    logic             beat;
    logic             null_beat;
    logic             first;
    logic             last;
    logic             aborted;
    logic             mask;
    logic             cfg_context;
    logic             cfg_status;
    logic             cfg_mask_low;
    logic             cfg_mask_high;
    logic             cfg_bad_frame;
    logic [POS_W-1:0] pos;
  } stage_t;

  mode_t              mode_q;
  mode_t              mode_d;
  mode_t              mode;
  logic               pair_open_q;    // an even beat went out last cycle
  logic               parity_q;
  logic [CHAN_W-1:0]  open_chan_q;
  logic [MODEM_W-1:0] open_modem_q;
  logic [POS_W-1:0]   open_pos_q;     // next position of a symbol, or the tag of a packet
  logic               start;
  logic               advance;
  logic               even_slot;
  logic               head_in_symbol;
  logic               head_second;
  logic               config_pending;
  logic               framing_d;
  logic               framing_q;
  stage_t             issue;
  stage_t             cur_q;
  stage_t             mid_q;
  logic               beat_valid_q;
  logic               beat_null_q;
  logic [POS_W-1:0]   beat_pos_q;
  logic               beat_end_q;
  logic               beat_abort_q;
  logic               hdr_valid_q;
  logic [CHAN_W-1:0]  hdr_chan_q;
  logic [MODEM_W-1:0] hdr_modem_q;

  // HEAD CHECKS
  // An even position decided now reaches the outputs three cycles later, on parity 0.
  assign even_slot = parity_q;
  assign head_in_symbol = head_type == TYPE_PROBE
                          && head_pos == open_pos_q
                          && head_chan == open_chan_q
                          && head_modem == open_modem_q;
  assign head_second = head_type == TYPE_MASK
                       && head_pos[POS_W-1]
                       && head_pos[TAG_W-1:0] == open_pos_q[TAG_W-1:0]
                       && head_chan == open_chan_q
                       && head_modem[2:0] == open_modem_q[2:0];
  assign config_pending = cur_q.cfg_context || cur_q.cfg_status || cur_q.cfg_mask_high || cur_q.cfg_bad_frame
                          || mid_q.cfg_context || mid_q.cfg_status || mid_q.cfg_mask_high || mid_q.cfg_bad_frame
                          || cfg_busy;

  // DECISION
  // The parser takes the next packet in the cycle the configuration unit goes idle.
  always_comb begin
    mode = mode_q;
    if (mode_q == MODE_CONFIG && !config_pending) begin
      mode = MODE_IDLE;
    end
  end

  always_comb begin
    mode_d = mode;
    pop = 1'b0;
    start = 1'b0;
    advance = 1'b0;
    framing_d = 1'b0;
    issue = '0;
    issue.pos = open_pos_q;

    case (mode)
      MODE_SYMBOL: begin
        if (pair_open_q) begin
          issue.beat = 1'b1;
          if (!flush && head_valid && head_in_symbol) begin
            pop = 1'b1;
            advance = 1'b1;
            issue.last = open_pos_q == POS_W'(BEATS - 1);
            if (issue.last) begin
              mode_d = MODE_IDLE;
            end
          end else begin
            issue.null_beat = 1'b1;
            issue.last = 1'b1;
            issue.aborted = 1'b1;
            mode_d = MODE_IDLE;
          end
        end else if (flush || (head_valid && !head_in_symbol)) begin
          if (even_slot) begin
            issue.beat = 1'b1;
            issue.null_beat = 1'b1;
            issue.last = 1'b1;
            issue.aborted = 1'b1;
            mode_d = MODE_IDLE;
          end
        end else if (head_valid && head_next && even_slot) begin
          pop = 1'b1;
          advance = 1'b1;
          issue.beat = 1'b1;
        end
      end

      MODE_IDLE: begin
        if (!flush && head_valid) begin
          case (head_type)
            TYPE_PROBE: begin
              if (head_pos != '0) begin
                pop = 1'b1;
                framing_d = 1'b1;
              end else if (head_next && even_slot) begin
                pop = 1'b1;
                start = 1'b1;
                issue.beat = 1'b1;
                issue.first = 1'b1;
                issue.pos = '0;
                mode_d = MODE_SYMBOL;
              end
            end
            TYPE_CONTEXT: begin
              pop = 1'b1;
              start = 1'b1;
              issue.cfg_context = 1'b1;
              mode_d = MODE_CONFIG;
            end
            TYPE_STATUS: begin
              pop = 1'b1;
              start = 1'b1;
              issue.cfg_status = 1'b1;
              mode_d = MODE_CONFIG;
            end
            TYPE_MASK: begin
              pop = 1'b1;
              start = 1'b1;
              if (head_pos[POS_W-1]) begin
                issue.cfg_bad_frame = 1'b1;
                mode_d = MODE_CONFIG;
              end else begin
                issue.cfg_mask_low = 1'b1;
                mode_d = MODE_PAIR;
              end
            end
            default: begin
              pop = 1'b1;
              framing_d = 1'b1;
            end
          endcase
        end
      end

      MODE_PAIR: begin
        if (flush || head_valid) begin
          mode_d = MODE_CONFIG;
          if (!flush && head_second) begin
            pop = 1'b1;
            issue.cfg_mask_high = 1'b1;
          end else begin
            issue.cfg_bad_frame = 1'b1;
          end
        end
      end

      default: begin
      end
    endcase

    issue.mask = issue.beat && !issue.null_beat && issue.pos[WORD_BEATS_W-1:0] == '0;
  end

  // PARSER STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mode_q <= MODE_IDLE;
      pair_open_q <= 1'b0;
      parity_q <= 1'b0;
      framing_q <= 1'b0;
    end else begin
      mode_q <= mode_d;
      pair_open_q <= issue.beat && !issue.null_beat && !issue.pos[0];
      parity_q <= !parity_q;
      framing_q <= framing_d;
    end
  end

  // Symbol start loads position 1, since beat 0 goes out with it.
  always_ff @(posedge core_clk) begin
    if (start) begin
      open_chan_q <= head_chan;
      open_modem_q <= head_modem;
      open_pos_q <= issue.first ? POS_W'(1) : head_pos;
    end else if (advance) begin
      open_pos_q <= open_pos_q + 1'b1;
    end
  end

  // PIPELINE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cur_q <= '0;
      mid_q <= '0;
    end else begin
      cur_q <= issue;
      mid_q <= cur_q;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid_q <= 1'b0;
      beat_null_q <= 1'b0;
      beat_end_q <= 1'b0;
      beat_abort_q <= 1'b0;
      hdr_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= mid_q.beat;
      beat_null_q <= mid_q.null_beat;
      beat_end_q <= mid_q.last;
      beat_abort_q <= mid_q.aborted;
      hdr_valid_q <= mid_q.first;
    end
  end

  // The open packet cannot change before beat 0 leaves, because a new packet needs two more cycles.
  always_ff @(posedge core_clk) begin
    if (mid_q.beat) begin
      beat_pos_q <= mid_q.pos;
    end
    if (mid_q.first) begin
      hdr_chan_q <= open_chan_q;
      hdr_modem_q <= open_modem_q;
    end
  end

  // CHECKS
  logic [1:0] first_history_q;    // beat 0 registered one and two cycles ago, read only by the checks

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_history_q <= '0;
    end else begin
      first_history_q <= {first_history_q[0], cur_q.first};
    end
  end

  // Registers power up at any value, so the checks start with the first reset.
  logic checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst_n) begin
      assert (hdr_valid_q == first_history_q[1])
        else $error("hdr_valid not two cycles after the pop of beat 0");
      assert (!(beat_valid_q && !beat_pos_q[0]) || !parity_q)
        else $error("even beat position on parity 1");
    end
  end

  assign open_chan = open_chan_q;
  assign open_modem = open_modem_q;
  assign open_tag = open_pos_q[TAG_W-1:0];
  assign lookup_context = cur_q.first;
  assign lookup_mask = cur_q.mask;
  assign lookup_pos = cur_q.pos;
  assign mid_beat = mid_q.beat;
  assign mid_first = mid_q.first;
  assign mid_mask = mid_q.mask;
  assign mid_pos = mid_q.pos;
  assign cfg_start = issue.cfg_context;
  assign cfg_context = mid_q.cfg_context;
  assign cfg_status = mid_q.cfg_status;
  assign cfg_mask_low = mid_q.cfg_mask_low;
  assign cfg_mask_high = mid_q.cfg_mask_high;
  assign cfg_bad_frame = mid_q.cfg_bad_frame;
  assign framing_error = framing_q;
  assign hdr_valid = hdr_valid_q;
  assign hdr_chan = hdr_chan_q;
  assign hdr_modem = hdr_modem_q;
  assign beat_valid = beat_valid_q;
  assign beat_null = beat_null_q;
  assign beat_pos = beat_pos_q;
  assign beat_end = beat_end_q;
  assign beat_abort = beat_abort_q;

endmodule
