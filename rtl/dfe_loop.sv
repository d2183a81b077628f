// Decision loop of one pass (the D phase).
// After start we read g(0) to g(FB_TAPS) and the wrap decisions, and form the pass
// constants with one sequential divider and one shared Booth multiplier, which then
// scales y(n) by inv. Symbol n takes two cycles: in A the demapper maps z(n-1) to s(n-1),
// and in B the nearest tap b(1) s(n-1) is added in carry-save form to the partial sum
// of the other taps, which a transposed chain of dfe_tap stages formed beforehand.
module dfe_loop #(
  parameter int FB_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         qam16,
  input  logic         second_pass,
  input  logic         last_pass,
  input  logic [7:0]   rho_in,
  output logic         done,
  output logic         active,
  output logic [7:0]   rho_out,
  output logic [3:0]   rd_csb,
  output logic [31:0]  rd_addr,
  input  logic [127:0] rd_data,
  output logic         soft_csb,
  output logic         soft_web,
  output logic [7:0]   soft_addr,
  output logic [31:0]  soft_din,
  input  logic [31:0]  soft_dout,
  output logic         llr_csb,
  output logic [7:0]   llr_addr,
  output logic [31:0]  llr_din,
  output logic [8:0]   llr_count
);

  // Schedule in ticks, counted from 1 in the cycle after start. Symbol n has its
  // A cycle at SYMBOL0 + 2n and its B cycle one later. The multiplier takes rho rg and
  // Kq rg from tick 17, then b(j) two ticks a tap, then 205 gq, and y(0) right after.
  localparam int SYMBOL0    = 24 + 2 * FB_TAPS;
  localparam int G0_CAPTURE = 3;
  localparam int RG_LOAD    = 4;
  localparam int GQ_LOAD    = 16;
  localparam int GQ_CAPTURE = 21;
  localparam int TAP_READ   = 16;
  localparam int TREE_RR    = 17;
  localparam int TREE_INV   = 18;
  localparam int TREE_B     = 19;
  localparam int TREE_GQ5   = TREE_B + 2 * FB_TAPS;
  localparam int TREE_U     = SYMBOL0 - 3;
  localparam int Y_READ     = SYMBOL0 - 6;
  localparam int WRAP_READ  = SYMBOL0 - 2 * FB_TAPS;
  localparam int SOFT_WRITE = SYMBOL0 + 4;
  localparam int LLR_WRITE  = SYMBOL0 + 6;
  localparam int DONE_TICK  = SYMBOL0 + 517;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_RR   = 3'd1;
  localparam logic [2:0] KIND_INV  = 3'd2;
  localparam logic [2:0] KIND_B    = 3'd3;
  localparam logic [2:0] KIND_GQ5  = 3'd4;
  localparam logic [2:0] KIND_U    = 3'd5;

  function automatic logic in_range(input logic [9:0] t, input int first, input int last);
    return (t >= 10'(first)) && (t <= 10'(last));
  endfunction

  function automatic logic [2:0] tree_kind(input logic [9:0] t);
    if (t == 10'(TREE_RR)) begin
      return KIND_RR;
    end else if (t == 10'(TREE_INV)) begin
      return KIND_INV;
    end else if (in_range(t, TREE_B, TREE_GQ5 - 1)) begin
      return KIND_B;
    end else if (t == 10'(TREE_GQ5)) begin
      return KIND_GQ5;
    end else if (in_range(t, TREE_U, TREE_U + 511)) begin
      return KIND_U;
    end
    return KIND_NONE;
  endfunction

  // region B point dr(j) of tap j
  function automatic logic [1:0] tap_bank(input logic [2:0] j);
    case (j)
      3'd0:    return 2'd1;
      3'd1:    return 2'd2;
      3'd2:    return 2'd3;
      3'd3:    return 2'd0;
      3'd4:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [7:0] tap_address(input logic [2:0] j);
    case (j)
      3'd0:    return 8'd192;
      3'd1:    return 8'd208;
      3'd2:    return 8'd224;
      3'd3:    return 8'd240;
      3'd4:    return 8'd196;
      default: return 8'd212;
    endcase
  endfunction

  function automatic logic [15:0] negate_digits(input logic [15:0] d);
    for (int k = 0; k < 4; k++) begin
      negate_digits[4*k +: 4] = {d[4*k +: 2], d[4*k+2 +: 2]};
    end
  endfunction

  function automatic logic [11:0] sat12(input logic [22:0] x);
    if (!x[22] && (x[21:11] != '0)) begin
      return 12'h7ff;
    end else if (x[22] && (x[21:11] != '1)) begin
      return 12'h800;
    end
    return x[11:0];
  endfunction

  // tick counter
  logic       busy;
  logic [9:0] tick;
  logic [9:0] tick_next;
  logic       odd_next;

  assign tick_next = start ? 10'd1 : (busy ? tick + 10'd1 : tick);
  assign odd_next  = tick_next[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tick <= '0;
      done <= 1'b0;
    end else begin
      tick <= tick_next;
      done <= busy && (tick_next == 10'(DONE_TICK));
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  assign active = busy;

  // pass settings
  logic       qam16_q;
  logic       second_pass_q;
  logic       last_pass_q;
  logic [7:0] rho_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qam16_q       <= 1'b0;
      second_pass_q <= 1'b0;
      last_pass_q   <= 1'b0;
      rho_q         <= '0;
    end else if (start) begin
      qam16_q       <= qam16;
      second_pass_q <= second_pass;
      last_pass_q   <= last_pass;
      rho_q         <= second_pass ? rho_in : 8'd0;
    end
  end

  // bank reads, one bank a cycle
  logic       read_tap;
  logic       read_y;
  logic [2:0] tap_index;
  logic [7:0] y_index;
  logic [1:0] y_bank;
  logic [7:0] y_address;
  logic [1:0] read_bank;
  logic [7:0] read_address;

  assign read_tap  = busy && !odd_next && in_range(tick_next, TAP_READ, TAP_READ + 2 * FB_TAPS - 2);
  assign read_y    = busy && !odd_next && in_range(tick_next, Y_READ, Y_READ + 510);
  assign y_bank    = y_index[1:0] + y_index[3:2] + y_index[5:4] + y_index[7:6];
  assign y_address = {2'b10, y_index[1:0], y_index[3:2], y_index[5:4]};

  always_comb begin
    if (start) begin
      read_bank    = tap_bank(3'd0);
      read_address = tap_address(3'd0);
    end else if (read_tap) begin
      read_bank    = tap_bank(tap_index);
      read_address = tap_address(tap_index);
    end else begin
      read_bank    = y_bank;
      read_address = y_address;
    end
  end

  logic [3:0] rd_csb_q;
  logic [7:0] rd_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_csb_q  <= 4'hf;
      rd_addr_q <= '0;
      tap_index <= '0;
      y_index   <= '0;
    end else begin
      rd_csb_q <= 4'hf;
      if (start || read_tap || read_y) begin
        rd_csb_q[read_bank] <= 1'b0;
        rd_addr_q           <= read_address;
      end
      if (start) begin
        tap_index <= 3'(FB_TAPS);
        y_index   <= '0;
      end else begin
        if (read_tap) begin
          tap_index <= tap_index - 3'd1;
        end
        if (read_y) begin
          y_index <= y_index + 8'd1;
        end
      end
    end
  end

  assign rd_csb  = rd_csb_q;
  assign rd_addr = {4{rd_addr_q}};

  // read data, captured straight from the macro outputs
  // The loop uses only the latest word and the real part of g0, so one word
  // register and one half-word take the place of a word for each bank. That
  // also keeps three banks' read buses from running across to the loop.
  logic [3:0]  rd_capture;
  logic [31:0] rd_selected;
  logic [31:0] rd_last;
  logic [15:0] g0_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_capture <= '0;
    end else begin
      rd_capture <= ~rd_csb_q;
    end
  end

  // one bank at most is read in a cycle
  always_comb begin
    rd_selected = '0;
    for (int b = 0; b < 4; b++) begin
      rd_selected = rd_selected | (rd_data[32*b +: 32] & {32{rd_capture[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rd_capture != '0) begin
      rd_last <= rd_selected;
    end
    if (rd_capture[tap_bank(3'd0)]) begin
      g0_word <= rd_data[32*tap_bank(3'd0) +: 16];
    end
  end

  // g0c, gq divisor and slope class
  logic [14:0] g0c;
  logic [14:0] den;
  logic [14:0] den_q;
  logic        gq_saturated;
  logic [1:0]  slope;
  logic [14:0] threshold [3];

  always_ff @(posedge clk) begin
    if (busy && tick == 10'(G0_CAPTURE)) begin
      g0c <= ($signed(g0_word) < 16'sd16) ? 15'd16 : g0_word[14:0];
    end
  end

  assign den          = (g0c >= 15'd8191) ? 15'd1 : 15'd8192 - g0c;
  assign gq_saturated = {6'd0, g0c[14:6]} >= den_q;

  always_ff @(posedge clk) begin
    den_q <= den;
  end

  assign threshold[0] = qam16_q ? 15'd7177 : 15'd4799;
  assign threshold[1] = qam16_q ? 15'd7651 : 15'd6052;
  assign threshold[2] = qam16_q ? 15'd7912 : 15'd6961;

  // The slope class and gq of pass 1 are kept for pass 2, because g0 / (1 - g0)
  // is the SINR only for pass 1's linear filter.
  always_ff @(posedge clk) begin
    if (!second_pass_q) begin
      slope <= 2'(g0c >= threshold[0]) + 2'(g0c >= threshold[1]) + 2'(g0c >= threshold[2]);
    end
  end

  // rg = 2^24 / g0c, then gq = 4 g0c / den
  logic        divide_load;
  logic        divide_step;
  logic [15:0] divide_remainder;
  logic [7:0]  divide_dividend;
  logic [14:0] divide_divisor;
  logic [21:0] quotient;
  logic [7:0]  gq;

  always_comb begin
    divide_load = busy && (tick == 10'(RG_LOAD) || tick == 10'(GQ_LOAD));
    divide_step = busy && (in_range(tick, RG_LOAD + 1, RG_LOAD + 11) || in_range(tick, GQ_LOAD + 1, GQ_LOAD + 4));
    if (tick == 10'(RG_LOAD)) begin
      divide_remainder = 16'd4;
      divide_dividend  = 8'd0;
      divide_divisor   = g0c;
    end else begin
      divide_remainder = {7'd0, g0c[14:6]};
      divide_dividend  = {g0c[5:0], 2'b00};
      divide_divisor   = den_q;
    end
  end

  seq_div u_divider (
    .clk          (clk),
    .load         (divide_load),
    .step         (divide_step),
    .remainder_in (divide_remainder),
    .dividend_in  (divide_dividend),
    .divisor_in   (divide_divisor),
    .quotient     (quotient)
  );

  always_ff @(posedge clk) begin
    if (busy && tick == 10'(GQ_CAPTURE) && !second_pass_q) begin
      gq <= gq_saturated ? 8'd255 : quotient[7:0];
    end
  end

  // shared multiplier: rho rg, Kq rg, g(j) rr, 205 gq, then y(n) inv
  logic [2:0]  kind_next;
  logic [2:0]  tree_kind_q;
  logic [2:0]  post_kind_q;
  logic [16:0] multiplicand;
  logic [27:0] multiplier;
  logic [44:0] rounding;
  logic [44:0] tree_sum;
  logic [44:0] tree_carry;
  logic [44:0] tree_sum_q;
  logic [44:0] tree_carry_q;
  logic [44:0] product;
  logic [31:0] operand_word;
  logic [17:0] inv;
  logic [5:0]  gq5;
  logic [11:0] u;

  assign kind_next    = busy ? tree_kind(tick_next) : KIND_NONE;
  assign operand_word = rd_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_kind_q <= KIND_NONE;
      post_kind_q <= KIND_NONE;
    end else begin
      tree_kind_q <= kind_next;
      post_kind_q <= tree_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    case (kind_next)
      KIND_RR:  multiplicand <= {9'd0, rho_q};
      KIND_INV: multiplicand <= qam16_q ? 17'd51811 : 17'd23170;
      KIND_GQ5: multiplicand <= 17'd205;
      KIND_B, KIND_U: begin
        if (odd_next) begin
          multiplicand <= {operand_word[15], operand_word[15:0]};
        end else begin
          multiplicand <= {operand_word[31], operand_word[31:16]};
        end
      end
      default: multiplicand <= multiplicand;
    endcase

    if (post_kind_q == KIND_RR) begin
      multiplier <= product[27:0];
    end else begin
      case (kind_next)
        KIND_RR:  multiplier <= {7'd0, quotient[20:0]};
        KIND_GQ5: multiplier <= {20'd0, gq};
        KIND_U:   multiplier <= {10'd0, inv};
        default:  multiplier <= multiplier;
      endcase
    end
  end

  always_comb begin
    rounding = '0;
    if (tree_kind_q == KIND_B) begin
      rounding[21] = 1'b1;
    end
    if (tree_kind_q == KIND_U) begin
      rounding[15] = 1'b1;
    end
  end

  booth_mult #(
    .A_WIDTH (17),
    .B_WIDTH (28)
  ) u_multiplier (
    .a      (multiplicand),
    .b      (multiplier),
    .addend (rounding),
    .sum    (tree_sum),
    .carry  (tree_carry)
  );

  always_ff @(posedge clk) begin
    tree_sum_q   <= tree_sum;
    tree_carry_q <= tree_carry;
  end

  prefix_add #(
    .WIDTH (45)
  ) u_product_add (
    .a   (tree_sum_q),
    .b   (tree_carry_q),
    .sum (product)
  );

  // b(j) arrive from j = FB_TAPS down to 1, real part first. Each goes straight to its
  // own register because tap FB_TAPS starts work before b(1) is known. The
  // array is packed so that synthesis keeps the RTL's register names.
  logic [2*FB_TAPS-1:0][11:0] tap_b;

  always_ff @(posedge clk) begin
    if (post_kind_q == KIND_INV) begin
      inv <= (product[35:31] != '0) ? 18'h3ffff : product[30:13];
    end
    if (post_kind_q == KIND_GQ5) begin
      gq5 <= product[15:10];
    end
    if (post_kind_q == KIND_U) begin
      u <= sat12(product[38:16]);
    end
    for (int i = 0; i < 2 * FB_TAPS; i++) begin
      if (post_kind_q == KIND_B && tick == 10'(TREE_B + 2 * FB_TAPS - i)) begin
        tap_b[i] <= sat12(product[44:22]);
      end
    end
  end

  // wrap decisions of the previous pass, read from the soft store
  logic        soft_read;
  logic        soft_write;
  logic        soft_csb_q;
  logic        soft_web_q;
  logic        soft_capture;
  logic [7:0]  soft_index;
  logic [15:0] wrap_word;
  logic [15:0] wrap_soft;

  assign soft_read  = busy && second_pass_q && !odd_next && in_range(tick_next, WRAP_READ, SYMBOL0 - 2);
  assign soft_write = busy && !odd_next && in_range(tick_next, SOFT_WRITE, SOFT_WRITE + 510);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_capture <= 1'b0;
    end else begin
      soft_capture <= !soft_csb_q && soft_web_q;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_capture) begin
      wrap_word <= soft_dout[15:0];
    end
  end

  // pass 1 never looks at the store, whose contents may be unknown
  assign wrap_soft = second_pass_q ? wrap_word : 16'd0;

  // demapper
  logic [27:0] z;
  logic [15:0] decision;
  logic [31:0] digits;
  logic [31:0] tap_select;
  logic [23:0] llr_word;
  logic [7:0]  rho;

  demap u_demap (
    .clk               (clk),
    .rst_n             (rst_n),
    .qam16             (qam16_q),
    .slope             (slope),
    .gq                (gq),
    .gq5               (gq5),
    .z                 (z),
    .b_cycle           (tick[0]),
    .wrap              (in_range(tick, WRAP_READ + 2, SYMBOL0 + 1)),
    .wrap_soft         (wrap_soft),
    .decision          (decision),
    .digits            (digits),
    .tap_select        (tap_select),
    .llr_word          (llr_word),
    .reliability_clear (start),
    .reliability_add   (busy && tick[0] && in_range(tick, SYMBOL0 + 3, SYMBOL0 + 513)),
    .rho               (rho)
  );

  // Taps 2..FB_TAPS form the partial sum of symbol n in a transposed chain, with the
  // real part in B cycles and the imaginary part in A cycles. Tap j works on s(n-j)
  // 2(j-1) cycles ahead of B(n), so every tap uses the newest decision.
  logic [23:0] newest [2:FB_TAPS];
  logic [23:0] older [2:FB_TAPS+1];

  assign older[FB_TAPS+1] = '0;

  for (genvar j = 2; j <= FB_TAPS; j++) begin : g_tap
    dfe_tap #(
      .WITH_SYMBOL (j == 2)
    ) u_tap (
      .clk          (clk),
      .tap_re       (tap_b[2*j-1]),
      .tap_im       (tap_b[2*j-2]),
      .select_re    (tap_select[15:0]),
      .select_im    (tap_select[31:16]),
      .next_partial (older[j+1]),
      .symbol       (u),
      .newest       (newest[j]),
      .older        (older[j])
    );
  end

  // nearest tap: b(1) and -b(1) are held, so a Booth digit only selects a row
  logic [12:0] negative_re;
  logic [12:0] negative_im;

  always_ff @(posedge clk) begin
    negative_re <= -{tap_b[1][11], tap_b[1]};
    negative_im <= -{tap_b[0][11], tap_b[0]};
  end

  function automatic logic [23:0] nearest_row(input logic [3:0] digit, input logic [11:0] tap,
                                              input logic [12:0] negative, input int k);
    logic [13:0] single;
    logic [13:0] minus;
    logic [13:0] row;
    single = {{2{tap[11]}}, tap};
    minus  = {negative[12], negative};
    row    = ({14{digit[0]}} & single) | ({14{digit[1]}} & (single << 1))
           | ({14{digit[2]}} & minus)  | ({14{digit[3]}} & (minus << 1));
    return 24'({{10{row[13]}}, row} << (2 * k));
  endfunction

  logic [15:0]     digits_re;
  logic [15:0]     digits_im;
  logic [9*24-1:0] nearest_re_rows;
  logic [9*24-1:0] nearest_im_rows;
  logic [15:0]     loop_re_by_re;
  logic [15:0]     loop_re_by_im;
  logic [15:0]     loop_im_by_re;
  logic [15:0]     loop_im_by_im;

  assign digits_re = digits[15:0];
  assign digits_im = digits[31:16];

  // z_re takes -b_re s_re + b_im s_im, z_im takes -b_re s_im - b_im s_re
  assign loop_re_by_re = negate_digits(digits_re);
  assign loop_re_by_im = digits_im;
  assign loop_im_by_re = negate_digits(digits_im);
  assign loop_im_by_im = negate_digits(digits_re);

  for (genvar k = 0; k < 4; k++) begin : g_nearest
    assign nearest_re_rows[(2*k)*24 +: 24]   = nearest_row(loop_re_by_re[4*k +: 4], tap_b[1], negative_re, k);
    assign nearest_re_rows[(2*k+1)*24 +: 24] = nearest_row(loop_re_by_im[4*k +: 4], tap_b[0], negative_im, k);
    assign nearest_im_rows[(2*k)*24 +: 24]   = nearest_row(loop_im_by_re[4*k +: 4], tap_b[1], negative_re, k);
    assign nearest_im_rows[(2*k+1)*24 +: 24] = nearest_row(loop_im_by_im[4*k +: 4], tap_b[0], negative_im, k);
  end

  assign nearest_re_rows[8*24 +: 24] = older[2];
  assign nearest_im_rows[8*24 +: 24] = newest[2];

  logic [23:0] loop_re_sum;
  logic [23:0] loop_re_carry;
  logic [23:0] loop_im_sum;
  logic [23:0] loop_im_carry;
  logic [23:0] loop_re;
  logic [23:0] loop_im;

  csa_tree #(
    .ROWS  (9),
    .WIDTH (24)
  ) u_loop_re (
    .rows  (nearest_re_rows),
    .sum   (loop_re_sum),
    .carry (loop_re_carry)
  );

  csa_tree #(
    .ROWS  (9),
    .WIDTH (24)
  ) u_loop_im (
    .rows  (nearest_im_rows),
    .sum   (loop_im_sum),
    .carry (loop_im_carry)
  );

  prefix_add #(
    .WIDTH (24)
  ) u_loop_re_add (
    .a   (loop_re_sum),
    .b   (loop_re_carry),
    .sum (loop_re)
  );

  prefix_add #(
    .WIDTH (24)
  ) u_loop_im_add (
    .a   (loop_im_sum),
    .b   (loop_im_carry),
    .sum (loop_im)
  );

  // z(n) at the end of B, saturated later by its users to keep the loop short
  logic [13:0] z_re;
  logic [13:0] z_im;

  always_ff @(posedge clk) begin
    if (tick[0]) begin
      z_re <= loop_re[23:10];
      z_im <= loop_im[23:10];
    end
  end

  assign z = {z_im, z_re};

  // soft-decision store
  logic [7:0]  soft_addr_q;
  logic [15:0] soft_din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_csb_q  <= 1'b1;
      soft_web_q  <= 1'b1;
      soft_index  <= '0;
      soft_addr_q <= '0;
    end else begin
      soft_csb_q <= !(soft_read || soft_write);
      soft_web_q <= !soft_write;
      if (start) begin
        soft_index <= second_pass ? 8'(256 - FB_TAPS) : 8'd0;
      end else if (soft_read || soft_write) begin
        soft_index  <= soft_index + 8'd1;
        soft_addr_q <= soft_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (soft_write) begin
      soft_din_q <= decision;
    end
  end

  assign soft_csb  = soft_csb_q;
  assign soft_web  = soft_web_q;
  assign soft_addr = soft_addr_q;
  assign soft_din  = {16'd0, soft_din_q};

  // LLR writes, last pass only
  logic       llr_write;
  logic       llr_csb_q;
  logic [7:0] llr_addr_q;

  assign llr_write = busy && last_pass_q && !odd_next && in_range(tick_next, LLR_WRITE, LLR_WRITE + 510);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_csb_q  <= 1'b1;
      llr_addr_q <= '0;
      llr_count  <= '0;
    end else begin
      llr_csb_q <= !llr_write;
      if (llr_write) begin
        llr_addr_q <= llr_count[7:0];
      end
      if (start) begin
        llr_count <= '0;
      end else if (!llr_csb_q) begin
        llr_count <= llr_count + 9'd1;
      end
    end
  end

  assign llr_csb  = llr_csb_q;
  assign llr_addr = llr_addr_q;
  assign llr_din  = {8'd0, llr_word};

  // mean reliability
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rho_out <= '0;
    end else if (busy && tick_next == 10'(DONE_TICK)) begin
      rho_out <= rho;
    end
  end

endmodule
