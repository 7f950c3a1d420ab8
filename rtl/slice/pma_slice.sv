// One lane of four: accumulates every fourth subcarrier and computes its results.
module pma_slice
  import pma_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // DISPATCH
  input  logic                    in_valid,
  input  logic [SAMPLE_W-1:0]     in_i,
  input  logic [SAMPLE_W-1:0]     in_q,
  input  logic                    in_chip,
  input  logic                    in_excl,
  input  logic [POS_W-1:0]        in_pos,
  input  logic [SLOT_W-1:0]       in_slot,
  input  logic                    in_first,
  input  logic [SHIFT_W-1:0]      in_shift,

  // RESULT PASS CONTROL
  input  logic                    ctl_valid,
  input  logic                    ctl_first,
  input  logic                    ctl_last,
  input  logic [POS_W-1:0]        ctl_pos,
  input  logic [SLOT_W-1:0]       ctl_slot,
  input  logic [COUNT_W-1:0]      ctl_count,
  input  logic [GAIN_W-1:0]       ctl_gain,
  input  logic [SHIFT_W-1:0]      ctl_shift,

  // RESULTS TO THE FORMATTER
  output logic                    res_valid,
  output logic                    res_first,
  output logic                    res_last,
  output logic                    res_incl,
  output logic                    res_sat,
  output logic [MER_W-1:0]        res_mer,
  output logic [PEQ_W-1:0]        res_peq_i,
  output logic [PEQ_W-1:0]        res_peq_q,

  // ESTIMATES TO THE FIT ENGINE
  output logic                    est_valid,
  output logic                    est_first,
  output logic                    est_last,
  output logic                    est_incl,
  output logic [SAMPLE_W-1:0]     est_re,
  output logic [SAMPLE_W-1:0]     est_im,

  // TEST
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int WORD_W = 2 * ACC_W;
  localparam int ADDR_W = POS_W - 1;

  // RESET
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  // ACCUMULATION
  logic                 accum_ce;
  logic                 accum_we;
  logic [ADDR_W-1:0]    accum_addr;
  logic [SLOT_W-1:0]    accum_slot;
  logic [WORD_W-1:0]    accum_wdata;
  logic                 accum_capture;
  logic [NUM_SLOTS-1:0] accum_select;
  logic [WORD_W-1:0]    accum_word;

  pma_slice_accum u_accum (
    .clk            (core_clk),
    .rst_n          (rst_n_q),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_chip        (in_chip),
    .in_excl        (in_excl),
    .in_pos         (in_pos),
    .in_slot        (in_slot),
    .in_first       (in_first),
    .in_shift       (in_shift),
    .mem_ce         (accum_ce),
    .mem_we         (accum_we),
    .mem_addr       (accum_addr),
    .mem_slot       (accum_slot),
    .mem_wdata      (accum_wdata),
    .capture        (accum_capture),
    .capture_select (accum_select),
    .old_word       (accum_word)
  );

  // RESULT PASS
  logic                 result_ce;
  logic [ADDR_W-1:0]    result_addr;
  logic [SLOT_W-1:0]    result_slot;
  logic                 result_capture;
  logic [NUM_SLOTS-1:0] result_select;
  logic [WORD_W-1:0]    result_word;

  pma_slice_result u_result (
    .clk            (core_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .ctl_valid      (ctl_valid),
    .ctl_first      (ctl_first),
    .ctl_last       (ctl_last),
    .ctl_pos        (ctl_pos),
    .ctl_slot       (ctl_slot),
    .ctl_count      (ctl_count),
    .ctl_gain       (ctl_gain),
    .ctl_shift      (ctl_shift),
    .mem_ce         (result_ce),
    .mem_addr       (result_addr),
    .mem_slot       (result_slot),
    .capture        (result_capture),
    .capture_select (result_select),
    .word           (result_word),
    .res_valid      (res_valid),
    .res_first      (res_first),
    .res_last       (res_last),
    .res_incl       (res_incl),
    .res_sat        (res_sat),
    .res_mer        (res_mer),
    .res_peq_i      (res_peq_i),
    .res_peq_q      (res_peq_q),
    .est_valid      (est_valid),
    .est_first      (est_first),
    .est_last       (est_last),
    .est_incl       (est_incl),
    .est_re         (est_re),
    .est_im         (est_im)
  );

  // SLOT MACROS
  // Each macro serves accumulation or the result pass, whichever selects its slot.
  logic [NUM_SLOTS-1:0]             accum_hit;
  logic [NUM_SLOTS-1:0]             result_hit;
  logic [NUM_SLOTS-1:0][WORD_W-1:0] rdata;

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_slot
    logic              ce;
    logic              we;
    logic [ADDR_W-1:0] addr;

    assign accum_hit[k] = accum_ce && (accum_slot == SLOT_W'(k));
    assign result_hit[k] = result_ce && (result_slot == SLOT_W'(k));
    assign ce = accum_hit[k] || result_hit[k];
    assign we = accum_hit[k] && accum_we;
    assign addr = accum_hit[k] ? accum_addr : result_addr;

    pma_sram_256x128 u_sram (
      .clk   (core_clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (accum_wdata),
      .rdata (rdata[k])
    );
  end

  // Registers power up at any value, so the checks start with the first reset.
  logic checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n_q) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (checks_armed && rst_n_q) begin
      assert ((accum_hit & result_hit) == '0)
        else $error("accumulation and result pass on one slot macro");
    end
  end

  // BANK READS
  pma_slice_read_port u_accum_read (
    .clk     (core_clk),
    .scan_en (scan_en),
    .capture (accum_capture),
    .select  (accum_select),
    .rdata   (rdata),
    .word_q  (accum_word)
  );

  pma_slice_read_port u_result_read (
    .clk     (core_clk),
    .scan_en (scan_en),
    .capture (result_capture),
    .select  (result_select),
    .rdata   (rdata),
    .word_q  (result_word)
  );

  // TEST
  // The flow stitches the chains, and the clock gates take scan_en as test enable.
  assign scan_out = '0;

endmodule
