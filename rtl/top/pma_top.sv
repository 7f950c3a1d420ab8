// Upstream OFDMA probe analyzer: RxMER and pre-equalizer engine for 32 channels.
module pma_top
  import pma_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rx_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_rst_n,

  // INGRESS
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [DATA_W-1:0]      ing_data,
  input  logic [CHAN_W-1:0]      ing_chan,
  input  logic [MODEM_W-1:0]     ing_modem,
  input  logic [POS_W-1:0]       ing_pos,
  input  logic [TYPE_W-1:0]      ing_type,

  // RESULT STREAM
  output logic [DATA_W-1:0]      res_tdata,
  output logic                   res_tvalid,
  output logic                   res_tlast,
  input  logic                   res_tready,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
