// Complex multiply over two cycles, p = x * t + 2^(round_shift - 1), exact modulo 2^34.
// The first cycle recodes t into radix-4 Booth digits, forms eight rows for each
// real product and reduces the rows of each component in a carry-save tree. The
// second cycle adds the sum and carry words.
module cmul (
  input  logic               clk,
  input  logic signed [17:0] x_re,
  input  logic signed [17:0] x_im,
  input  logic signed [15:0] t_re,
  input  logic signed [15:0] t_im,
  input  logic               t_re_negate,
  input  logic               t_im_negate,
  input  logic        [4:0]  round_shift,
  output logic signed [33:0] p_re,
  output logic signed [33:0] p_im
);

  localparam int ROWS = 18;

  // Booth digit as {times two, times one, negative}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits, input logic negate);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] ^ bits[1]) & !one;
    return {two, one, bits[2] ^ negate};
  endfunction

  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] value, input logic negate);
    logic [16:0] extended;
    logic [7:0][2:0] digits;
    extended = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      digits[k] = booth_digit(extended[2*k +: 3], negate);
    end
    return digits;
  endfunction

  // One digit times x, inverted for a negative digit whose +1 is added separately
  function automatic logic [18:0] booth_row(input logic [17:0] x, input logic [2:0] digit);
    logic [18:0] magnitude;
    if (digit[1]) begin
      magnitude = {x[17], x};
    end else if (digit[2]) begin
      magnitude = {x, 1'b0};
    end else begin
      magnitude = '0;
    end
    return magnitude ^ {19{digit[0]}};
  endfunction

  // Rows of x * t, with row k at bit 2k and its sign bit inverted so that no row needs sign
  // extension. The +1 of digit k - 1 rides in the empty bit 2k - 2 of row k.
  function automatic logic [7:0][33:0] product_rows(input logic [17:0] x, input logic [7:0][2:0] digits);
    logic [7:0][33:0] rows;
    logic [18:0] row;
    row = booth_row(x, digits[0]);
    rows[0] = 34'({~row[18], row[17:0]});
    for (int k = 1; k < 8; k++) begin
      row = booth_row(x, digits[k]);
      rows[k] = (34'({~row[18], row[17:0]}) << (2 * k)) | (34'(digits[k-1][0]) << (2 * k - 2));
    end
    return rows;
  endfunction

  // Inverting the sign bits adds 2^18 per row, so two products owe 2^19 (4^8 - 1) / 3, which is
  // 10923 * 2^19 modulo 2^34. That constant shares a row with the +1 of both last digits.
  localparam logic [33:0] SIGN_CORRECTION = 34'(10923) << 19;

  function automatic logic [33:0] correction_row(input logic first, input logic second);
    return SIGN_CORRECTION | (34'({first & second, first ^ second}) << 14);
  endfunction

  // Rounding bit, never above bit 21
  function automatic logic [33:0] round_row(input logic [4:0] shift);
    return 34'(22'(1) << (shift - 5'd1));
  endfunction

  // Digits
  logic [7:0][2:0] re_digits;
  logic [7:0][2:0] im_digits;
  logic [7:0][2:0] im_digits_negated;

  assign re_digits         = booth_digits(t_re, t_re_negate);
  assign im_digits         = booth_digits(t_im, t_im_negate);
  assign im_digits_negated = booth_digits(t_im, !t_im_negate);

  // Rows: p_re = x_re t_re - x_im t_im, p_im = x_re t_im + x_im t_re. Rows of equal weight from
  // the two products sit side by side, which leaves the tree fewer half-filled columns.
  logic [7:0][33:0]      re_first;
  logic [7:0][33:0]      re_second;
  logic [7:0][33:0]      im_first;
  logic [7:0][33:0]      im_second;
  logic [ROWS-1:0][33:0] re_rows;
  logic [ROWS-1:0][33:0] im_rows;

  assign re_first  = product_rows(x_re, re_digits);
  assign re_second = product_rows(x_im, im_digits_negated);
  assign im_first  = product_rows(x_re, im_digits);
  assign im_second = product_rows(x_im, re_digits);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      re_rows[2*k]   = re_first[k];
      re_rows[2*k+1] = re_second[k];
      im_rows[2*k]   = im_first[k];
      im_rows[2*k+1] = im_second[k];
    end
    re_rows[16] = correction_row(re_digits[7][0], im_digits_negated[7][0]);
    im_rows[16] = correction_row(im_digits[7][0], re_digits[7][0]);
    re_rows[17] = round_row(round_shift);
    im_rows[17] = round_row(round_shift);
  end

  // Carry-save reduction
  logic [33:0] re_sum;
  logic [33:0] re_carry;
  logic [33:0] im_sum;
  logic [33:0] im_carry;

  csa_tree #(.ROWS(ROWS), .WIDTH(34)) u_re_tree (
    .rows  (re_rows),
    .sum   (re_sum),
    .carry (re_carry)
  );

  csa_tree #(.ROWS(ROWS), .WIDTH(34)) u_im_tree (
    .rows  (im_rows),
    .sum   (im_sum),
    .carry (im_carry)
  );

  logic [33:0] re_sum_q;
  logic [33:0] re_carry_q;
  logic [33:0] im_sum_q;
  logic [33:0] im_carry_q;

  always_ff @(posedge clk) begin
    re_sum_q   <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q   <= im_sum;
    im_carry_q <= im_carry;
  end

  // Carry propagation
  always_ff @(posedge clk) begin
    p_re <= re_sum_q + re_carry_q;
    p_im <= im_sum_q + im_carry_q;
  end

endmodule
