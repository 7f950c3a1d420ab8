// Phase and log-magnitude fit of group delay and tilt over one result pass.
module pma_fit
  import pma_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  // ESTIMATES, FOUR ADJACENT SUBCARRIERS PER STEP
  input  logic                       est_valid,
  input  logic                       est_first,
  input  logic                       est_last,
  input  logic [LANES-1:0]           est_incl,
  input  logic [LANES*SAMPLE_W-1:0]  est_re,
  input  logic [LANES*SAMPLE_W-1:0]  est_im,

  // FIT RESULT
  output logic                       fit_valid,
  output logic [1:0]                 fit_status,
  output logic [FIT_COUNT_W-1:0]     fit_count,
  output logic [FIT_W-1:0]           fit_delay,
  output logic [FIT_W-1:0]           fit_phase,
  output logic [FIT_W-1:0]           fit_tilt,
  output logic [FIT_W-1:0]           fit_level,

  // TEST
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [FIT_CHAINS-1:0]      scan_in,
  output logic [FIT_CHAINS-1:0]      scan_out
);

  localparam int STAGES = 27;            // flag stages that the units read
  localparam int LEVEL_W = 19;
  localparam int UNWRAPPED_W = 27;

  // RESET
  // core_rst_n is registered once here, and this flop is the synchronous
  // reset of every flop in the partition that has a reset.
  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // PORT REGISTERS
  // No reset here. A step is taken in any cycle in which core_rst_n is high,
  // including the first one after it rises, and a step that arrives while it
  // is low is dropped at stage 1 and by the pass state.
  logic                      step_valid_q;
  logic                      step_first_q;
  logic                      step_last_q;
  logic [LANES-1:0]          step_incl_q;
  logic [LANES*SAMPLE_W-1:0] step_re_q;
  logic [LANES*SAMPLE_W-1:0] step_im_q;

  always_ff @(posedge core_clk) begin
    step_valid_q <= est_valid;
    step_first_q <= est_first;
    step_last_q <= est_last;
    step_incl_q <= est_incl;
    step_re_q <= est_re;
    step_im_q <= est_im;
  end

  // PASS STATE
  logic pass_open_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      pass_open_q <= 1'b0;
    end else if (step_valid_q && step_last_q) begin
      pass_open_q <= 1'b0;
    end else if (step_valid_q && step_first_q) begin
      pass_open_q <= 1'b1;
    end
  end

  // CLOCK GATE
  // The datapath clock runs through a pass, its drain and its solve. It also
  // runs in reset, so that the synchronous reset reaches the gated flops.
  logic pipe_busy;
  logic solver_busy;
  logic clock_enable;
  logic datapath_clk;

  assign clock_enable = !reset_n_q || step_valid_q || pass_open_q || pipe_busy || solver_busy;

  pma_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // STEP FLAGS
  // first and last are qualified with valid at stage 1, and incl is zero
  // in a bubble, so no unit needs valid to ignore a bubble.
  logic [STAGES:1]   valid_q;
  logic [STAGES-1:1] first_q;
  logic [STAGES:1]   last_q;
  logic [LANES-1:0] incl_q [1:21];

  always_ff @(posedge datapath_clk) begin
    if (!reset_n_q) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], step_valid_q};
      first_q <= {first_q[STAGES-2:1], step_valid_q && step_first_q};
      last_q <= {last_q[STAGES-1:1], step_valid_q && step_last_q};
    end
  end

  always_ff @(posedge datapath_clk) begin
    incl_q[1] <= step_valid_q ? step_incl_q : '0;
    for (int s = 2; s <= 21; s++) begin
      incl_q[s] <= incl_q[s-1];
    end
  end

  assign pipe_busy = |valid_q;

  // LANES
  logic [LANES*16-1:0]      phase;
  logic [LANES*LEVEL_W-1:0] level;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [17:0] magnitude;
    logic [3:0]  shift;
    logic [15:1] turn;
    logic        swap;
    logic        negative_re;
    logic        negative_im;
    logic        zero;

    pma_fit_cordic u_cordic (
      .clk         (datapath_clk),
      .re          (step_re_q[SAMPLE_W*k +: SAMPLE_W]),
      .im          (step_im_q[SAMPLE_W*k +: SAMPLE_W]),
      .magnitude   (magnitude),
      .shift       (shift),
      .turn        (turn),
      .swap        (swap),
      .negative_re (negative_re),
      .negative_im (negative_im),
      .zero        (zero)
    );

    pma_fit_log u_log (
      .clk       (datapath_clk),
      .magnitude (magnitude),
      .shift     (shift),
      .level     (level[LEVEL_W*k +: LEVEL_W])
    );

    pma_fit_angle u_angle (
      .clk         (datapath_clk),
      .turn        (turn),
      .swap        (swap),
      .negative_re (negative_re),
      .negative_im (negative_im),
      .zero        (zero),
      .phase       (phase[16*k +: 16])
    );
  end

  // UNWRAP
  logic [LANES*UNWRAPPED_W-1:0] unwrapped;

  pma_fit_unwrap u_unwrap (
    .clk        (datapath_clk),
    .first      (first_q[18]),
    .incl       (incl_q[18]),
    .phase      (phase),
    .late_first (first_q[21]),
    .late_incl  (incl_q[21]),
    .unwrapped  (unwrapped)
  );

  // SUMS
  logic [11:0]        count;
  logic [20:0]        sum_x;
  logic [31:0]        sum_xx;
  logic [29:0]        sum_level;
  logic [39:0]        sum_x_level;
  logic signed [37:0] sum_phase;
  logic signed [47:0] sum_x_phase;

  pma_fit_sums u_sums (
    .clk         (datapath_clk),
    .reset_n     (reset_n_q),
    .valid       (valid_q[25:15]),
    .first       (first_q[26:15]),
    .last        (last_q[27:15]),
    .level_incl  (incl_q[15]),
    .level       (level),
    .phase       (unwrapped),
    .count       (count),
    .sum_x       (sum_x),
    .sum_xx      (sum_xx),
    .sum_level   (sum_level),
    .sum_x_level (sum_x_level),
    .sum_phase   (sum_phase),
    .sum_x_phase (sum_x_phase)
  );

  // SOLVER
  pma_fit_solver u_solver (
    .clk         (datapath_clk),
    .reset_n     (reset_n_q),
    .start       (last_q[27]),
    .count       (count),
    .sum_x       (sum_x),
    .sum_xx      (sum_xx),
    .sum_level   (sum_level),
    .sum_x_level (sum_x_level),
    .sum_phase   (sum_phase),
    .sum_x_phase (sum_x_phase),
    .busy        (solver_busy),
    .fit_valid   (fit_valid),
    .fit_status  (fit_status),
    .fit_count   (fit_count),
    .fit_delay   (fit_delay),
    .fit_phase   (fit_phase),
    .fit_tilt    (fit_tilt),
    .fit_level   (fit_level)
  );

  // TEST
  // The chains are stitched after synthesis. test_mode is not needed,
  // because the only reset is synchronous and the clock gate takes scan_en.
  assign scan_out = '0;

  // INTERFACE CHECKS
  // Registers power up at any value, so the checks start with the first reset.
  logic checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!reset_n_q) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && reset_n_q && step_valid_q) begin
      assert (!(step_first_q && pass_open_q))
        else $error("pma_fit: est_first inside a pass");
      assert (step_first_q || pass_open_q)
        else $error("pma_fit: a step outside a pass");
    end
  end

endmodule
