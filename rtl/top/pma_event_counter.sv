// Saturating 32-bit event counter, sliced in bytes so that no carry ripples across the word.
module pma_event_counter #(
  parameter int ADD_W
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [ADD_W-1:0] add,
  output logic [31:0]      count
);

  localparam int BYTES = 4;

  logic [BYTES-1:1] full_q;     // upper byte is all ones
  logic [8:0]       low_sum;
  logic [BYTES-1:1] carry;
  logic             saturate;
  logic [31:8]      count_up;
  logic [BYTES-1:1] full_up;
  logic [31:0]      count_next;
  logic [BYTES-1:1] full_next;

  assign low_sum = {1'b0, count[7:0]} + 9'(add);
  assign saturate = low_sum[8] && (&full_q);

  always_comb begin
    logic ripple;
    ripple = low_sum[8];
    for (int k = 1; k < BYTES; k++) begin
      carry[k] = ripple;
      ripple = ripple && full_q[k];
    end
  end

  // The upper bytes and their flags are formed beside the carry and selected
  // by it, which keeps the carry off the incrementers.
  always_comb begin
    count_next[7:0] = saturate ? 8'hFF : low_sum[7:0];
    for (int k = 1; k < BYTES; k++) begin
      count_up[8*k +: 8] = count[8*k +: 8] + 8'd1;
      full_up[k] = (count[8*k +: 8] == 8'hFE);
      count_next[8*k +: 8] = saturate ? 8'hFF : (carry[k] ? count_up[8*k +: 8] : count[8*k +: 8]);
      full_next[k] = saturate || (carry[k] ? full_up[k] : full_q[k]);
    end
  end

  // A clear starts again from this cycle's increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      full_q <= '0;
    end else if (clear) begin
      count <= 32'(add);
      full_q <= '0;
    end else begin
      count <= count_next;
      full_q <= full_next;
    end
  end

endmodule
