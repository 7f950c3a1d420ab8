// Shared sizes, field positions and codes of the probe analyzer.
package pma_pkg;

  // SIZING
  localparam int NUM_SLOTS = 6;
  localparam int SLOT_W = 4;

  // INGRESS
  localparam int LANES = 4;
  localparam int BEATS = 512;
  localparam int POS_W = 9;
  localparam int CHAN_W = 5;
  localparam int MODEM_W = 11;
  localparam int TYPE_W = 3;
  localparam int SAMPLE_W = 16;
  localparam int DATA_W = 128;
  localparam int BEAT_W = DATA_W + CHAN_W + MODEM_W + POS_W + TYPE_W;

  localparam logic [TYPE_W-1:0] TYPE_PROBE = 3'd0;
  localparam logic [TYPE_W-1:0] TYPE_CONTEXT = 3'd1;
  localparam logic [TYPE_W-1:0] TYPE_MASK = 3'd2;
  localparam logic [TYPE_W-1:0] TYPE_STATUS = 3'd3;

  // MEASUREMENT
  localparam int COUNT_W = 5;
  localparam int GAIN_W = 16;
  localparam int SHIFT_W = 4;
  localparam int TAG_W = 8;
  localparam int MIN_PROBES = 2;
  localparam int MAX_PROBES = 16;
  localparam int MAX_SHIFT = 11;

  // ACCUMULATOR WORD
  localparam int SUM_W = 20;
  localparam int POW_W = 24;
  localparam int ACC_W = 2 * SUM_W + POW_W;

  // RESULTS
  localparam int MER_W = 8;
  localparam int PEQ_W = 16;
  localparam int FIT_W = 24;
  localparam int FIT_COUNT_W = 12;
  localparam logic [MER_W-1:0] MER_TOP = 8'd254;
  localparam logic [MER_W-1:0] MER_EXCLUDED = 8'd255;
  localparam logic [PEQ_W-1:0] PEQ_EXCLUDED = 16'h8000;

  localparam logic [3:0] KIND_HEADER = 4'hA;
  localparam logic [3:0] KIND_RESPONSE = 4'hC;
  localparam logic [3:0] KIND_TRAILER = 4'hE;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_ABORTED = 4'd1;
  localparam logic [3:0] STATUS_COMPLETING = 4'd2;
  localparam logic [3:0] STATUS_BAD_COUNT = 4'd3;
  localparam logic [3:0] STATUS_BAD_SLOT = 4'd4;
  localparam logic [3:0] STATUS_BAD_FRAME = 4'd5;

  localparam logic [1:0] FIT_OK = 2'd0;
  localparam logic [1:0] FIT_TOO_FEW = 2'd1;

  // SCAN
  localparam int SLICE_CHAINS = 4;
  localparam int FIT_CHAINS = 6;
  localparam int TOP_CORE_CHAINS = 8;
  localparam int TOP_RX_CHAINS = 3;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_RX_CHAINS;
  localparam int SCAN_CHAINS = 4 * SLICE_CHAINS + FIT_CHAINS + TOP_CHAINS;

endpackage
