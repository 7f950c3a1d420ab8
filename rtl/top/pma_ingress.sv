// Ingress registers: every ingress pin lands directly in an rx_clk flop.
module pma_ingress
  import pma_pkg::*;
(
  input  logic               rx_clk,

  // PINS
  input  logic               ing_valid,
  input  logic [DATA_W-1:0]  ing_data,
  input  logic [CHAN_W-1:0]  ing_chan,
  input  logic [MODEM_W-1:0] ing_modem,
  input  logic [POS_W-1:0]   ing_pos,
  input  logic [TYPE_W-1:0]  ing_type,
  input  logic               ing_ready,

  // CAPTURED BEAT
  output logic               take,
  output logic [DATA_W-1:0]  data,
  output logic [CHAN_W-1:0]  chan,
  output logic [MODEM_W-1:0] modem,
  output logic [POS_W-1:0]   pos,
  output logic [TYPE_W-1:0]  beat_type
);

  logic               valid_q;
  logic               ready_q;    // ing_ready as the sender saw it on this edge
  logic [DATA_W-1:0]  data_q;
  logic [CHAN_W-1:0]  chan_q;
  logic [MODEM_W-1:0] modem_q;
  logic [POS_W-1:0]   pos_q;
  logic [TYPE_W-1:0]  type_q;

  // No reset: ready_q follows ing_ready, which is low throughout a receive reset.
  always_ff @(posedge rx_clk) begin
    valid_q <= ing_valid;
    ready_q <= ing_ready;
    data_q <= ing_data;
    chan_q <= ing_chan;
    modem_q <= ing_modem;
    pos_q <= ing_pos;
    type_q <= ing_type;
  end

  assign take = valid_q && ready_q;
  assign data = data_q;
  assign chan = chan_q;
  assign modem = modem_q;
  assign pos = pos_q;
  assign beat_type = type_q;

endmodule
