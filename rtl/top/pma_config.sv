// Configuration unit: writes context entries and mask words, and answers every configuration packet.
module pma_config
  import pma_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,

  // REQUESTS
  input  logic               head_context,
  input  logic [GAIN_W-1:0]  head_gain,
  input  logic [COUNT_W-1:0] head_count,
  input  logic [SLOT_W-1:0]  head_slot,
  input  logic               start_context,
  input  logic               req_context,
  input  logic               req_status,
  input  logic               req_mask_low,
  input  logic               req_mask_high,
  input  logic               req_bad_frame,
  input  logic [CHAN_W-1:0]  req_chan,
  input  logic [MODEM_W-1:0] req_modem,
  input  logic [TAG_W-1:0]   req_tag,
  input  logic [DATA_W-1:0]  payload,
  input  logic               framing_error,
  output logic               busy,

  // TABLE WRITES
  output logic               context_write,
  output logic [MODEM_W-1:0] context_modem,
  output logic               context_enable,
  output logic [SLOT_W-1:0]  context_slot,
  output logic [COUNT_W-1:0] context_count,
  output logic [GAIN_W-1:0]  context_gain,
  output logic [SHIFT_W-1:0] context_shift,
  output logic [TAG_W-1:0]   context_tag,
  output logic               mask_low_load,
  output logic               mask_write,
  output logic [CHAN_W-1:0]  mask_chan,
  output logic [2:0]         mask_word,

  // CONTROLLER
  output logic               cfg_ctx_valid,
  output logic [MODEM_W-1:0] cfg_ctx_modem,
  output logic               cfg_mask_valid,
  output logic [CHAN_W-1:0]  cfg_mask_chan,
  input  logic               cfg_done_valid,
  input  logic [3:0]         cfg_done_status,
  input  logic [SLOT_W-1:0]  cfg_done_slot,
  output logic               cnt_clear,
  input  logic [31:0]        drop_count,
  input  logic [31:0]        abort_count,

  // RESPONSES
  output logic               rsp_valid,
  output logic [DATA_W-1:0]  rsp_data,
  input  logic               rsp_ready
);

  localparam int HALF_W = GAIN_W / 2;
  localparam int SQUARE_W = 2 * GAIN_W;
  localparam int POWER_W = SQUARE_W + COUNT_W;
  localparam int FRAMING_W = 24;
  localparam int SETTLE = 4;    // cycles for the controller to count the events before a status packet

  // Shift s is at least k when count * G^2 > 2^(POW_W - 2 + k).
  function automatic logic [SHIFT_W-1:0] power_shift(input logic [POWER_W-1:0] power);
    logic [SHIFT_W-1:0] shift;
    shift = '0;
    for (int k = 1; k <= MAX_SHIFT; k++) begin
      if (power > (POWER_W'(1) << (POW_W - 2 + k))) begin
        shift = SHIFT_W'(k);
      end
    end
    return shift;
  endfunction

  typedef enum logic [3:0] {
    CFG_IDLE,
    CFG_SQUARE,
    CFG_SCALE,
    CFG_PRODUCT,
    CFG_CONTEXT,
    CFG_MASK,
    CFG_SETTLE,
    CFG_WAIT,
    CFG_RESPOND
  } state_t;

  state_t                state_q;
  state_t                state_d;
  logic                  is_context_q;
  logic                  is_status_q;
  logic [CHAN_W-1:0]     chan_q;
  logic [MODEM_W-1:0]    modem_q;
  logic [TAG_W-1:0]      tag_q;
  logic [3:0]            status_q;
  logic [SLOT_W-1:0]     slot_q;
  logic [3:0]            status;
  logic [SLOT_W-1:0]     slot;
  logic [1:0]            settle_q;
  logic [SQUARE_W/2-1:0] high_square_q;   // upper half of the gain squared
  logic [SQUARE_W/2-1:0] cross_q;         // upper half times lower half
  logic [SQUARE_W/2-1:0] low_square_q;    // lower half squared
  logic [COUNT_W-1:0]    count_q;
  logic [SLOT_W-1:0]     check_slot_q;
  logic [SQUARE_W-1:0]   square_q;
  logic [SQUARE_W+1:0]   scaled_low_q;    // square times count[1:0]
  logic [SQUARE_W+2:0]   scaled_high_q;   // square times count[4:2]
  logic [POWER_W-1:0]    power_q;
  logic                  bad_count;
  logic                  bad_slot;
  logic                  respond;
  logic                  clear_counts;
  logic [FRAMING_W-1:0]  framing_q;
  logic                  rsp_valid_q;
  logic [DATA_W-1:0]     rsp_data_q;
  logic [DATA_W-1:0]     response;
  logic                  cfg_ctx_valid_q;
  logic                  cfg_mask_valid_q;
  logic                  mask_low_load_q;
  logic                  cnt_clear_q;

  // SEQUENCE
  // A context packet starts from the FIFO head on its pop, so its arithmetic overlaps the payload read.
  always_comb begin
    state_d = state_q;
    case (state_q)
      CFG_IDLE: begin
        if (start_context) begin
          state_d = CFG_SQUARE;
        end else if (req_mask_high) begin
          state_d = CFG_MASK;
        end else if (req_status) begin
          state_d = CFG_SETTLE;
        end else if (req_bad_frame) begin
          state_d = CFG_RESPOND;
        end
      end
      CFG_SQUARE: begin
        state_d = CFG_SCALE;
      end
      CFG_SCALE: begin
        if (bad_count || bad_slot) begin
          state_d = CFG_RESPOND;
        end else begin
          state_d = CFG_PRODUCT;
        end
      end
      CFG_PRODUCT: begin
        state_d = CFG_CONTEXT;
      end
      CFG_CONTEXT: begin
        state_d = CFG_WAIT;
      end
      CFG_MASK: begin
        state_d = CFG_WAIT;
      end
      CFG_SETTLE: begin
        if (settle_q == '0) begin
          state_d = CFG_RESPOND;
        end
      end
      CFG_WAIT: begin
        if (respond) begin
          state_d = CFG_IDLE;
        end else if (cfg_done_valid) begin
          state_d = CFG_RESPOND;
        end
      end
      default: begin
        if (respond) begin
          state_d = CFG_IDLE;
        end
      end
    endcase
  end

  // The response goes out in the cycle of cfg_done_valid when the response register is free;
  // otherwise the controller's answer is kept for the later response.
  assign respond = (state_q == CFG_RESPOND || (state_q == CFG_WAIT && cfg_done_valid)) && (!rsp_valid_q || rsp_ready);
  assign status = state_q == CFG_WAIT ? cfg_done_status : status_q;
  assign slot = state_q == CFG_WAIT ? cfg_done_slot : slot_q;
  assign clear_counts = respond && is_status_q && payload[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q <= CFG_IDLE;
      cfg_ctx_valid_q <= 1'b0;
      cfg_mask_valid_q <= 1'b0;
      mask_low_load_q <= 1'b0;
      cnt_clear_q <= 1'b0;
    end else begin
      state_q <= state_d;
      cfg_ctx_valid_q <= state_q == CFG_CONTEXT;
      cfg_mask_valid_q <= state_q == CFG_MASK;
      mask_low_load_q <= req_mask_low;
      cnt_clear_q <= clear_counts;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state_q == CFG_IDLE) begin
      settle_q <= 2'(SETTLE - 1);
    end else begin
      settle_q <= settle_q - 1'b1;
    end
  end

  // REQUEST FIELDS
  // A mask request carries the fields of its first beat.
  always_ff @(posedge core_clk) begin
    if (req_context || req_status || req_mask_high || req_bad_frame) begin
      is_context_q <= req_context;
      is_status_q <= req_status;
      chan_q <= req_chan;
      modem_q <= req_modem;
      tag_q <= req_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state_q == CFG_IDLE) begin
      status_q <= req_bad_frame ? STATUS_BAD_FRAME : STATUS_OK;
      slot_q <= '0;
    end else if (state_q == CFG_SCALE) begin
      status_q <= bad_count ? STATUS_BAD_COUNT : STATUS_BAD_SLOT;
    end else if (state_q == CFG_WAIT && cfg_done_valid) begin
      status_q <= cfg_done_status;
      slot_q <= cfg_done_slot;
    end
  end

  // POWER SHIFT
  // Four short stages: half-width squares, their sum, two narrow products by the count, and their sum.
  always_ff @(posedge core_clk) begin
    if (state_q == CFG_IDLE && head_context) begin
      high_square_q <= head_gain[GAIN_W-1:HALF_W] * head_gain[GAIN_W-1:HALF_W];
      cross_q <= head_gain[GAIN_W-1:HALF_W] * head_gain[HALF_W-1:0];
      low_square_q <= head_gain[HALF_W-1:0] * head_gain[HALF_W-1:0];
      count_q <= head_count;
      check_slot_q <= head_slot;
    end
    if (state_q == CFG_SQUARE) begin
      square_q <= {high_square_q, low_square_q} + (SQUARE_W'(cross_q) << (HALF_W + 1));
    end
    // Counts above 16 are rejected, so count[4] is set only with count[3:2] clear.
    if (state_q == CFG_SCALE) begin
      scaled_low_q <= (count_q[0] ? (SQUARE_W+2)'(square_q) : '0) + (count_q[1] ? (SQUARE_W+2)'(square_q) << 1 : '0);
      if (count_q[4]) begin
        scaled_high_q <= (SQUARE_W+3)'(square_q) << 2;
      end else begin
        scaled_high_q <= (count_q[2] ? (SQUARE_W+3)'(square_q) : '0) + (count_q[3] ? (SQUARE_W+3)'(square_q) << 1 : '0);
      end
    end
    if (state_q == CFG_PRODUCT) begin
      power_q <= (POWER_W'(scaled_high_q) << 2) + POWER_W'(scaled_low_q);
    end
  end

  assign bad_count = count_q < COUNT_W'(MIN_PROBES) || count_q > COUNT_W'(MAX_PROBES);
  assign bad_slot = check_slot_q >= SLOT_W'(NUM_SLOTS);

  // FRAMING ERRORS
  // A status packet with the clear bit keeps an error counted on the capture edge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      framing_q <= '0;
    end else if (clear_counts) begin
      framing_q <= FRAMING_W'(framing_error);
    end else if (framing_error && !(&framing_q)) begin
      framing_q <= framing_q + 1'b1;
    end
  end

  // RESPONSE
  always_comb begin
    response = '0;
    response[127:124] = KIND_RESPONSE;
    response[123:121] = is_context_q ? TYPE_CONTEXT : (is_status_q ? TYPE_STATUS : TYPE_MASK);
    response[120:116] = chan_q;
    response[115:105] = modem_q;
    response[104:97] = tag_q;
    response[96:93] = status;
    response[92:89] = slot;
    if (is_status_q) begin
      response[87:64] = framing_q;
      response[63:32] = drop_count;
      response[31:0] = abort_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (respond) begin
      rsp_valid_q <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (respond) begin
      rsp_data_q <= response;
    end
  end

  assign busy = state_q != CFG_IDLE;
  assign context_write = state_q == CFG_CONTEXT;
  assign context_modem = modem_q;
  assign context_enable = payload[0];
  assign context_slot = payload[SLOT_W:1];
  assign context_count = payload[SLOT_W+COUNT_W:SLOT_W+1];
  assign context_gain = payload[SLOT_W+COUNT_W+GAIN_W:SLOT_W+COUNT_W+1];
  assign context_shift = power_shift(power_q);
  assign context_tag = tag_q;
  assign mask_low_load = mask_low_load_q;
  assign mask_write = state_q == CFG_MASK;
  assign mask_chan = chan_q;
  assign mask_word = modem_q[2:0];
  assign cfg_ctx_valid = cfg_ctx_valid_q;
  assign cfg_ctx_modem = modem_q;
  assign cfg_mask_valid = cfg_mask_valid_q;
  assign cfg_mask_chan = chan_q;
  assign cnt_clear = cnt_clear_q;
  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;

endmodule
