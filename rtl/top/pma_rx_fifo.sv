// Receive FIFO: flop storage written on rx_clk and read on core_clk, emptied by a handshake after either reset.
module pma_rx_fifo
  import pma_pkg::*;
(
  input  logic                     rx_clk,
  input  logic                     rx_rst_n,
  input  logic                     rx_arst_n,       // receive reset pin, for ing_ready alone
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // RECEIVE SIDE
  input  logic                     write,
  input  logic [DATA_W-1:0]        write_data,
  input  logic [CHAN_W-1:0]        write_chan,
  input  logic [MODEM_W-1:0]       write_modem,
  input  logic [POS_W-1:0]         write_pos,
  input  logic [TYPE_W-1:0]        write_type,
  output logic                     ing_ready,

  // CORE SIDE
  input  logic                     tables_ready,
  output logic                     flush,
  output logic                     head_valid,
  output logic                     head_next,
  output logic [TYPE_W-1:0]        head_type,
  output logic [POS_W-1:0]         head_pos,
  output logic [CHAN_W-1:0]        head_chan,
  output logic [MODEM_W-1:0]       head_modem,
  output logic [GAIN_W-1:0]        head_gain,
  output logic [COUNT_W-1:0]       head_count,
  output logic [SLOT_W-1:0]        head_slot,
  input  logic                     pop,
  output logic [DATA_W-1:0]        read_data,

  // TEST
  input  logic                     scan_en
);

  localparam int DEPTH = 16;
  localparam int ADDR_W = 4;
  localparam int PTR_W = ADDR_W + 1;
  localparam int FIELDS_W = GAIN_W + COUNT_W + SLOT_W;

  // Entry layout
  typedef struct packed {
    logic [TYPE_W-1:0]  beat_type;
    logic [POS_W-1:0]   pos;
    logic [MODEM_W-1:0] modem;
    logic [CHAN_W-1:0]  chan;
    logic [DATA_W-1:0]  data;
  } word_t;

  // Context fields of a configuration payload, data bits 25 to 1
  typedef struct packed {
    logic [GAIN_W-1:0]  gain;
    logic [COUNT_W-1:0] count;
    logic [SLOT_W-1:0]  slot;
  } fields_t;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] to_binary(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] bin;
    bin[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  typedef enum logic [2:0] {
    RX_REQUEST,
    RX_CLEARED,
    RX_SETTLED,
    RX_RELEASE,
    RX_WAIT,
    RX_RUN
  } rx_state_t;

  // RECEIVE SIDE
  rx_state_t          rx_state_q;
  rx_state_t          rx_state_d;
  logic               request_q;      // asks the core side to empty the FIFO
  logic               ing_ready_q;
  logic               ready_d;
  logic [PTR_W-1:0]   wr_bin_q;
  logic [PTR_W-1:0]   wr_gray_q;
  logic [PTR_W-1:0]   rd_gray_rx;
  logic [PTR_W-1:0]   used;
  logic [PTR_W:0]     committed;
  logic               ack_rx;
  logic               need_rx;
  logic               up_rx;
  logic               core_live_rx;   // synchronized core reset, high when out of reset
  logic               clear_rx;

  // CORE SIDE
  logic               request_core;
  logic [PTR_W-1:0]   wr_gray_core;
  logic               need_q;         // after a core reset, waiting for a request
  logic               drain_q;        // request seen, reads still in flight
  logic               ack_q;          // pointers cleared, waiting for the request to fall
  logic               up_q;           // running and tables cleared
  logic               need_d;
  logic               drain_d;
  logic               ack_d;
  logic               run;
  logic               run_d;
  logic               clear_core;
  logic [PTR_W-1:0]   wr_copy_q;
  logic [PTR_W-1:0]   fetch_q;        // next entry for the head register
  logic [DEPTH-1:0]   fetch_select_q; // fetch_q as one bit per entry
  logic [DEPTH-1:0]   data_select_q;  // next entry whose data is read, one bit per entry
  logic [PTR_W-1:0]   release_q;      // entries up to here are free
  logic [PTR_W-1:0]   rd_gray_q;
  logic               head_valid_q;
  word_t              write_word;
  word_t              fetch_word;
  word_t              read_word;
  logic [TYPE_W-1:0]  head_type_q;    // the head holds the sideband, the data stays in the storage
  logic [POS_W-1:0]   head_pos_q;
  logic [MODEM_W-1:0] head_modem_q;
  logic [CHAN_W-1:0]  head_chan_q;
  fields_t            fields_q;
  logic               read_first_q;
  logic               read_second_q;
  logic               read_pending;
  logic               load;
  logic [DATA_W-1:0]  read_data_q;

  // STORAGE
  word_t              entry [DEPTH];

  assign write_word = {write_type, write_pos, write_modem, write_chan, write_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    word_t             word_q;

    pma_clock_gate u_clock_gate (
      .clk         (rx_clk),
      .enable      (write && wr_bin_q[ADDR_W-1:0] == ADDR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_word;
    end

    assign entry[i] = word_q;
  end

  // CROSSINGS
  for (genvar i = 0; i < PTR_W; i++) begin : g_pointer_sync
    pma_sync u_wr_sync (
      .clk (core_clk),
      .d   (wr_gray_q[i]),
      .q   (wr_gray_core[i])
    );

    pma_sync u_rd_sync (
      .clk (rx_clk),
      .d   (rd_gray_q[i]),
      .q   (rd_gray_rx[i])
    );
  end

  pma_sync u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_core)
  );

  pma_sync u_ack_sync (
    .clk (rx_clk),
    .d   (ack_q),
    .q   (ack_rx)
  );

  pma_sync u_need_sync (
    .clk (rx_clk),
    .d   (need_q),
    .q   (need_rx)
  );

  pma_sync u_up_sync (
    .clk (rx_clk),
    .d   (up_q),
    .q   (up_rx)
  );

  pma_sync u_core_live_sync (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (core_live_rx)
  );

  // RECEIVE SIDE HANDSHAKE
  always_comb begin
    rx_state_d = rx_state_q;
    case (rx_state_q)
      RX_REQUEST: begin
        if (ack_rx) begin
          rx_state_d = RX_CLEARED;
        end
      end
      RX_CLEARED: begin
        rx_state_d = RX_SETTLED;
      end
      RX_SETTLED: begin
        rx_state_d = RX_RELEASE;
      end
      RX_RELEASE: begin
        if (need_rx || !core_live_rx) begin
          rx_state_d = RX_REQUEST;
        end else if (!ack_rx) begin
          rx_state_d = RX_WAIT;
        end
      end
      RX_WAIT: begin
        if (need_rx || !core_live_rx) begin
          rx_state_d = RX_REQUEST;
        end else if (up_rx) begin
          rx_state_d = RX_RUN;
        end
      end
      default: begin
        if (!up_rx || !core_live_rx) begin
          rx_state_d = RX_REQUEST;
        end
      end
    endcase
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_state_q <= RX_REQUEST;
      request_q <= 1'b1;
    end else begin
      rx_state_q <= rx_state_d;
      request_q <= rx_state_d == RX_REQUEST || rx_state_d == RX_CLEARED || rx_state_d == RX_SETTLED;
    end
  end

  // WRITE POINTER
  // Cleared only once the core side has acknowledged, and the request stays up for two more
  // cycles, so the core side sees the zero pointer before it starts reading again.
  assign clear_rx = rx_state_q == RX_REQUEST && ack_rx;

  always_ff @(posedge rx_clk) begin
    if (clear_rx) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q <= wr_bin_q + 1'b1;
      wr_gray_q <= to_gray(wr_bin_q + 1'b1);
    end
  end

  // INGRESS READY
  // Room for the beat written now, the beat ing_ready may take on this edge, and one more.
  assign used = wr_bin_q - to_binary(rd_gray_rx);
  assign committed = {1'b0, used} + (PTR_W+1)'(write) + (PTR_W+1)'(ing_ready_q);
  assign ready_d = rx_state_d == RX_RUN && committed < (PTR_W+1)'(DEPTH);

  // Cleared at once by the receive reset pin, so this flop is kept off the scan chains. The
  // synchronized reset holds it low for two more edges after the pin releases, so the release
  // never meets a change of its input.
  always_ff @(posedge rx_clk or negedge rx_arst_n) begin
    if (!rx_arst_n) begin
      ing_ready_q <= 1'b0;
    end else if (!rx_rst_n) begin
      ing_ready_q <= 1'b0;
    end else begin
      ing_ready_q <= ready_d;
    end
  end

  assign ing_ready = ing_ready_q;

  // CORE SIDE HANDSHAKE
  assign read_pending = read_first_q || read_second_q;
  assign run = !need_q && !drain_q && !ack_q;
  assign need_d = need_q && !request_core;
  assign drain_d = (drain_q && read_pending) || (run && request_core);
  assign ack_d = ((ack_q || need_q) && request_core) || (drain_q && !read_pending);
  assign run_d = !need_d && !drain_d && !ack_d;
  assign clear_core = !ack_q && ack_d;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      need_q <= 1'b1;
      drain_q <= 1'b0;
      ack_q <= 1'b0;
      up_q <= 1'b0;
    end else begin
      need_q <= need_d;
      drain_q <= drain_d;
      ack_q <= ack_d;
      up_q <= run_d && tables_ready;
    end
  end

  // READ POINTERS
  // The two read multiplexers take one-hot selects, so no decoder sits on their wide fan-out.
  // An entry is released on its pop, and its data is read two core cycles later. The writer
  // needs four rx_clk edges after the release to reuse it (two synchronizer stages, ing_ready,
  // the ingress register), so the read comes first while two core periods are shorter than four
  // rx_clk periods.
  assign load = run && wr_copy_q != fetch_q && (!head_valid_q || pop);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_core) begin
      wr_copy_q <= '0;
      fetch_q <= '0;
      fetch_select_q <= DEPTH'(1);
      data_select_q <= DEPTH'(1);
      release_q <= '0;
      rd_gray_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (run) begin
        wr_copy_q <= to_binary(wr_gray_core);
      end
      if (load) begin
        fetch_q <= fetch_q + 1'b1;
        fetch_select_q <= {fetch_select_q[DEPTH-2:0], fetch_select_q[DEPTH-1]};
      end
      if (pop) begin
        release_q <= release_q + 1'b1;
        rd_gray_q <= to_gray(release_q + 1'b1);
      end
      if (read_second_q) begin
        data_select_q <= {data_select_q[DEPTH-2:0], data_select_q[DEPTH-1]};
      end
      head_valid_q <= load || (head_valid_q && !pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_first_q <= 1'b0;
      read_second_q <= 1'b0;
    end else begin
      read_first_q <= pop;
      read_second_q <= read_first_q;
    end
  end

  // HEAD AND READ DATA
  // The context fields change only with a context beat, which keeps the configuration multipliers quiet.
  always_comb begin
    fetch_word = '0;
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fetch_word |= fetch_select_q[i] ? entry[i] : '0;
      read_word |= data_select_q[i] ? entry[i] : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      head_type_q <= fetch_word.beat_type;
      head_pos_q <= fetch_word.pos;
      head_modem_q <= fetch_word.modem;
      head_chan_q <= fetch_word.chan;
    end
    if (load && fetch_word.beat_type == TYPE_CONTEXT) begin
      fields_q <= fetch_word.data[FIELDS_W:1];
    end
    if (read_second_q) begin
      read_data_q <= read_word.data;
    end
  end

  assign flush = !run;
  assign head_valid = head_valid_q;
  assign head_next = wr_copy_q != fetch_q;
  assign head_type = head_type_q;
  assign head_pos = head_pos_q;
  assign head_chan = head_chan_q;
  assign head_modem = head_modem_q;
  assign head_gain = fields_q.gain;
  assign head_count = fields_q.count;
  assign head_slot = fields_q.slot;
  assign read_data = read_data_q;

endmodule
