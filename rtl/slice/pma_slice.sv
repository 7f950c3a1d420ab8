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

endmodule
