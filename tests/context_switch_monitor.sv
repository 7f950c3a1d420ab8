module pma_switch_monitor
  import pma_pkg::*;
#(
  parameter int BOUND = 8,
  parameter int SLICES = 4
) (
  input logic                      core_clk,
  input logic                      rst_n,

  // RECEIVE FIFO HEAD
  input logic                      pop,
  input logic [TYPE_W-1:0]         head_type,
  input logic [POS_W-1:0]          head_pos,

  // DISPATCH INPUTS
  input logic                      beat_valid,
  input logic                      beat_null,
  input logic [POS_W-1:0]          beat_pos,
  input logic                      decision_accept,
  input logic [SLOT_W-1:0]         decision_slot,
  input logic                      decision_first,
  input logic [SHIFT_W-1:0]        decision_shift,

  // SLICE INPUT PORTS, SLICE K IN FIELD K
  input logic [SLICES-1:0]         slice_valid,
  input logic [SLICES*POS_W-1:0]   slice_pos,
  input logic [SLICES*SLOT_W-1:0]  slice_slot,
  input logic [SLICES-1:0]         slice_first,
  input logic [SLICES*SHIFT_W-1:0] slice_shift
);

  typedef struct packed {
    logic [31:0]        number;
    logic [31:0]        pop_cycle;
    logic [31:0]        select_cycle;    // latest slice to see the slot select so far
    logic [SLOT_W-1:0]  slot;
    logic               first;
    logic [SHIFT_W-1:0] shift;
    logic [SLICES-1:0]  beat_seen;
    logic [SLICES-1:0]  select_seen;
  } symbol_t;

  // MONITOR STATE
  int      cycle = 0;
  int      popped = 0;
  int      measured = 0;
  int      dropped = 0;
  int      longest = -1;
  int      settle = 0;                   // cycles after a reset in which stale beats are ignored
  int      undecided[$];                 // pop cycles of symbols not yet at the dispatch unit
  int      undecided_number[$];
  symbol_t in_flight[$];

  function automatic string slice_list(input logic [SLICES-1:0] seen);
    string text;
    text = "";
    for (int k = 0; k < SLICES; k++)
      if (!seen[k])
        text = {text, $sformatf(" %0d", k)};
    return text;
  endfunction

  always @(posedge core_clk) begin
    symbol_t entry;
    int found;
    cycle++;

    if (!rst_n) begin
      undecided.delete();
      undecided_number.delete();
      in_flight.delete();
      settle = BOUND + 2;
    end else begin
      if (settle > 0)
        settle--;

      // FIRST BEAT LEAVES THE RECEIVE FIFO, CYCLE 0
      if (pop && head_type == TYPE_PROBE && head_pos == '0) begin
        popped++;
        undecided.push_back(cycle);
        undecided_number.push_back(popped);
      end

      // SLOT DECISION AT THE DISPATCH UNIT
      if (beat_valid && !beat_null && beat_pos == '0) begin
        if (undecided.size() == 0) begin
          if (settle == 0)
            $error("context switch: first beat at the dispatch unit in core cycle %0d without a pop", cycle);
        end else begin
          entry = '0;
          entry.pop_cycle = undecided.pop_front();
          entry.number = undecided_number.pop_front();
          entry.slot = decision_slot;
          entry.first = decision_first;
          entry.shift = decision_shift;
          if (decision_accept)
            in_flight.push_back(entry);
          else
            dropped++;
        end
      end

      // FIRST BEAT AND SLOT SELECT AT EACH SLICE
      // The slot select counts from the cycle in which the slice sees the slot and flags
      // of its symbol, at or after the first beat, so a select that lags its beat is measured.
      for (int k = 0; k < SLICES; k++) begin
        if (slice_valid[k] && slice_pos[k*POS_W +: POS_W] == '0) begin
          found = -1;
          foreach (in_flight[n])
            if (found < 0 && !in_flight[n].beat_seen[k])
              found = n;
          if (found >= 0)
            in_flight[found].beat_seen[k] = 1'b1;
          else if (settle == 0)
            $error("context switch: first beat at slice %0d in core cycle %0d with no symbol in flight", k, cycle);
        end
        found = -1;
        foreach (in_flight[n])
          if (found < 0 && in_flight[n].beat_seen[k] && !in_flight[n].select_seen[k])
            found = n;
        if (found >= 0
            && slice_slot[k*SLOT_W +: SLOT_W] == in_flight[found].slot
            && slice_first[k] == in_flight[found].first
            && slice_shift[k*SHIFT_W +: SHIFT_W] == in_flight[found].shift) begin
          in_flight[found].select_seen[k] = 1'b1;
          in_flight[found].select_cycle = cycle;
        end
      end

      // MEASURED SYMBOLS
      while (in_flight.size() > 0 && &in_flight[0].select_seen) begin
        entry = in_flight.pop_front();
        measured++;
        if (int'(entry.select_cycle - entry.pop_cycle) > longest)
          longest = int'(entry.select_cycle - entry.pop_cycle);
        if (entry.select_cycle - entry.pop_cycle > BOUND)
          $error("context switch of symbol %0d took %0d cycles, bound %0d", entry.number,
                 entry.select_cycle - entry.pop_cycle, BOUND);
      end

      // BOUND
      if (undecided.size() > 0 && cycle - undecided[0] > BOUND)
        $error("context switch of symbol %0d exceeds %0d cycles: popped in core cycle %0d, no slot decision yet",
               undecided_number[0], BOUND, undecided[0]);
      if (in_flight.size() > 0 && cycle - int'(in_flight[0].pop_cycle) > BOUND)
        $error("context switch of symbol %0d exceeds %0d cycles: popped in core cycle %0d, slot select not at slice%s",
               in_flight[0].number, BOUND, in_flight[0].pop_cycle, slice_list(in_flight[0].select_seen));
    end
  end

  final begin
    $display("context switch max %0d cycles over %0d symbols, %0d of %0d popped were dropped", longest,
             measured, dropped, popped);
    if (popped > 0 && measured == 0)
      $error("context switch: %0d symbols popped and none measured at the slices", popped);
  end

endmodule

bind pma_top pma_switch_monitor u_switch_monitor (
  .core_clk        (core_clk),
  .rst_n           (core_rst_sync_n),
  .pop             (u_front.pop),
  .head_type       (u_front.head_type),
  .head_pos        (u_front.head_pos),
  .beat_valid      (u_dispatch.beat_valid),
  .beat_null       (u_dispatch.beat_null),
  .beat_pos        (u_dispatch.beat_pos),
  .decision_accept (u_dispatch.decision_accept),
  .decision_slot   (u_dispatch.decision_slot),
  .decision_first  (u_dispatch.decision_first),
  .decision_shift  (u_dispatch.decision_shift),
  .slice_valid     ({u_slice3.in_valid, u_slice2.in_valid, u_slice1.in_valid, u_slice0.in_valid}),
  .slice_pos       ({u_slice3.in_pos, u_slice2.in_pos, u_slice1.in_pos, u_slice0.in_pos}),
  .slice_slot      ({u_slice3.in_slot, u_slice2.in_slot, u_slice1.in_slot, u_slice0.in_slot}),
  .slice_first     ({u_slice3.in_first, u_slice2.in_first, u_slice1.in_first, u_slice0.in_first}),
  .slice_shift     ({u_slice3.in_shift, u_slice2.in_shift, u_slice1.in_shift, u_slice0.in_shift})
);
