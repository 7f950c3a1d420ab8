// Log magnitude of one lane in 2^-12 dB from the CORDIC magnitude.
module pma_fit_log (
  input  logic        clk,
  input  logic [17:0] magnitude,     // 2 * K * |v| * 2^shift, zero or at least 2^16
  input  logic [3:0]  shift,
  output logic [18:0] level          // stage 15, 20 log10 |v| in 2^-12 dB, floored at 0
);

  // round(4096 * 20 * log10(1 + j / 64))
  function automatic logic [14:0] fraction(int j);
    case (j)
      0:       fraction = 15'd0;
      1:       fraction = 15'd552;
      2:       fraction = 15'd1095;
      3:       fraction = 15'd1630;
      4:       fraction = 15'd2157;
      5:       fraction = 15'd2676;
      6:       fraction = 15'd3188;
      7:       fraction = 15'd3693;
      8:       fraction = 15'd4190;
      9:       fraction = 15'd4681;
      10:      fraction = 15'd5165;
      11:      fraction = 15'd5643;
      12:      fraction = 15'd6114;
      13:      fraction = 15'd6579;
      14:      fraction = 15'd7038;
      15:      fraction = 15'd7491;
      16:      fraction = 15'd7939;
      17:      fraction = 15'd8381;
      18:      fraction = 15'd8817;
      19:      fraction = 15'd9249;
      20:      fraction = 15'd9675;
      21:      fraction = 15'd10096;
      22:      fraction = 15'd10512;
      23:      fraction = 15'd10923;
      24:      fraction = 15'd11330;
      25:      fraction = 15'd11732;
      26:      fraction = 15'd12129;
      27:      fraction = 15'd12522;
      28:      fraction = 15'd12911;
      29:      fraction = 15'd13296;
      30:      fraction = 15'd13676;
      31:      fraction = 15'd14053;
      32:      fraction = 15'd14425;
      33:      fraction = 15'd14794;
      34:      fraction = 15'd15159;
      35:      fraction = 15'd15520;
      36:      fraction = 15'd15878;
      37:      fraction = 15'd16232;
      38:      fraction = 15'd16582;
      39:      fraction = 15'd16929;
      40:      fraction = 15'd17273;
      41:      fraction = 15'd17614;
      42:      fraction = 15'd17951;
      43:      fraction = 15'd18285;
      44:      fraction = 15'd18616;
      45:      fraction = 15'd18944;
      46:      fraction = 15'd19269;
      47:      fraction = 15'd19591;
      48:      fraction = 15'd19910;
      49:      fraction = 15'd20226;
      50:      fraction = 15'd20539;
      51:      fraction = 15'd20850;
      52:      fraction = 15'd21158;
      53:      fraction = 15'd21464;
      54:      fraction = 15'd21766;
      55:      fraction = 15'd22067;
      56:      fraction = 15'd22364;
      57:      fraction = 15'd22660;
      58:      fraction = 15'd22952;
      59:      fraction = 15'd23243;
      60:      fraction = 15'd23531;
      61:      fraction = 15'd23817;
      62:      fraction = 15'd24100;
      63:      fraction = 15'd24381;
      default: fraction = 15'd24660;
    endcase
  endfunction

  // round(4096 * 20 * log10(2^c / (2 * K))), c = 1 to 16, with K the CORDIC gain,
  // indexed by c - 1
  function automatic logic signed [19:0] exponent(int c);
    case (c)
      0:       exponent = -20'sd5416;
      1:       exponent = 20'sd19244;
      2:       exponent = 20'sd43905;
      3:       exponent = 20'sd68565;
      4:       exponent = 20'sd93225;
      5:       exponent = 20'sd117886;
      6:       exponent = 20'sd142546;
      7:       exponent = 20'sd167206;
      8:       exponent = 20'sd191867;
      9:       exponent = 20'sd216527;
      10:      exponent = 20'sd241188;
      11:      exponent = 20'sd265848;
      12:      exponent = 20'sd290508;
      13:      exponent = 20'sd315169;
      14:      exponent = 20'sd339829;
      default: exponent = 20'sd364489;
    endcase
  endfunction

  // STAGE 12: TABLES
  // The leading one is bit 17 or bit 16. Six bits below it pick a segment
  // and the next ten interpolate along it. Lower bits are dropped.
  logic [16:1] mantissa;
  logic [5:0]  segment;
  logic [3:0]  power;                // c - 1
  logic [14:0] base;
  logic [9:0]  delta;
  logic [19:0] exponent_term;

  assign mantissa = magnitude[17] ? magnitude[16:1] : magnitude[15:0];
  assign segment = mantissa[16:11];
  assign power = 4'(15 + magnitude[17] - shift);

  always_comb begin
    base = '0;
    delta = '0;
    for (int j = 0; j < 64; j++) begin
      if (segment == 6'(j)) begin
        base = fraction(j);
        delta = 10'(fraction(j + 1) - fraction(j));
      end
    end
  end

  always_comb begin
    exponent_term = '0;
    for (int c = 0; c < 16; c++) begin
      if (power == 4'(c)) begin
        exponent_term = exponent(c);
      end
    end
  end

  logic [19:0] exponent_12_q;
  logic [14:0] base_12_q;
  logic [9:0]  delta_q;
  logic [9:0]  rest_q;
  logic        zero_12_q;

  always_ff @(posedge clk) begin
    exponent_12_q <= exponent_term;
    base_12_q <= base;
    delta_q <= delta;
    rest_q <= mantissa[10:1];
    zero_12_q <= !(magnitude[17] || magnitude[16]);
  end

  // STAGE 13: TABLE SUM, INTERPOLATION PRODUCT IN TWO HALVES
  logic signed [20:0] offset_13_q;     // E + F
  logic [14:0]        product_low_q;   // delta times rest[4:0]
  logic [14:0]        product_high_q;  // delta times rest[9:5]
  logic               zero_13_q;

  always_ff @(posedge clk) begin
    offset_13_q <= 21'($signed(exponent_12_q)) + 21'(base_12_q);
    product_low_q <= delta_q * rest_q[4:0];
    product_high_q <= delta_q * rest_q[9:5];
    zero_13_q <= zero_12_q;
  end

  // STAGE 14: PRODUCT
  logic signed [20:0] offset_14_q;
  logic [19:0]        product_q;
  logic               zero_14_q;

  always_ff @(posedge clk) begin
    offset_14_q <= offset_13_q;
    product_q <= {product_high_q, 5'd0} + 20'(product_low_q);
    zero_14_q <= zero_13_q;
  end

  // STAGE 15: SUM AND FLOOR
  // The rounding bit of the interpolation goes in as carry, through an
  // extra low bit, so the sum is one adder.
  logic [21:0]        sum_wide;
  logic signed [20:0] sum;

  assign sum_wide = {offset_14_q, 1'b1} + {11'(product_q[19:10]), product_q[9]};
  assign sum = sum_wide[21:1];

  always_ff @(posedge clk) begin
    level <= (zero_14_q || sum < 0) ? 19'd0 : sum[18:0];
  end

endmodule
