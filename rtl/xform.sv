// The transform engine runs the 256-point radix-4 FFT and IFFT in place over the four banks, one
// butterfly a cycle, and the multiply of M, one tone a cycle. A counter issues the reads, and each
// result is written back seven cycles later to the places it was read from. A stage starts only
// once the previous one has drained. Legs 1 to 3 each have a complex multiplier for the twiddle,
// and M borrows the first two for W * R and W * H.
module xform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   op,
  input  logic         region,
  output logic         done,
  output logic         active,
  output logic [3:0]   rd_csb,
  output logic [31:0]  rd_addr,
  input  logic [127:0] rd_data,
  output logic [3:0]   wr_csb,
  output logic [31:0]  wr_addr,
  output logic [127:0] wr_data,
  output logic         chan_csb,
  output logic [7:0]   chan_addr,
  input  logic [31:0]  chan_data,
  output logic         ffc_csb,
  output logic [7:0]   ffc_addr,
  input  logic [31:0]  ffc_data
);

  localparam logic [1:0] OP_F  = 2'd0;
  localparam logic [1:0] OP_M  = 2'd1;
  localparam logic [1:0] OP_IB = 2'd3;

  // Cycles from a read on the bank port to the write of its result, set by the pipeline below.
  // A stage lasts 64 + LATENCY cycles so that its first read follows the last write of the stage before.
  localparam int LATENCY      = 7;
  localparam int STAGE_CYCLES = 64 + LATENCY;

  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    return value[7:6] + value[5:4] + value[3:2] + value[1:0];
  endfunction

  // Point of one leg of butterfly b, whose other three base-4 digits come from b
  function automatic logic [7:0] leg_point(input logic [5:0] butterfly, input logic [1:0] leg, input logic [1:0] stage);
    logic [7:0] point;
    case (stage)
      2'd0: point = {leg, butterfly};
      2'd1: point = {butterfly[5:4], leg, butterfly[3:0]};
      2'd2: point = {butterfly[5:2], leg, butterfly[1:0]};
      default: point = {butterfly, leg};
    endcase
    return point;
  endfunction

  function automatic logic [7:0] transform_address(input logic [1:0] region_index, input logic [5:0] butterfly,
                                                   input logic [1:0] leg, input logic [1:0] stage);
    logic [7:0] point;
    point = leg_point(butterfly, leg, stage);
    return {region_index, point[7:2]};
  endfunction

  // Right shift of an output leg, one above its rounding bit. In M, leg 3 is not written.
  function automatic logic [4:0] round_shift(input int leg, input logic [1:0] operation, input logic [1:0] stage);
    logic [4:0] shift;
    if (operation == OP_M && leg == 1) begin
      shift = 5'd5;
    end else if (operation == OP_M && leg == 2) begin
      shift = 5'd7;
    end else if (operation[1] && !stage[1]) begin
      shift = 5'd15;
    end else begin
      shift = 5'd16;
    end
    return shift;
  endfunction

  function automatic logic [15:0] saturate(input logic [33:0] value);
    logic [15:0] result;
    if (&value[33:15] || !(|value[33:15])) begin
      result = value[15:0];
    end else begin
      result = value[33] ? 16'h8000 : 16'h7fff;
    end
    return result;
  endfunction

  // Operation
  logic       busy;
  logic       reading;
  logic [1:0] operation;
  logic       source_region;
  logic [1:0] stage;
  logic [8:0] count;

  logic       multiply;
  logic       inverse;
  logic       rotated;
  logic [1:0] transform_region;

  assign multiply         = (operation == OP_M);
  assign inverse          = operation[1];
  assign rotated          = (operation == OP_IB);
  // IA and IB work in regions 2 and 3, the same numbers as their codes
  assign transform_region = inverse ? operation : {1'b0, source_region};
  assign active           = busy;

  logic       issue;
  logic       final_issue;
  logic [8:0] last_index;

  assign last_index  = multiply ? 9'd255 : 9'd63;
  assign issue       = reading && (count <= last_index);
  assign final_issue = issue && (count == last_index) && (multiply || stage == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      reading       <= 1'b0;
      operation     <= OP_F;
      source_region <= 1'b0;
      stage         <= 2'd0;
      count         <= 9'd0;
    end else if (start && !busy) begin
      busy          <= 1'b1;
      reading       <= 1'b1;
      operation     <= op;
      source_region <= region;
      stage         <= 2'd0;
      count         <= 9'd0;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end
      if (final_issue) begin
        reading <= 1'b0;
      end
      if (reading && !multiply && count == 9'(STAGE_CYCLES - 1)) begin
        count <= 9'd0;
        stage <= stage + 2'd1;
      end else if (reading) begin
        count <= count + 9'd1;
      end
    end
  end

  // Bank reads
  logic [7:0]  read_index;
  logic [1:0]  read_base;
  logic [3:0]  read_csb_next;
  logic [31:0] read_addr_next;

  assign read_index = count[7:0];

  always_comb begin
    read_base = digit_sum(read_index) + 2'(rotated);
    for (int bank = 0; bank < 4; bank++) begin
      if (multiply) begin
        read_addr_next[8*bank +: 8] = {1'b0, source_region, read_index[1:0], read_index[3:2], read_index[5:4]};
        read_csb_next[bank]         = !(issue && read_base == 2'(bank));
      end else begin
        read_addr_next[8*bank +: 8] = transform_address(transform_region, read_index[5:0], 2'(bank) - read_base, stage);
        read_csb_next[bank]         = !issue;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_csb <= 4'hf;
    end else begin
      rd_csb <= read_csb_next;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= read_addr_next;
  end

  // Pipeline tags, entry i describing the item that step i + 1 works on
  logic       tag_valid [LATENCY];
  logic       tag_last  [LATENCY];
  logic [7:0] tag_index [LATENCY];
  logic [1:0] tag_stage [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int step = 0; step < LATENCY; step++) begin
        tag_valid[step] <= 1'b0;
        tag_last[step]  <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue;
      tag_last[0]  <= final_issue;
      for (int step = 1; step < LATENCY; step++) begin
        tag_valid[step] <= tag_valid[step-1];
        tag_last[step]  <= tag_last[step-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_index[0] <= read_index;
    tag_stage[0] <= stage;
    for (int step = 1; step < LATENCY; step++) begin
      tag_index[step] <= tag_index[step-1];
      tag_stage[step] <= tag_stage[step-1];
    end
  end

  // Channel and coefficient reads of M, one cycle behind the bank read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_csb <= 1'b1;
      ffc_csb  <= 1'b1;
    end else begin
      chan_csb <= !(tag_valid[0] && multiply);
      ffc_csb  <= !(tag_valid[0] && multiply);
    end
  end

  always_ff @(posedge clk) begin
    chan_addr <= tag_index[0];
    ffc_addr  <= tag_index[0];
  end

  // Read data and leg order
  logic [127:0] bank_data;
  logic [1:0]   leg_base;

  always_ff @(posedge clk) begin
    bank_data <= rd_data;
    leg_base  <= digit_sum(tag_index[1]) + 2'(rotated);
  end

  // Twiddle exponents q * j * 4^s of legs 1 to 3
  logic [5:0] exponent_step;
  logic [7:0] exponent [1:3];

  assign exponent_step = 6'(tag_index[1][5:0] << (2 * tag_stage[1]));

  always_ff @(posedge clk) begin
    exponent[1] <= 8'(exponent_step);
    exponent[2] <= 8'(exponent_step) << 1;
    exponent[3] <= 8'(exponent_step) + (8'(exponent_step) << 1);
  end

  // Twiddle magnitudes from the quarter-wave table, signs from the quadrant
  logic [14:0] cos_magnitude [1:3];
  logic [14:0] sin_magnitude [1:3];
  logic        cos_negative  [1:3];
  logic        sin_negative  [1:3];

  for (genvar leg = 1; leg < 4; leg++) begin : g_twiddle
    logic [1:0]  quadrant;
    logic [6:0]  offset;
    logic [6:0]  cos_index;
    logic [6:0]  sin_index;
    logic [14:0] cos_value;
    logic [14:0] sin_value;

    assign quadrant  = exponent[leg][7:6];
    assign offset    = {1'b0, exponent[leg][5:0]};
    assign cos_index = quadrant[0] ? 7'd64 - offset : offset;
    assign sin_index = quadrant[0] ? offset : 7'd64 - offset;

    twiddle_rom u_cos (
      .index (cos_index),
      .value (cos_value)
    );

    twiddle_rom u_sin (
      .index (sin_index),
      .value (sin_value)
    );

    // The forward transform turns with -sin
    always_ff @(posedge clk) begin
      cos_magnitude[leg] <= cos_value;
      sin_magnitude[leg] <= sin_value;
      cos_negative[leg]  <= quadrant[0] ^ quadrant[1];
      sin_negative[leg]  <= quadrant[1] ^ !inverse;
    end
  end

  // Butterfly, first level
  logic signed [16:0] half_re [4];
  logic signed [16:0] half_im [4];
  logic        [23:0] chan_word;
  logic        [31:0] ffc_word;

  always_ff @(posedge clk) begin
    logic signed [15:0] a_re [4];
    logic signed [15:0] a_im [4];
    for (int leg = 0; leg < 4; leg++) begin
      logic [1:0]  bank;
      logic [31:0] word;
      bank = 2'(leg) + leg_base;
      word = bank_data[32*bank +: 32];
      if (multiply && leg != 0) begin
        word = '0;
      end
      a_re[leg] = word[15:0];
      a_im[leg] = word[31:16];
    end
    half_re[0] <= 17'(a_re[0]) + 17'(a_re[2]);
    half_im[0] <= 17'(a_im[0]) + 17'(a_im[2]);
    half_re[1] <= 17'(a_re[0]) - 17'(a_re[2]);
    half_im[1] <= 17'(a_im[0]) - 17'(a_im[2]);
    half_re[2] <= 17'(a_re[1]) + 17'(a_re[3]);
    half_im[2] <= 17'(a_im[1]) + 17'(a_im[3]);
    half_re[3] <= 17'(a_re[1]) - 17'(a_re[3]);
    half_im[3] <= 17'(a_im[1]) - 17'(a_im[3]);
    chan_word  <= chan_data[23:0];
    ffc_word   <= ffc_data;
  end

  // Butterfly, second level. In M only leg 0 carries data, so X1 is R, and X2 is replaced by H.
  logic signed [17:0] x_re [4];
  logic signed [17:0] x_im [4];

  always_ff @(posedge clk) begin
    logic signed [17:0] minus_i_re;
    logic signed [17:0] minus_i_im;
    logic signed [17:0] plus_i_re;
    logic signed [17:0] plus_i_im;
    minus_i_re = 18'(half_re[1]) + 18'(half_im[3]);
    minus_i_im = 18'(half_im[1]) - 18'(half_re[3]);
    plus_i_re  = 18'(half_re[1]) - 18'(half_im[3]);
    plus_i_im  = 18'(half_im[1]) + 18'(half_re[3]);
    x_re[0] <= 18'(half_re[0]) + 18'(half_re[2]);
    x_im[0] <= 18'(half_im[0]) + 18'(half_im[2]);
    x_re[1] <= inverse ? plus_i_re : minus_i_re;
    x_im[1] <= inverse ? plus_i_im : minus_i_im;
    x_re[3] <= inverse ? minus_i_re : plus_i_re;
    x_im[3] <= inverse ? minus_i_im : plus_i_im;
    if (multiply) begin
      x_re[2] <= 18'(signed'(chan_word[11:0]));
      x_im[2] <= 18'(signed'(chan_word[23:12]));
    end else begin
      x_re[2] <= 18'(half_re[0]) - 18'(half_re[2]);
      x_im[2] <= 18'(half_im[0]) - 18'(half_im[2]);
    end
  end

  // Multiplier operands: the twiddle, or W in M
  logic signed [15:0] twiddle_re        [1:3];
  logic signed [15:0] twiddle_im        [1:3];
  logic               twiddle_re_negate [1:3];
  logic               twiddle_im_negate [1:3];
  logic        [4:0]  product_shift     [1:3];

  always_ff @(posedge clk) begin
    for (int leg = 1; leg < 4; leg++) begin
      if (multiply && leg != 3) begin
        twiddle_re[leg]        <= ffc_word[15:0];
        twiddle_im[leg]        <= ffc_word[31:16];
        twiddle_re_negate[leg] <= 1'b0;
        twiddle_im_negate[leg] <= 1'b0;
      end else begin
        twiddle_re[leg]        <= {1'b0, cos_magnitude[leg]};
        twiddle_im[leg]        <= {1'b0, sin_magnitude[leg]};
        twiddle_re_negate[leg] <= cos_negative[leg];
        twiddle_im_negate[leg] <= sin_negative[leg];
      end
      product_shift[leg] <= round_shift(leg, operation, tag_stage[3]);
    end
  end

  // Twiddle products
  logic signed [33:0] product_re [1:3];
  logic signed [33:0] product_im [1:3];

  for (genvar leg = 1; leg < 4; leg++) begin : g_product
    cmul u_cmul (
      .clk         (clk),
      .x_re        (x_re[leg]),
      .x_im        (x_im[leg]),
      .t_re        (twiddle_re[leg]),
      .t_im        (twiddle_im[leg]),
      .t_re_negate (twiddle_re_negate[leg]),
      .t_im_negate (twiddle_im_negate[leg]),
      .round_shift (product_shift[leg]),
      .p_re        (product_re[leg]),
      .p_im        (product_im[leg])
    );
  end

  // Leg 0 has the twiddle 1, so it only rounds, in step with the multipliers
  logic signed [17:0] leg0_re;
  logic signed [17:0] leg0_im;
  logic signed [18:0] leg0_rounded_re;
  logic signed [18:0] leg0_rounded_im;

  always_ff @(posedge clk) begin
    logic [18:0] half_unit;
    half_unit = (inverse && !tag_stage[5][1]) ? 19'd1 : 19'd2;
    leg0_re         <= x_re[0];
    leg0_im         <= x_im[0];
    leg0_rounded_re <= 19'(leg0_re) + half_unit;
    leg0_rounded_im <= 19'(leg0_im) + half_unit;
  end

  // Scaling, saturation and the write crossbar
  logic [31:0] leg_word [4];
  logic [1:0]  write_base;
  logic [1:0]  write_digits;
  logic [3:0]  write_csb_next;
  logic [31:0] write_addr_next;

  always_comb begin
    logic [1:0] leg0_shift;
    logic [4:0] shift;
    leg0_shift  = (inverse && !tag_stage[6][1]) ? 2'd1 : 2'd2;
    leg_word[0] = {saturate(34'(leg0_rounded_im >>> leg0_shift)), saturate(34'(leg0_rounded_re >>> leg0_shift))};
    for (int leg = 1; leg < 4; leg++) begin
      shift = round_shift(leg, operation, tag_stage[6]);
      leg_word[leg] = {saturate(34'(product_im[leg] >>> shift)), saturate(34'(product_re[leg] >>> shift))};
    end
  end

  // In M, Y(k) goes to bank ds(k) of region A and G(k) to the next bank of region B
  always_comb begin
    write_digits = digit_sum(tag_index[6]);
    write_base   = multiply ? write_digits - 2'd1 : write_digits + 2'(rotated);
    for (int bank = 0; bank < 4; bank++) begin
      if (multiply) begin
        write_addr_next[8*bank +: 8] = {1'b1, 2'(bank) != write_digits, tag_index[6][7:2]};
        write_csb_next[bank]         = !(tag_valid[6] && (2'(bank) == write_digits || 2'(bank) == write_digits + 2'd1));
      end else begin
        write_addr_next[8*bank +: 8] = transform_address(transform_region, tag_index[6][5:0], 2'(bank) - write_base, tag_stage[6]);
        write_csb_next[bank]         = !tag_valid[6];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_csb <= 4'hf;
      done   <= 1'b0;
    end else begin
      wr_csb <= write_csb_next;
      done   <= tag_valid[6] && tag_last[6];
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= write_addr_next;
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] leg;
      leg = 2'(bank) - write_base;
      wr_data[32*bank +: 32] <= leg_word[leg];
    end
  end

endmodule
