module pma_tb;
  import pma_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int PACKET_BEATS = 642;
  localparam int PROFILES = 6;
  localparam int MAX_ERRORS = 10;
  localparam int WAIT_LIMIT = 200000;           // rx cycles for one wait of the driver

  // CLOCKS, RESETS AND PORTS
  logic                   core_clk = 1'b0;
  logic                   rx_clk = 1'b0;
  logic                   core_rst_n = 1'b1;   // asserted at 50 ps
  logic                   rx_rst_n = 1'b1;
  logic                   drv_valid = 1'b0;
  logic                   ing_ready;
  logic [DATA_W-1:0]      drv_data = '0;
  logic [CHAN_W-1:0]      drv_chan = '0;
  logic [MODEM_W-1:0]     drv_modem = '0;
  logic [POS_W-1:0]       drv_pos = '0;
  logic [TYPE_W-1:0]      drv_type = '0;

  // Pins change a little after the edge, so that the design samples the value of the
  // cycle before; Verilator runs nonblocking assignments of an initial block as blocking.
  wire                    ing_valid;
  wire  [DATA_W-1:0]      ing_data;
  wire  [CHAN_W-1:0]      ing_chan;
  wire  [MODEM_W-1:0]     ing_modem;
  wire  [POS_W-1:0]       ing_pos;
  wire  [TYPE_W-1:0]      ing_type;
  assign #0.1 ing_valid = drv_valid;
  assign #0.1 ing_data = drv_data;
  assign #0.1 ing_chan = drv_chan;
  assign #0.1 ing_modem = drv_modem;
  assign #0.1 ing_pos = drv_pos;
  assign #0.1 ing_type = drv_type;
  logic [DATA_W-1:0]      res_tdata;
  logic                   res_tvalid;
  logic                   res_tlast;
  logic                   res_tready = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  pma_top dut (
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .core_rst_n (core_rst_n),
    .rx_rst_n   (rx_rst_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_chan   (ing_chan),
    .ing_modem  (ing_modem),
    .ing_pos    (ing_pos),
    .ing_type   (ing_type),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  typedef struct packed {
    logic [TYPE_W-1:0]  kind;
    logic [CHAN_W-1:0]  chan;
    logic [MODEM_W-1:0] modem;
    logic [POS_W-1:0]   pos;
    logic [DATA_W-1:0]  data;
  } beat_t;

  // RUN SETTINGS
  string  test_name = "workload";
  real    core_period = 0.98;
  real    rx_period = 1.220703125;
  bit     clocks_on = 1'b0;
  bit     ready_high_check = 1'b0;
  int     limit_us = 1000;
  int     errors = 0;
  int     stim_fd;

  // EXPECTED STREAMS
  logic [DATA_W-1:0] rsp_expected[$];
  logic [DATA_W-1:0] pkt_expected[$];
  bit                pkt_cut[$];
  int                check_rsp[$];
  int                check_pkt[$];
  bit                check_cut[$];
  int                packets_expected;

  // STIMULUS SAMPLES
  logic [31:0] profile_table [0:PROFILES*2048-1];
  bit          chips [0:2047];

  // MONITOR STATE
  int     core_cycle = 0;
  int     rsp_seen = 0;
  int     pkt_seen = 0;
  int     packets_done = 0;
  int     headers_seen = 0;
  bit     in_packet = 1'b0;
  int     beat_index = 0;
  int     checkpoint = 0;
  bit     powered_up = 1'b0;

  // READY CONTROL
  int     ready_mode = 1;
  int     freeze_header = 0;
  bit     ready_toggle = 1'b0;
  logic [15:0] ready_lfsr = 16'hACE1;
  bit     ready_state = 1'b1;

  // SATURATION FIGURE
  bit     figure_wanted = 1'b0;
  int     figure_symbols = 0;                  // symbols of the measured section
  int     symbol_starts[$];
  int     ready_low_count = 0;
  int     ready_low_at_start[$];

  // ERRORS
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $finish;
    end
  endfunction

  // SAMPLE GENERATION, AS IN tests/gen_cases.py
  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic int noise_value(input logic [31:0] x, input int amplitude);
    longint product;
    product = longint'(x[31:16]) * longint'(2 * amplitude + 1);
    return int'(product >> 16) - amplitude;
  endfunction

  function automatic int sat16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // SYMBOL LINE STATE
  bit          sym_active = 1'b0;
  bit          sym_paused = 1'b0;              // rest of the line waits for the reset after a block
  int          sym_chan;
  int          sym_modem;
  int          sym_pos;
  int          sym_last;
  int          sym_mode;
  int          sym_prof;
  int          sym_ai;
  int          sym_aq;
  int          sym_noise;
  logic [31:0] sym_x;

  function automatic beat_t symbol_beat();
    beat_t b;
    int n;
    int noise_i;
    int noise_q;
    int base_i;
    int base_q;
    int sign;
    int i;
    int q;
    b.kind = TYPE_PROBE;
    b.chan = CHAN_W'(sym_chan);
    b.modem = MODEM_W'(sym_modem);
    b.pos = POS_W'(sym_pos);
    b.data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      n = 4 * sym_pos + lane;
      sym_x = xorshift(sym_x);
      noise_i = noise_value(sym_x, sym_noise);
      sym_x = xorshift(sym_x);
      noise_q = noise_value(sym_x, sym_noise);
      if (sym_mode == 0) begin
        base_i = int'($signed(profile_table[sym_prof * 2048 + n][31:16]));
        base_q = int'($signed(profile_table[sym_prof * 2048 + n][15:0]));
      end else begin
        base_i = sym_ai;
        base_q = sym_aq;
      end
      sign = (sym_mode != 2 && chips[n]) ? -1 : 1;
      i = sat16(sign * base_i + noise_i);
      q = sat16(sign * base_q + noise_q);
      b.data[32*lane +: 32] = {i[15:0], q[15:0]};
    end
    sym_pos++;
    if (sym_pos > sym_last)
      sym_active = 1'b0;
    return b;
  endfunction

  // STIMULUS FILE
  string line_text;
  string command;

  function automatic bit read_line();
    string text;
    while ($fgets(text, stim_fd)) begin
      if (text.len() < 2 || text.substr(0, 1) == "//")
        continue;
      line_text = text;
      void'($sscanf(text, "%s", command));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic beat_t parse_beat();
    beat_t b;
    int kind;
    int chan;
    int modem;
    int pos;
    logic [DATA_W-1:0] data;
    string name;
    if ($sscanf(line_text, "%s %d %d %d %d %h", name, kind, chan, modem, pos, data) != 6)
      fail({"bad beat line: ", line_text});
    b.kind = TYPE_W'(kind);
    b.chan = CHAN_W'(chan);
    b.modem = MODEM_W'(modem);
    b.pos = POS_W'(pos);
    b.data = data;
    return b;
  endfunction

  function automatic void start_symbol();
    string name;
    int first;
    int seed;
    if ($sscanf(line_text, "%s %d %d %d %d %d %d %d %d %d %d", name, sym_chan, sym_modem, first,
                sym_last, sym_mode, sym_prof, sym_ai, sym_aq, sym_noise, seed) != 11)
      fail({"bad symbol line: ", line_text});
    sym_pos = first;
    sym_x = 32'(seed);
    sym_active = 1'b1;
  endfunction

  // Next beat of the stimulus, from the symbol in progress or the next line.
  function automatic bit next_beat(output beat_t b);
    if (!sym_active) begin
      if (!read_line())
        return 1'b0;
      if (command == "B") begin
        b = parse_beat();
        return 1'b1;
      end
      if (command != "S") begin
        fail({"beat expected, got: ", line_text});
        return 1'b0;
      end
      start_symbol();
    end
    b = symbol_beat();
    return 1'b1;
  endfunction

  // INGRESS DRIVER
  int     beats_taken = 0;
  logic [31:0] idle_lfsr = 32'h1234_5678;

  task automatic drive(input beat_t b);
    drv_valid = 1'b1;
    drv_type = b.kind;
    drv_chan = b.chan;
    drv_modem = b.modem;
    drv_pos = b.pos;
    drv_data = b.data;
  endtask

  // Idle cycles carry random sideband and data, which must be ignored.
  task automatic drive_idle();
    idle_lfsr = xorshift(idle_lfsr);
    drv_valid = 1'b0;
    drv_type = idle_lfsr[2:0];
    drv_chan = idle_lfsr[7:3];
    drv_modem = idle_lfsr[18:8];
    drv_pos = idle_lfsr[27:19];
    drv_data = {4{idle_lfsr}};
  endtask

  // One beat, held until taken.
  task automatic offer(input beat_t b);
    int waited;
    waited = 0;
    drive(b);
    @(posedge rx_clk);
    while (!rx_ready_pre) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("ingress beat not taken");
        $display("BENCH FAIL: run %s stalled", test_name);
        $finish;
      end
      @(posedge rx_clk);
    end
    beats_taken++;
    if (b.kind == TYPE_PROBE && b.pos == '0) begin
      symbol_starts.push_back(core_cycle);
      ready_low_at_start.push_back(ready_low_count);
    end
    drive_idle();
  endtask

  task automatic idle(input int cycles);
    drive_idle();
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_for(input string what, ref int counter, input int target);
    int waited;
    waited = 0;
    drive_idle();
    while (counter < target) begin
      @(posedge rx_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("waited too long for %s %0d (have %0d)", what, target, counter));
        $display("BENCH FAIL: run %s stalled", test_name);
        $finish;
      end
    end
  endtask

  // STALL BLOCKS
  beat_t  block[$];
  beat_t  resend[$];
  beat_t  held_beat;
  bit     holding_block = 1'b0;
  int     calibrated = -1;

  // Offer beats until the receive FIFO stays full, and return how many were taken.
  task automatic fill(input int count, output int taken, output bit stalled);
    int low_run;
    taken = 0;
    low_run = 0;
    stalled = 1'b0;
    drive(block[0]);
    forever begin
      @(posedge rx_clk);
      if (rx_ready_pre) begin
        taken++;
        beats_taken++;
        low_run = 0;
        if (taken == count) begin
          drive_idle();
          return;
        end
        drive(block[taken]);
      end else begin
        low_run++;
        if (low_run == 200) begin
          stalled = 1'b1;
          return;
        end
      end
    end
  endtask

  task automatic run_block(input int count, input int mode, input int limit);
    beat_t b;
    int taken;
    bit stalled;
    block.delete();
    resend.delete();
    for (int k = 0; k < count; k++) begin
      if (!next_beat(b))
        fail("stimulus ends inside a stall block");
      block.push_back(b);
    end
    if (mode == 0) begin
      fill(count, taken, stalled);
      if (!stalled)
        fail("receive FIFO never filled in calibration");
      calibrated = taken;
      $display("calibration: %0d beats taken before the receive FIFO stayed full", taken);
      if (limit > 0 && taken - 16 > limit)
        fail($sformatf("parser took %0d beats before stopping, the block allows %0d", taken - 16, limit));
      ready_mode = 1;
      for (int k = taken; k < count; k++)
        offer(block[k]);
    end else if (mode == 1) begin
      if (calibrated < 16)
        fail("stall block before calibration");
      taken = calibrated - 15;
      for (int k = 0; k < taken; k++)
        offer(block[k]);
      idle(64);
      for (int k = taken - 1; k < count; k++)
        resend.push_back(block[k]);
    end else begin
      fill(count, taken, stalled);
      if (!stalled)
        fail("receive FIFO did not fill");
      if (limit > 0 && taken - 16 > limit)
        fail($sformatf("parser took %0d beats before stopping, the block allows %0d", taken - 16, limit));
      for (int k = taken - 16; k < count; k++)
        resend.push_back(block[k]);
      held_beat = block[taken];
      holding_block = 1'b1;
    end
    if (mode != 0)
      sym_paused = sym_active;
  endtask

  // RESETS
  realtime rx_reset_fall = -1.0;
  int      core_reset_edges = 0;
  bit      window_taken;

  task automatic core_reset(input int cycles, input int offered);
    beat_t b;
    #(rx_period / 3.0);
    core_rst_n = 1'b0;
    if (offered > 0) begin
      if (!read_line() || command != "B")
        fail("core reset without its offered beat");
      b = parse_beat();
      offer(b);
      if (core_reset_edges > 3)
        fail("beat offered in core reset taken after ing_ready should have fallen");
    end
    repeat (cycles) @(posedge core_clk);
    #(core_period / 3.0);
    core_rst_n = 1'b1;
    // the source still holds its beat, and the rest of the block is dropped
    resend.delete();
    sym_active = sym_active && !sym_paused;
    sym_paused = 1'b0;
    if (holding_block) begin
      holding_block = 1'b0;
      offer(held_beat);
    end
  endtask

  task automatic rx_reset(input int cycles, input int ready_after);
    #(rx_period / 4.0);
    rx_rst_n = 1'b0;
    holding_block = 1'b0;
    drive_idle();
    #0.001;
    if (ing_ready)
      fail("ing_ready did not fall at once with rx_rst_n");
    repeat (cycles) @(posedge rx_clk);
    #(rx_period / 4.0);
    rx_rst_n = 1'b1;
    ready_mode = ready_after;
    while (resend.size() > 0)
      offer(resend.pop_front());
    sym_paused = 1'b0;
  endtask

  // Both resets overlapping: the first one asserted is released first. Order 2
  // asserts the core reset two rx_clk cycles after a receive reset ends.
  task automatic both_resets(input int core_first, input int cycles);
    if (core_first == 2) begin
      rx_reset(cycles, ready_mode);
      repeat (2) @(posedge rx_clk);
      core_reset(cycles, 0);
      return;
    end
    #(rx_period / 4.0);
    if (core_first != 0)
      core_rst_n = 1'b0;
    else
      rx_rst_n = 1'b0;
    drive_idle();
    repeat (cycles) @(posedge core_clk);
    #(core_period / 3.0);
    if (core_first != 0)
      rx_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
    #0.001;
    if (ing_ready)
      fail("ing_ready did not fall at once with rx_rst_n");
    repeat (cycles) @(posedge core_clk);
    #(rx_period / 5.0);
    if (core_first != 0)
      core_rst_n = 1'b1;
    else
      rx_rst_n = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #(core_period / 4.0);
    if (core_first != 0)
      rx_rst_n = 1'b1;
    else
      core_rst_n = 1'b1;
  endtask

  // MAIN SEQUENCE
  initial begin
    beat_t b;
    int a;
    int c;
    int m;
    string name;
    bit done;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.98;
    load_cases();

    // The resets fall 50 ps after time 0 rather than start low, because a simulated flop with an
    // asynchronous clear acts on the falling edge and would keep its power-up value until its clock.
    #0.05;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    clocks_on = 1'b1;
    drive_idle();

    // power-up reset of both domains
    repeat (12) @(posedge core_clk);
    #(rx_period / 3.0);
    rx_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period / 5.0);
    core_rst_n = 1'b1;
    powered_up = 1'b1;

    done = 1'b0;
    while (!done) begin
      if (sym_active && !sym_paused) begin
        offer(symbol_beat());
        continue;
      end
      if (!read_line())
        break;
      case (command)
        "B": offer(parse_beat());
        "S": begin
          start_symbol();
        end
        "W": begin
          void'($sscanf(line_text, "%s %d", name, a));
          idle(a);
        end
        "Y": begin
          void'($sscanf(line_text, "%s %d", name, a));
          ready_mode = a;
        end
        "K": begin
          void'($sscanf(line_text, "%s %d", name, a));
          wait_for("result packet", packets_done, a);
        end
        "H": begin
          void'($sscanf(line_text, "%s %d", name, a));
          wait_for("result header", headers_seen, a);
        end
        "G": begin
          void'($sscanf(line_text, "%s %d", name, a));
          if (headers_seen >= a)
            fail($sformatf("header %0d already passed when the hold was armed", a));
          freeze_header = a;
        end
        "R": begin
          void'($sscanf(line_text, "%s %d", name, a));
          wait_for("response", rsp_seen, a);
        end
        "Q": begin
          void'($sscanf(line_text, "%s %d %d %d", name, a, m, c));
          run_block(a, m, c);
        end
        "C": begin
          void'($sscanf(line_text, "%s %d %d", name, a, c));
          core_reset(a, c);
        end
        "X": begin
          void'($sscanf(line_text, "%s %d %d", name, a, m));
          rx_reset(a, m);
        end
        "O": begin
          void'($sscanf(line_text, "%s %d %d", name, m, a));
          both_resets(m, a);
        end
        "F": begin
          figure_wanted = 1'b1;
          figure_symbols = symbol_starts.size();
        end
        "E": done = 1'b1;
        default: fail({"unknown stimulus line: ", line_text});
      endcase
    end
    if (!done)
      fail("stimulus ends without E");
    finish_run();
  end

  task automatic finish_run();
    int waited;
    drive_idle();
    waited = 0;
    while (rsp_seen < rsp_expected.size() || pkt_seen < packets_expected || in_packet) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400000) begin
        fail($sformatf("outputs missing: %0d of %0d responses, %0d of %0d result packets",
                       rsp_seen, rsp_expected.size(), pkt_seen, packets_expected));
        break;
      end
    end
    if (checkpoint != check_rsp.size())
      fail($sformatf("%0d core resets checked, the case has %0d", checkpoint, check_rsp.size()));
    repeat (3000) @(posedge core_clk);
    if (figure_wanted)
      report_symbol_time();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // CASE FILES
  task automatic load_cases();
    int fd;
    string text;
    string code;
    logic [DATA_W-1:0] word;
    int a;
    int c;
    int slots;
    real period;
    $readmemh("tests/cases/profiles.hex", profile_table);
    fd = $fopen({"tests/cases/", test_name, ".exp"}, "r");
    if (fd == 0) begin
      $display("ERROR: no expected results for run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    while ($fgets(text, fd)) begin
      if (text.len() < 2 || text.substr(0, 1) == "//")
        continue;
      void'($sscanf(text, "%s", code));
      case (code)
        "r": begin
          void'($sscanf(text, "%s %h", code, word));
          rsp_expected.push_back(word);
        end
        "p", "c": begin
          void'($sscanf(text, "%s %h", code, word));
          if (pkt_expected.size() % PACKET_BEATS == 0)
            pkt_cut.push_back(code == "c");
          pkt_expected.push_back(word);
        end
        "z": begin
          void'($sscanf(text, "%s %d %d %d", code, a, c, slots));
          check_rsp.push_back(a);
          check_pkt.push_back(c);
          check_cut.push_back(slots != 0);
        end
        "N": begin
          void'($sscanf(text, "%s %d", code, slots));
          if (slots != NUM_SLOTS)
            fail($sformatf("cases were generated for %0d slots, the design has %0d", slots, NUM_SLOTS));
        end
        default: fail({"bad expected line: ", text});
      endcase
    end
    $fclose(fd);
    packets_expected = pkt_expected.size() / PACKET_BEATS;
    stim_fd = $fopen({"tests/cases/", test_name, ".stim"}, "r");
    if (stim_fd == 0) begin
      $display("ERROR: no stimulus for run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    // settings at the head of the stimulus
    for (int k = 0; k < 4; k++) begin
      void'(read_line());
      case (command)
        "L": void'($sscanf(line_text, "%s %d", code, limit_us));
        "T": begin
          void'($sscanf(line_text, "%s %f", code, period));
          rx_period = period;
        end
        "I": begin
          void'($sscanf(line_text, "%s %d", code, a));
          ready_high_check = a != 0;
        end
        "N": begin
          void'($sscanf(line_text, "%s %d", code, slots));
          if (slots != NUM_SLOTS)
            fail($sformatf("stimulus was generated for %0d slots, the design has %0d", slots, NUM_SLOTS));
        end
        default: fail({"bad stimulus header: ", line_text});
      endcase
    end
    begin
      logic [11:0] state;
      state = 12'hBFF;
      for (int n = 0; n < 2048; n++) begin
        chips[n] = state[11];
        state = {state[10:0], state[11] ^ state[8] ^ state[7] ^ state[4]};
      end
    end
    $display("run %s: core %0.6f ns, rx %0.9f ns, %0d responses and %0d result packets expected",
             test_name, core_period, rx_period, rsp_expected.size(), packets_expected);
  endtask

  // CLOCKS
  // Values before each rising edge are taken here, so that no process
  // depends on its order against the design's flops in the edge's time step.
  logic              core_valid_pre = 1'b0;
  logic [DATA_W-1:0] core_data_pre = '0;
  logic              core_last_pre = 1'b0;
  logic              core_ready_pre = 1'b0;
  logic              rx_ready_pre = 1'b0;
  realtime           rx_edge_time = -1.0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      if (!core_clk) begin
        core_valid_pre = res_tvalid;
        core_data_pre = res_tdata;
        core_last_pre = res_tlast;
        core_ready_pre = res_tready;
        core_cycle++;
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_period * 0.37);
    forever begin
      #(rx_period / 2.0);
      if (!rx_clk) begin
        rx_ready_pre = ing_ready;
        rx_edge_time = $realtime;
      end
      rx_clk = ~rx_clk;
    end
  end

  // WATCHDOG
  initial begin
    wait (clocks_on);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // RESULT STREAM MONITOR
  logic [DATA_W-1:0] held_data;
  logic              held_last;
  bit                holding_beat = 1'b0;
  int                core_reset_cycles = 0;

  function automatic string beat_name(input int index);
    int group;
    if (index == 0)
      return "header";
    if (index == PACKET_BEATS - 1)
      return "trailer";
    group = (index - 1) / 5;
    if ((index - 1) % 5 == 4)
      return $sformatf("RxMER beat of group %0d", group);
    return $sformatf("pre-equalizer beat %0d of group %0d", (index - 1) % 5, group);
  endfunction

  task automatic take_result(input logic [DATA_W-1:0] data, input logic last);
    logic [DATA_W-1:0] expected;
    if (!in_packet) begin
      if (data[127:124] == KIND_RESPONSE) begin
        if (!last)
          fail("response beat without res_tlast");
        if (rsp_seen >= rsp_expected.size())
          fail($sformatf("unexpected response %h", data));
        else if (data !== rsp_expected[rsp_seen])
          fail($sformatf("response %0d: expected %h, got %h", rsp_seen, rsp_expected[rsp_seen], data));
        rsp_seen++;
        return;
      end
      if (data[127:124] != KIND_HEADER) begin
        fail($sformatf("beat %h starts no packet", data));
        return;
      end
      if (pkt_seen >= packets_expected) begin
        fail($sformatf("unexpected result packet with header %h", data));
        return;
      end
      in_packet = 1'b1;
      beat_index = 0;
      headers_seen++;
      // hold the stream right after an armed header
      if (headers_seen == freeze_header) begin
        ready_mode = 0;
        freeze_header = 0;
      end
    end
    expected = pkt_expected[pkt_seen * PACKET_BEATS + beat_index];
    if (data !== expected)
      fail($sformatf("result packet %0d, beat %0d (%s): expected %h, got %h", pkt_seen, beat_index,
                     beat_name(beat_index), expected, data));
    if (last != (beat_index == PACKET_BEATS - 1))
      fail($sformatf("result packet %0d, beat %0d: res_tlast is %b", pkt_seen, beat_index, last));
    beat_index++;
    if (last || beat_index == PACKET_BEATS) begin
      in_packet = 1'b0;
      pkt_seen++;
      packets_done++;
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // res_tvalid falls on the second core_clk edge of the reset
      if (core_reset_cycles > 1 && core_valid_pre)
        fail("res_tvalid high after the second core_clk edge of a core reset");
      core_reset_cycles = core_reset_cycles + 1;
      holding_beat = 1'b0;
    end else begin
      core_reset_cycles = 0;
      if (holding_beat && (!core_valid_pre || core_data_pre !== held_data || core_last_pre !== held_last))
        fail("result beat changed before it was taken");
      if (core_valid_pre && core_ready_pre)
        take_result(core_data_pre, core_last_pre);
      holding_beat = core_valid_pre && !core_ready_pre;
      held_data = core_data_pre;
      held_last = core_last_pre;
    end
  end

  // Checkpoint of the expected streams when a core reset hits.
  always @(negedge core_rst_n) begin
    if (powered_up) begin
      if (checkpoint >= check_rsp.size()) begin
        fail("core reset that the case does not expect");
      end else begin
        if (rsp_seen != check_rsp[checkpoint])
          fail($sformatf("%0d responses before core reset %0d, expected %0d", rsp_seen, checkpoint,
                         check_rsp[checkpoint]));
        if (packets_done != check_pkt[checkpoint])
          fail($sformatf("%0d result packets before core reset %0d, expected %0d", packets_done,
                         checkpoint, check_pkt[checkpoint]));
        // the packet that the reset may cut, whether it started or not
        if (in_packet && !check_cut[checkpoint])
          fail($sformatf("result packet %0d cut by the core reset", pkt_seen));
        if (check_cut[checkpoint]) begin
          if (pkt_seen >= packets_expected || !pkt_cut[pkt_seen])
            fail("case expects a cut result packet that it does not hold");
          pkt_seen++;
        end
        in_packet = 1'b0;
        checkpoint++;
      end
    end
  end

  // RES_TREADY
  always @(posedge core_rst_n or posedge rx_rst_n) begin
    if (powered_up)
      ready_toggle = 1'b1;
  end

  always @(posedge core_clk) begin
    logic next;
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (ready_lfsr[2:0] == 3'd0)
      ready_state <= !ready_state;
    case (ready_mode)
      0: next = 1'b0;
      1: next = 1'b1;
      default: next = ready_state;
    endcase
    // an access in the first cycle after a reset ends
    if (ready_toggle) begin
      next = !next;
      ready_toggle = 1'b0;
    end
    res_tready <= next;
  end

  // INGRESS MONITOR
  bit      ready_seen_high = 1'b0;

  always @(negedge rx_rst_n) begin
    rx_reset_fall = $realtime;
  end

  always @(negedge core_rst_n) begin
    core_reset_edges = 0;
  end

  always @(posedge rx_clk) begin
    if (!rx_rst_n && rx_ready_pre)
      fail("ing_ready high during rx_rst_n");
    if (!core_rst_n) begin
      if (core_reset_edges >= 3 && rx_ready_pre && powered_up)
        fail("ing_ready still high three rx_clk edges into a core reset");
      core_reset_edges++;
    end
    if (rx_ready_pre)
      ready_seen_high = 1'b1;
    if (ready_high_check && ready_seen_high && !rx_ready_pre)
      fail("ing_ready fell after initialization in the workload run");
    if (!rx_ready_pre)
      ready_low_count++;
  end

  // ing_ready changes on rx_clk edges only, or falls with rx_rst_n.
  always @(ing_ready) begin
    if (powered_up && $realtime - rx_edge_time > 0.0001 && !(!ing_ready && $realtime - rx_reset_fall < 0.0001))
      fail("ing_ready changed between rx_clk edges");
  end

  // SYMBOL TIME
  task automatic report_symbol_time();
    int first;
    int last;
    real average;
    int figure;
    first = 2;
    last = figure_symbols - 1;
    if (last - first < 4) begin
      fail("too few symbols for the symbol time");
      return;
    end
    for (int k = first + 1; k <= last; k++)
      if (ready_low_at_start[k] == ready_low_at_start[k - 1])
        fail($sformatf("receive FIFO not full during symbol %0d", k));
    average = real'(symbol_starts[last] - symbol_starts[first]) / real'(last - first);
    figure = int'(average + 0.999);
    $display("symbol time %0.2f core cycles over %0d symbols", average, last - first);
    $display("FIGURE symbol_cycles %0d", figure);
    if (figure > 520)
      fail($sformatf("symbol time %0d core cycles exceeds 520", figure));
  endtask

endmodule
