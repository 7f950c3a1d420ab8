// Probe accumulation: each pair of beats reads its word, adds both positions and writes it back.
module pma_slice_accum
  import pma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // DISPATCH
  input  logic                    in_valid,
  input  logic [SAMPLE_W-1:0]     in_i,
  input  logic [SAMPLE_W-1:0]     in_q,
  input  logic                    in_chip,
  input  logic                    in_excl,
  input  logic [POS_W-1:0]        in_pos,
  input  logic [SLOT_W-1:0]       in_slot,
  input  logic                    in_first,
  input  logic [SHIFT_W-1:0]      in_shift,

  // SLOT MACRO ACCESS
  output logic                    mem_ce,
  output logic                    mem_we,
  output logic [POS_W-2:0]        mem_addr,
  output logic [SLOT_W-1:0]       mem_slot,
  output logic [2*ACC_W-1:0]      mem_wdata,
  output logic                    capture,         // a word was read in the previous cycle
  output logic [NUM_SLOTS-1:0]    capture_select,
  input  logic [2*ACC_W-1:0]      old_word
);

  localparam logic signed [SAMPLE_W-1:0] FULL_NEGATIVE = 16'sh8000;

  // INPUT REGISTERS
  logic                       beat_valid;
  logic signed [SAMPLE_W-1:0] beat_i;
  logic signed [SAMPLE_W-1:0] beat_q;
  logic                       beat_chip;
  logic                       beat_excl;
  logic [POS_W-1:0]           beat_pos;
  logic [SLOT_W-1:0]          beat_slot;
  logic                       beat_first;
  logic [SHIFT_W-1:0]         beat_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_i <= in_i;
    beat_q <= in_q;
    beat_chip <= in_chip;
    beat_excl <= in_excl;
    beat_pos <= in_pos;
    beat_slot <= in_slot;
    beat_first <= in_first;
    beat_shift <= in_shift;
  end

  // CLIP
  logic signed [SAMPLE_W-1:0] clipped_i;
  logic signed [SAMPLE_W-1:0] clipped_q;

  assign clipped_i = (beat_i == FULL_NEGATIVE) ? -16'sd32767 : beat_i;
  assign clipped_q = (beat_q == FULL_NEGATIVE) ? -16'sd32767 : beat_q;

  // STAGE 1: PARTIAL SQUARES
  // Each square is taken as xh^2 2^16 + 2 xh xl 2^8 + xl^2 with xh and xl the sample's bytes,
  // which keeps every product within one cycle.
  logic                       valid_1;
  logic                       odd_1;
  logic                       excl_1;
  logic                       first_1;
  logic [SHIFT_W-1:0]         shift_1;
  logic [POS_W-2:0]           word_1;
  logic [SLOT_W-1:0]          slot_1;
  logic signed [SAMPLE_W-1:0] re_1;
  logic signed [SAMPLE_W-1:0] im_1;
  logic [14:0]                high_i_1;   // xh^2
  logic signed [16:0]         cross_i_1;  // xh xl
  logic [15:0]                low_i_1;    // xl^2
  logic [14:0]                high_q_1;
  logic signed [16:0]         cross_q_1;
  logic [15:0]                low_q_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    odd_1 <= beat_pos[0];
    excl_1 <= beat_excl;
    first_1 <= beat_first;
    shift_1 <= beat_shift;
    word_1 <= beat_pos[POS_W-1:1];
    slot_1 <= beat_slot;
    re_1 <= beat_chip ? -clipped_i : clipped_i;
    im_1 <= beat_chip ? -clipped_q : clipped_q;
    high_i_1 <= $signed(clipped_i[15:8]) * $signed(clipped_i[15:8]);
    cross_i_1 <= $signed(clipped_i[15:8]) * $signed({1'b0, clipped_i[7:0]});
    low_i_1 <= clipped_i[7:0] * clipped_i[7:0];
    high_q_1 <= $signed(clipped_q[15:8]) * $signed(clipped_q[15:8]);
    cross_q_1 <= $signed(clipped_q[15:8]) * $signed({1'b0, clipped_q[7:0]});
    low_q_1 <= clipped_q[7:0] * clipped_q[7:0];
  end

  // STAGE 2: SQUARE OF EACH COMPONENT
  logic                       valid_2;
  logic                       odd_2;
  logic                       excl_2;
  logic                       first_2;
  logic [SHIFT_W-1:0]         shift_2;
  logic [POS_W-2:0]           word_2;
  logic [SLOT_W-1:0]          slot_2;
  logic signed [SAMPLE_W-1:0] re_2;
  logic signed [SAMPLE_W-1:0] im_2;
  logic [30:0]                half_unit_2;
  logic [29:0]                square_i_2;
  logic [29:0]                square_q_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    odd_2 <= odd_1;
    excl_2 <= excl_1;
    first_2 <= first_1;
    shift_2 <= shift_1;
    word_2 <= word_1;
    slot_2 <= slot_1;
    re_2 <= re_1;
    im_2 <= im_1;
    half_unit_2 <= (shift_1 == '0) ? '0 : 31'(1) << (shift_1 - 1'b1);
    square_i_2 <= 30'((32'(high_i_1) << 16) + (32'(cross_i_1) <<< 9) + 32'(low_i_1));
    square_q_2 <= 30'((32'(high_q_1) << 16) + (32'(cross_q_1) <<< 9) + 32'(low_q_1));
  end

  // STAGE 3: |Y|^2 PLUS THE ROUNDING HALF
  logic                       valid_3;
  logic                       odd_3;
  logic                       excl_3;
  logic                       first_3;
  logic [SHIFT_W-1:0]         shift_3;
  logic [POS_W-2:0]           word_3;
  logic [SLOT_W-1:0]          slot_3;
  logic signed [SAMPLE_W-1:0] re_3;
  logic signed [SAMPLE_W-1:0] im_3;
  logic [30:0]                energy_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    odd_3 <= odd_2;
    excl_3 <= excl_2;
    first_3 <= first_2;
    shift_3 <= shift_2;
    word_3 <= word_2;
    slot_3 <= slot_2;
    re_3 <= re_2;
    im_3 <= im_2;
    energy_3 <= 31'(square_i_2) + 31'(square_q_2) + half_unit_2;
  end

  // READ ON THE EVEN BEAT
  // The read waits three cycles for the squares, so that the odd beat's power is ready when
  // the word is. A first probe does not add, so its pair skips the read.
  logic read;

  assign read = valid_3 && !odd_3 && !first_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_SLOTS; k++) begin
      capture_select[k] <= (slot_3 == SLOT_W'(k));
    end
  end

  // STAGE 4: PROBE POWER
  // Rounded, floored at one, and held to 2^24 so that the sum fits 25 bits.
  logic [30:0]                power_shifted;
  logic [POW_W:0]             power;
  logic                       valid_4;
  logic                       odd_4;
  logic                       excl_4;
  logic                       first_4;
  logic [POS_W-2:0]           word_4;
  logic [SLOT_W-1:0]          slot_4;
  logic signed [SAMPLE_W-1:0] re_4;
  logic signed [SAMPLE_W-1:0] im_4;
  logic [POW_W:0]             power_4;

  assign power_shifted = energy_3 >> shift_3;

  always_comb begin
    if (power_shifted[30:POW_W] != '0) begin
      power = 25'h100_0000;
    end else if (power_shifted == '0) begin
      power = 25'd1;
    end else begin
      power = power_shifted[POW_W:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    odd_4 <= odd_3;
    excl_4 <= excl_3;
    first_4 <= first_3;
    word_4 <= word_3;
    slot_4 <= slot_3;
    re_4 <= re_3;
    im_4 <= im_3;
    power_4 <= power;
  end

  // EVEN BEAT HELD FOR ITS ODD BEAT
  logic                       even_valid;
  logic                       even_excl;
  logic                       even_first;
  logic [POS_W-2:0]           even_word;
  logic [SLOT_W-1:0]          even_slot;
  logic signed [SAMPLE_W-1:0] even_re;
  logic signed [SAMPLE_W-1:0] even_im;
  logic [POW_W:0]             even_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
    end else begin
      even_valid <= valid_4 && !odd_4;
    end
  end

  always_ff @(posedge clk) begin
    even_excl <= excl_4;
    even_first <= first_4;
    even_word <= word_4;
    even_slot <= slot_4;
    even_re <= re_4;
    even_im <= im_4;
    even_power <= power_4;
  end

  // ADD BOTH POSITIONS
  logic              odd_present;
  logic [ACC_W-1:0]  new_even;
  logic [ACC_W-1:0]  new_odd;

  assign odd_present = valid_4 && odd_4;

  pma_slice_position u_even (
    .old_value (old_word[ACC_W-1:0]),
    .present   (1'b1),
    .excluded  (even_excl),
    .first     (even_first),
    .sample_re (even_re),
    .sample_im (even_im),
    .power     (even_power),
    .new_value (new_even)
  );

  pma_slice_position u_odd (
    .old_value (old_word[2*ACC_W-1:ACC_W]),
    .present   (odd_present),
    .excluded  (excl_4),
    .first     (even_first),
    .sample_re (re_4),
    .sample_im (im_4),
    .power     (power_4),
    .new_value (new_odd)
  );

  // WRITE STAGE
  logic              write;
  logic [POS_W-2:0]  write_word;
  logic [SLOT_W-1:0] write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= even_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= even_word;
    write_slot <= even_slot;
    mem_wdata <= {new_odd, new_even};
  end

  // MACRO PORT
  // Reads fall on one cycle parity and writes three cycles later on the other.
  assign mem_ce = read || write;
  assign mem_we = write;
  assign mem_addr = write ? write_word : word_3;
  assign mem_slot = write ? write_slot : slot_3;

  // CHECKS
  // Registers power up at any value, so the checks start with the first reset.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(read && write))
        else $error("accumulation read and write in one cycle");
      if (beat_valid && beat_pos[0]) begin
        assert (valid_1 && !odd_1 && word_1 == beat_pos[POS_W-1:1])
          else $error("odd beat without its even beat");
        assert (slot_1 == beat_slot && first_1 == beat_first && shift_1 == beat_shift)
          else $error("odd beat of another probe");
      end
      if (beat_valid && !beat_pos[0]) begin
        assert (!(valid_1 && !odd_1))
          else $error("even beat directly after an even beat");
      end
      if (read) begin
        assert (!(valid_4 && !odd_4 && slot_4 == slot_3 && word_4 == word_3))
          else $error("read of a word whose write is still in flight");
        assert (!(even_valid && even_slot == slot_3 && even_word == word_3))
          else $error("read of a word whose write is still in flight");
        assert (!(write && write_slot == slot_3 && write_word == word_3))
          else $error("read of a word whose write is still in flight");
      end
    end
  end

endmodule
