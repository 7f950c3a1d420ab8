// Table clearing after a core reset: writes zero to every context entry and mask word.
module pma_table_clear (
  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        context_clear,
  output logic        mask_clear,
  output logic [10:0] addr,
  output logic        done
);

  logic [10:0] addr_q;
  logic        done_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      addr_q <= '0;
      done_q <= 1'b0;
    end else if (!done_q) begin
      addr_q <= addr_q + 1'b1;
      done_q <= &addr_q;
    end
  end

  // The 256 mask words are cleared during the first 256 of the 2048 context writes.
  assign context_clear = !done_q;
  assign mask_clear = !done_q && addr_q[10:8] == 3'd0;
  assign addr = addr_q;
  assign done = done_q;

endmodule
