`timescale 1ns / 1ps

module x_check_tb;
  import pma_pkg::*;

  logic                   core_clk = 1'b0;
  logic                   rx_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   rx_rst_n = 1'b0;
  logic                   ing_valid = 1'b0;
  logic                   ing_ready;
  logic [DATA_W-1:0]      ing_data = '0;
  logic [CHAN_W-1:0]      ing_chan = '0;
  logic [MODEM_W-1:0]     ing_modem = '0;
  logic [POS_W-1:0]       ing_pos = '0;
  logic [TYPE_W-1:0]      ing_type = '0;
  logic [DATA_W-1:0]      res_tdata;
  logic                   res_tvalid;
  logic                   res_tlast;
  logic                   res_tready = 1'b0;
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  always #0.49 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #0.6103515625 rx_clk = ~rx_clk;
  end

  // CHECKS
  integer unknown = 0;
  integer responses = 0;
  integer core_checked = 0;
  integer rx_checked = 0;
  bit     core_armed = 1'b0;
  bit     rx_armed = 1'b0;

  // Each domain is judged from its third edge after its reset was asserted.
  integer core_edges = 0;
  integer rx_edges = 0;

  always @(posedge core_clk) begin
    if (core_edges < 3)
      core_edges = core_edges + 1;
    else
      core_armed = 1'b1;
  end

  always @(posedge rx_clk) begin
    if (rx_edges < 3)
      rx_edges = rx_edges + 1;
    else
      rx_armed = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checked = core_checked + 1;
      if ((res_tvalid !== 1'b0 && res_tvalid !== 1'b1) || (res_tlast !== 1'b0 && res_tlast !== 1'b1)) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("unknown at %0.3f ns: res_tvalid %b, res_tlast %b", $realtime, res_tvalid, res_tlast);
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_armed && res_tvalid === 1'b1 && res_tready === 1'b1 && res_tdata[127:124] === 4'hC)
      responses = responses + 1;
  end

  always @(negedge rx_clk) begin
    if (rx_armed) begin
      rx_checked = rx_checked + 1;
      if (ing_ready !== 1'b0 && ing_ready !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("unknown at %0.3f ns: ing_ready %b", $realtime, ing_ready);
      end
    end
  end

  // res_tready pattern, applied between core edges
  integer pattern = 0;
  always @(negedge core_clk) begin
    pattern = pattern + 1;
    res_tready <= (pattern % 7) != 3;
  end

  // STIMULUS
  task send(input [2:0] kind, input [10:0] modem, input [8:0] pos, input [127:0] data);
    begin
      @(negedge rx_clk);
      ing_valid = 1'b1;
      ing_type = kind;
      ing_chan = 5'd3;
      ing_modem = modem;
      ing_pos = pos;
      ing_data = data;
      @(posedge rx_clk);
      while (ing_ready !== 1'b1)
        @(posedge rx_clk);
      @(negedge rx_clk);
      ing_valid = 1'b0;
    end
  endtask

  task wait_ready;
    integer waited;
    begin
      waited = 0;
      while (ing_ready !== 1'b1 && waited < 20000) begin
        @(posedge rx_clk);
        waited = waited + 1;
      end
      if (ing_ready !== 1'b1) begin
        $display("ing_ready did not rise after reset");
        unknown = unknown + 1;
      end
    end
  endtask

  integer phase_start = 0;

  task configuration;
    begin
      phase_start = responses;
      send(TYPE_STATUS, 11'd0, 9'd1, 128'd0);
      send(TYPE_CONTEXT, 11'd5, 9'd2, 128'h2F_8C45);
      send(TYPE_MASK, 11'd2, 9'd3, {8{16'hA5C3}});
      send(TYPE_MASK, 11'd2, 9'h103, {8{16'h0FF0}});
      send(TYPE_STATUS, 11'd0, 9'd4, 128'd1);
      repeat (200) @(posedge core_clk);
      if (responses - phase_start < 3) begin
        $display("only %0d responses after reset", responses - phase_start);
        unknown = unknown + 1;
      end
    end
  endtask

  initial begin
    repeat (20) @(posedge core_clk);
    #0.2 rx_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    wait_ready;
    configuration;

    // core reset alone
    #0.21 core_rst_n = 1'b0;
    repeat (30) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    wait_ready;
    configuration;

    // receive reset alone
    #0.17 rx_rst_n = 1'b0;
    repeat (30) @(posedge rx_clk);
    #0.2 rx_rst_n = 1'b1;
    wait_ready;
    configuration;
    $display("%0d core and %0d rx edges checked, %0d responses", core_checked, rx_checked, responses);
    if (unknown == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL: %0d unknown or missing", unknown);
    $finish;
  end

endmodule
