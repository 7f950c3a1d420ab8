// Flop storage with one clock gate per entry and a read multiplexer.
module pma_gated_buffer #(
  parameter int DEPTH,
  parameter int WIDTH
)
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     write_valid,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [DEPTH-1:0]         read_select,   // one-hot
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data_q;

    pma_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_addr == $clog2(DEPTH)'(e))),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= write_data;
    end

    assign entry[e] = data_q;
  end

  // Read as an AND-OR of one-hot selected entries, which maps to far fewer
  // cells than a tree of 2:1 multiplexers and needs no address decode.
  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | (entry[e] & {WIDTH{read_select[e]}});
    end
  end

endmodule
