`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DEVICE
  // Functional inputs are left open: in shift the scan mux ignores every D pin.
  `SCAN_DUT dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
`ifdef SCAN_RX_CLOCK
    .rx_clk     (clock),
    .rx_rst_n   (1'b1),
`endif
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // shift clock, 100 MHz
  always #5 clock = ~clock;

  // CHAIN TABLE
  int chain_count;
  int in_bit [CHAINS];
  int out_bit [CHAINS];
  int flops [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int fields;
    int in_value;
    int out_value;
    int length;
    bit in_used [CHAINS];
    bit out_used [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    chain_count = 0;
    longest = 0;
    forever begin
      fields = $fscanf(file, "%d %d %d\n", in_value, out_value, length);
      if (fields != 3) break;
      if (chain_count == CHAINS) begin
        fail($sformatf("%s lists more than %0d chains", path, CHAINS));
      end
      if (in_value < 0 || in_value >= CHAINS || out_value < 0 || out_value >= CHAINS || length < 1) begin
        fail($sformatf("%s: chain %0d %0d %0d is out of range", path, in_value, out_value, length));
      end
      if (in_used[in_value] || out_used[out_value]) begin
        fail($sformatf("%s: scan_in[%0d] or scan_out[%0d] is listed twice", path, in_value, out_value));
      end
      in_used[in_value] = 1'b1;
      out_used[out_value] = 1'b1;
      in_bit[chain_count] = in_value;
      out_bit[chain_count] = out_value;
      flops[chain_count] = length;
      if (length > longest) longest = length;
      chain_count++;
    end
    $fclose(file);
    if (chain_count != CHAINS) begin
      fail($sformatf("%s lists %0d chains for %0d scan ports", path, chain_count, CHAINS));
    end
  endtask

  task automatic fail(string reason);
    $display("scan shift: %s", reason);
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  endtask

  // PATTERN
  // Three sections, each longer than the longest chain: a walking one that enters each chain in
  // its own cycle, an alternating pattern whose phase follows the chain, and a pseudo-random
  // stream of its own for every chain. Crossed or merged chains then differ in every section.
  int section;

  function automatic logic pattern(int chain, int step);
    logic [31:0] hash;
    if (step < section) begin
      return step == chain;
    end
    if (step < 2 * section) begin
      return logic'((step + chain) % 2);
    end
    hash = 32'(step) * 32'h9e3779b1 ^ 32'(chain) * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[16];
  endfunction

  // SHIFT AND COMPARE
  // Every SDFH drives its successor from QN, so a chain of an odd number of flops inverts. The
  // bit entered before rising edge k leaves scan_out after rising edge k + flops - 1.
  int steps;
  int cycles;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_step [CHAINS];
  logic [CHAINS-1:0] observed [$];

  function automatic string polarity(int inverted);
    return inverted != 0 ? "inverting" : "not inverting";
  endfunction

  function automatic logic expected(int chain, int step);
    return pattern(chain, step) ^ logic'(flops[chain] % 2);
  endfunction

  // A failed chain is matched against chains of other lengths and polarities, to name its fault.
  function automatic string diagnose(int chain);
    for (int length = 1; length + section <= cycles; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match;
        match = 1'b1;
        for (int step = 0; step < steps && step + length - 1 < cycles; step++) begin
          if (observed[step + length - 1][out_bit[chain]] !== (pattern(chain, step) ^ logic'(inverted))) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          return $sformatf("behaves as a chain of %0d flops, %s", length, polarity(inverted));
        end
      end
    end
    return $sformatf("matches no chain of up to %0d flops", cycles - section);
  endfunction

  initial begin
    int failed;
    int step;
    logic bit_value;

    read_chains();
    section = (longest > CHAINS ? longest : CHAINS) + 1;
    steps = 3 * section;
    cycles = steps + longest;
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits, %0d cycles", CHAINS, longest, steps, cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[in_bit[chain]] = pattern(chain, 0);
      first_step[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      @(negedge clock);
      observed.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        step = cycle - flops[chain] + 1;
        if (step >= 0 && step < steps) begin
          bit_value = scan_out[out_bit[chain]];
          if ($isunknown(bit_value)) begin
            unknowns[chain]++;
          end else if (bit_value !== expected(chain, step)) begin
            if (mismatches[chain] == 0) first_step[chain] = step;
            mismatches[chain]++;
          end
        end
        scan_in[in_bit[chain]] = cycle + 1 < steps ? pattern(chain, cycle + 1) : 1'b0;
      end
    end

    // REPORT
    failed = 0;
    $display("chain  scan_in  scan_out  flops  polarity       result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string line;
      line = $sformatf("%5d  %7d  %8d  %5d  %-13s  ", chain, in_bit[chain], out_bit[chain], flops[chain],
                       polarity(flops[chain] % 2));
      if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("%sPASS", line);
      end else begin
        failed++;
        $display("%sFAIL %0d mismatches, %0d unknown, first at pattern bit %0d; %s", line, mismatches[chain],
                 unknowns[chain], first_step[chain], diagnose(chain));
      end
    end

    if (failed != 0) begin
      fail($sformatf("%0d of %0d chains failed", failed, CHAINS));
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
