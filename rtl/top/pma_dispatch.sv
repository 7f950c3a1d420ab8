// Beat and result-step registers from the parser to the four slices.
module pma_dispatch
  import pma_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  // BEAT STREAM
  input  logic                       beat_valid,
  input  logic                       beat_null,
  input  logic [POS_W-1:0]           beat_pos,
  input  logic [DATA_W-1:0]          beat_data,
  input  logic [LANES-1:0]           beat_chip,
  input  logic [LANES-1:0]           beat_excl,

  // DECISION
  input  logic                       decision_accept,
  input  logic [SLOT_W-1:0]          decision_slot,
  input  logic                       decision_first,
  input  logic [SHIFT_W-1:0]         decision_shift,

  // RESULT STEPS
  input  logic                       step_valid,
  input  logic                       step_first,
  input  logic                       step_last,
  input  logic [POS_W-1:0]           step_pos,
  input  logic [SLOT_W-1:0]          pass_slot,
  input  logic [COUNT_W-1:0]         pass_count,
  input  logic [GAIN_W-1:0]          pass_gain,
  input  logic [SHIFT_W-1:0]         pass_shift,

  // TO THE SLICES, LANE K TO SLICE K
  output logic                       in_valid,
  output logic [LANES*SAMPLE_W-1:0]  in_i,
  output logic [LANES*SAMPLE_W-1:0]  in_q,
  output logic [LANES-1:0]           in_chip,
  output logic [LANES-1:0]           in_excl,
  output logic [POS_W-1:0]           in_pos,
  output logic [SLOT_W-1:0]          in_slot,
  output logic                       in_first,
  output logic [SHIFT_W-1:0]         in_shift,
  output logic                       ctl_valid,
  output logic                       ctl_first,
  output logic                       ctl_last,
  output logic [POS_W-1:0]           ctl_pos,
  output logic [SLOT_W-1:0]          ctl_slot,
  output logic [COUNT_W-1:0]         ctl_count,
  output logic [GAIN_W-1:0]          ctl_gain,
  output logic [SHIFT_W-1:0]         ctl_shift
);

  // RESET
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  // LANE SPLIT
  logic [LANES*SAMPLE_W-1:0] beat_i;
  logic [LANES*SAMPLE_W-1:0] beat_q;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beat_i[k*SAMPLE_W +: SAMPLE_W] = beat_data[k*2*SAMPLE_W+SAMPLE_W +: SAMPLE_W];
      beat_q[k*SAMPLE_W +: SAMPLE_W] = beat_data[k*2*SAMPLE_W +: SAMPLE_W];
    end
  end

  // DECISION STAGE
  logic                      beat_valid_q;
  logic [LANES*SAMPLE_W-1:0] beat_i_q;
  logic [LANES*SAMPLE_W-1:0] beat_q_q;
  logic [LANES-1:0]          beat_chip_q;
  logic [LANES-1:0]          beat_excl_q;
  logic [POS_W-1:0]          beat_pos_q;
  logic [SLOT_W-1:0]         beat_slot_q;
  logic                      beat_first_q;
  logic [SHIFT_W-1:0]        beat_shift_q;
  logic                      step_valid_q;
  logic                      step_first_q;
  logic                      step_last_q;
  logic [POS_W-1:0]          step_pos_q;
  logic [SLOT_W-1:0]         step_slot_q;
  logic [COUNT_W-1:0]        step_count_q;
  logic [GAIN_W-1:0]         step_gain_q;
  logic [SHIFT_W-1:0]        step_shift_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      beat_valid_q <= 1'b0;
      step_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid && !beat_null && decision_accept;
      step_valid_q <= step_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_i_q <= beat_i;
    beat_q_q <= beat_q;
    beat_chip_q <= beat_chip;
    beat_excl_q <= beat_excl;
    beat_pos_q <= beat_pos;
    beat_slot_q <= decision_slot;
    beat_first_q <= decision_first;
    beat_shift_q <= decision_shift;
    step_first_q <= step_first;
    step_last_q <= step_last;
    step_pos_q <= step_pos;
    step_slot_q <= pass_slot;
    step_count_q <= pass_count;
    step_gain_q <= pass_gain;
    step_shift_q <= pass_shift;
  end

  // REPEATER STAGE
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      in_valid <= 1'b0;
      ctl_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid_q;
      ctl_valid <= step_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    in_i <= beat_i_q;
    in_q <= beat_q_q;
    in_chip <= beat_chip_q;
    in_excl <= beat_excl_q;
    in_pos <= beat_pos_q;
    in_slot <= beat_slot_q;
    in_first <= beat_first_q;
    in_shift <= beat_shift_q;
    ctl_first <= step_first_q;
    ctl_last <= step_last_q;
    ctl_pos <= step_pos_q;
    ctl_slot <= step_slot_q;
    ctl_count <= step_count_q;
    ctl_gain <= step_gain_q;
    ctl_shift <= step_shift_q;
  end

endmodule
