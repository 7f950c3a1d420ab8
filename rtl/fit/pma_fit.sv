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

endmodule
