// Soft demapper of the decision loop.
// Each axis of z is saturated to 8 bits and mapped to its expected symbol s by the
// piecewise-linear map, using only shifts by the slope class. We register s as sign
// and magnitude, as one-hot radix-4 Booth digits for the nearest tap, and once more as
// the digits the far taps need in the coming cycle. The LLRs of z take one axis a
// cycle through two small multipliers, and the reliability sum adds |s|.
module demap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        qam16,
  input  logic [1:0]  slope,
  input  logic [7:0]  gq,
  input  logic [5:0]  gq5,
  input  logic [27:0] z,
  input  logic        b_cycle,
  input  logic        wrap,
  input  logic [15:0] wrap_soft,
  output logic [15:0] decision,
  output logic [31:0] digits,
  output logic [31:0] tap_select,
  output logic [23:0] llr_word,
  input  logic        reliability_clear,
  input  logic        reliability_add,
  output logic [7:0]  rho
);

  // digit k of x as one-hot {-2, -1, +2, +1}
  function automatic logic [15:0] booth_digits(input logic [7:0] x);
    logic [8:0] bits;
    bits = {x, 1'b0};
    for (int k = 0; k < 4; k++) begin
      logic high;
      logic pair;
      logic both;
      high = bits[2*k+2];
      pair = bits[2*k+1] ^ bits[2*k];
      both = bits[2*k+1] & bits[2*k];
      booth_digits[4*k]   = ~high & pair;
      booth_digits[4*k+1] = ~high & both;
      booth_digits[4*k+2] = high & pair;
      booth_digits[4*k+3] = high & ~(bits[2*k+1] | bits[2*k]);
    end
  endfunction

  // digits of -x from the digits of x
  function automatic logic [15:0] negate_digits(input logic [15:0] d);
    for (int k = 0; k < 4; k++) begin
      negate_digits[4*k +: 4] = {d[4*k +: 2], d[4*k+2 +: 2]};
    end
  endfunction

  // soft map, per axis on sign and magnitude
  logic [15:0] map_sign_size;
  logic [31:0] map_digits;

  for (genvar axis = 0; axis < 2; axis++) begin : g_map
    logic [13:0]       value;
    logic              negative;
    logic [13:0]       ones;
    logic              clipped;
    logic [6:0]        size;
    logic [9:0]        linear;
    logic [6:0]        inner;
    logic signed [9:0] outer;
    logic              outer_low;
    logic              outer_high;
    logic [6:0]        magnitude;

    // |v| = ones + 1 for negative v, so only a 7-bit increment is left
    assign value    = z[14*axis +: 14];
    assign negative = value[13];
    assign ones     = value ^ {14{negative}};
    assign clipped  = (ones[13:7] != '0) || (negative ? (ones[6:1] == '1) : (ones[6:0] == '1));
    assign size     = clipped ? 7'd127 : ones[6:0] + 7'(negative);

    assign linear = {3'b000, size} << slope;
    assign inner  = (linear[9:5] != '0) ? 7'd32 : {2'b00, linear[4:0]};

    // k (|v| - 64), with |v| - 64 read from the bits of |v|
    assign outer      = 10'($signed({~size[6], size[5:0]})) <<< slope;
    assign outer_low  = outer < -10'sd32;
    assign outer_high = outer >= 10'sd32;

    // Where the outer segment has started, the inner one is already at 32, so
    // |s| = 64 + k (|v| - 64) up to its top at 96.
    always_comb begin
      if (!qam16 || outer_low) begin
        magnitude = inner;
      end else if (outer_high) begin
        magnitude = 7'd96;
      end else begin
        magnitude = {~outer[5], outer[5], outer[4:0]};
      end
    end

    assign map_sign_size[8*axis +: 8] = {negative, magnitude};
    assign map_digits[16*axis +: 16]  = negative ? negate_digits(booth_digits({1'b0, magnitude}))
                                                 : booth_digits({1'b0, magnitude});
  end

  // decision registers
  logic [15:0] wrap_sign_size;
  logic [15:0] sign_size;
  logic [31:0] next_digits;
  logic [15:0] next_re;
  logic [15:0] next_im;

  for (genvar axis = 0; axis < 2; axis++) begin : g_wrap
    logic [7:0] word;
    assign word = wrap_soft[8*axis +: 8];
    assign wrap_sign_size[8*axis +: 8] = {word[7], word[7] ? 7'(-word) : word[6:0]};
  end

  // The wrap word stays put over A and B, and z(n-1) stays in place over B(n), so
  // loading in every cycle repeats the value of the A cycle.
  assign next_digits = wrap ? {booth_digits(wrap_soft[15:8]), booth_digits(wrap_soft[7:0])} : map_digits;
  assign next_re     = next_digits[15:0];
  assign next_im     = next_digits[31:16];

  always_ff @(posedge clk) begin
    sign_size <= wrap ? wrap_sign_size : map_sign_size;
    digits    <= next_digits;
  end

  assign decision[7:0]  = sign_size[7] ? -{1'b0, sign_size[6:0]} : {1'b0, sign_size[6:0]};
  assign decision[15:8] = sign_size[15] ? -{1'b0, sign_size[14:8]} : {1'b0, sign_size[14:8]};

  // far taps form the real part in B and the imaginary part in A
  always_ff @(posedge clk) begin
    if (b_cycle) begin
      tap_select <= {negate_digits(next_re), negate_digits(next_im)};
    end else begin
      tap_select <= {next_im, negate_digits(next_re)};
    end
  end

  // LLR operands, one axis a cycle
  logic [13:0]        axis_raw;
  logic [11:0]        axis_value;
  logic [11:0]        axis_size;
  logic signed [12:0] outer_value;
  logic signed [12:0] sign_operand;
  logic signed [12:0] level_operand;
  logic signed [10:0] sign_clipped;
  logic signed [10:0] level_clipped;
  logic signed [10:0] sign_q;
  logic signed [10:0] level_q;
  logic               axis_q_q;

  function automatic logic signed [10:0] clip11(input logic signed [12:0] x);
    if (x > 13'sd1023) begin
      return 11'sd1023;
    end else if (x < -13'sd1023) begin
      return -11'sd1023;
    end
    return x[10:0];
  endfunction

  assign axis_raw    = b_cycle ? z[27:14] : z[13:0];
  assign axis_value  = (axis_raw[13:11] == 3'b000 || axis_raw[13:11] == 3'b111) ? axis_raw[11:0]
                                                                                 : {axis_raw[13], {11{~axis_raw[13]}}};
  assign axis_size   = axis_value[11] ? -axis_value : axis_value;
  assign outer_value = axis_value[11] ? ({axis_value[11], axis_value} <<< 1) + 13'sd64
                                      : ({axis_value[11], axis_value} <<< 1) - 13'sd64;

  always_comb begin
    if (!qam16 || axis_size <= 12'd64) begin
      sign_operand = {axis_value[11], axis_value};
    end else begin
      sign_operand = outer_value;
    end
    level_operand = 13'sd64 - $signed({1'b0, axis_size});
  end

  assign sign_clipped  = clip11(sign_operand);
  assign level_clipped = clip11(level_operand);

  always_ff @(posedge clk) begin
    sign_q   <= sign_clipped;
    level_q  <= level_clipped;
    axis_q_q <= b_cycle;
  end

  // LLR products, rounded and saturated
  logic [7:0]         sign_gain;
  logic signed [19:0] sign_product;
  logic signed [19:0] level_product;
  logic signed [19:0] sign_product_q;
  logic signed [19:0] level_product_q;
  logic               axis_q_qq;
  logic [5:0]         sign_llr;
  logic [5:0]         level_llr;
  logic [11:0]        axis_i_llr;

  // rs(p, 5) leaves [-31, 31] exactly for -1009 < p < 1008, so the limits are
  // found on the product itself, beside the rounding.
  function automatic logic [5:0] llr6(input logic signed [19:0] product);
    logic signed [19:0] rounded;
    rounded = (product + 20'sd16) >>> 5;
    if (product >= 20'sd1008) begin
      return 6'd31;
    end else if (product <= -20'sd1009) begin
      return 6'b100001;
    end
    return rounded[5:0];
  endfunction

  always_ff @(posedge clk) begin
    sign_gain <= qam16 ? {2'b00, gq5} : gq;
  end

  assign sign_product  = sign_q * $signed({1'b0, sign_gain});
  assign level_product = level_q * $signed({3'b000, gq5});

  always_ff @(posedge clk) begin
    sign_product_q  <= sign_product;
    level_product_q <= level_product;
    axis_q_qq       <= axis_q_q;
  end

  assign sign_llr  = llr6(sign_product_q);
  assign level_llr = llr6(level_product_q);

  always_ff @(posedge clk) begin
    if (!axis_q_qq) begin
      axis_i_llr <= {level_llr, sign_llr};
    end else if (qam16) begin
      llr_word <= {level_llr, sign_llr, axis_i_llr};
    end else begin
      llr_word <= {12'd0, sign_llr, axis_i_llr[5:0]};
    end
  end

  // reliability sum
  logic [15:0] reliability;
  logic [7:0]  symbol_size;
  logic [9:0]  rho_wide;

  assign symbol_size = sign_size[6:0] + sign_size[14:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reliability <= '0;
    end else if (reliability_clear) begin
      reliability <= '0;
    end else if (reliability_add) begin
      reliability <= reliability + 16'(symbol_size);
    end
  end

  assign rho_wide = qam16 ? {1'b0, reliability[15:7]} : reliability[15:6];
  assign rho      = (rho_wide > 10'd255) ? 8'd255 : rho_wide[7:0];

endmodule
