// Leading-one normalization with the position of the leading one.
module pma_slice_normalize #(
  parameter int WIDTH = 39,
  parameter int EXP_W = 6
) (
  input  logic [WIDTH-1:0] value,
  output logic [EXP_W-1:0] exponent,  // position of the leading one
  output logic [WIDTH-1:0] mantissa,  // leading one at the top bit
  output logic             zero
);

  localparam int PAD_W = 1 << EXP_W;

  // LEADING ZEROS, BY A TREE OF PAIRS
  // Each node of a level covers 2^level bits and gives its leading zeros when it holds a one.
  logic [PAD_W-1:0] padded;
  logic [EXP_W-1:0] zeros;

  assign padded = {value, {(PAD_W - WIDTH){1'b0}}};

  for (genvar level = 1; level <= EXP_W; level++) begin : g_level
    localparam int NODES = PAD_W >> level;

    logic [NODES-1:0]            any_one;
    logic [NODES-1:0][level-1:0] count;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign any_one[node] = padded[2*node+1] || padded[2*node];
        assign count[node] = !padded[2*node+1];
      end else begin : g_join
        logic high_one;

        assign high_one = g_level[level-1].any_one[2*node+1];
        assign any_one[node] = high_one || g_level[level-1].any_one[2*node];
        assign count[node] = high_one ? {1'b0, g_level[level-1].count[2*node+1]}
                                      : {1'b1, g_level[level-1].count[2*node]};
      end
    end
  end

  assign zeros = g_level[EXP_W].count[0];

  // SHIFT
  assign mantissa = value << zeros;
  assign exponent = EXP_W'(WIDTH - 1) - zeros;
  assign zero = !g_level[EXP_W].any_one[0];

endmodule
