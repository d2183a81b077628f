// Coefficient unit. After start it reads H(k) from u_chan one tone a cycle and
// writes W(k) = conj(H) / (beta + (1 - a) |H|^2) to u_ffc 16 cycles later. The
// denominator is normalized to 24 bits and inverted by the divider in recip, and
// the coefficient is scaled back by the denominator's exponent.
module coef (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [7:0]  rho,
  input  logic [15:0] noise,
  output logic        done,
  output logic        active,

  output logic        chan_csb,
  output logic [7:0]  chan_addr,
  input  logic [31:0] chan_data,

  output logic        ffc_csb,
  output logic        ffc_web,
  output logic [7:0]  ffc_addr,
  output logic [31:0] ffc_din
);

  // Cycles from the read of a tone to the write of its coefficient
  localparam int LATENCY = 16;
  localparam int CHANNEL_DELAY = 11;
  localparam int EXPONENT_DELAY = 9;

  // Sequencing
  logic        reading;
  logic        writing;
  logic [7:0]  read_address;
  logic [7:0]  write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      writing <= 1'b0;
      done <= 1'b0;
      read_address <= '0;
      write_address <= '0;
    end else if (start) begin
      reading <= 1'b1;
      writing <= 1'b0;
      done <= 1'b0;
      read_address <= '0;
      write_address <= '0;
    end else begin
      done <= writing && (write_address == 8'd255);

      if (reading) begin
        read_address <= read_address + 8'd1;
      end
      if (reading && (read_address == 8'd255)) begin
        reading <= 1'b0;
      end

      if (reading && (read_address == 8'(LATENCY - 1))) begin
        writing <= 1'b1;
      end
      if (writing) begin
        write_address <= write_address + 8'd1;
      end
      if (writing && (write_address == 8'd255)) begin
        writing <= 1'b0;
      end
    end
  end

  assign active = reading || writing || done;

  assign chan_csb = !reading;
  assign chan_addr = read_address;

  // Pass constants
  logic [7:0]  reliability;
  logic [6:0]  weight_loss;
  logic [15:0] beta;

  always_ff @(posedge clk) begin
    if (start) begin
      reliability <= rho;
      beta <= (noise < 16'd16) ? 16'd16 : noise;
    end
    weight_loss <= 7'((16'(reliability) * 16'(reliability)) >> 9);
  end

  // Channel word
  logic signed [11:0] channel_real;
  logic signed [11:0] channel_imag;

  always_ff @(posedge clk) begin
    channel_real <= chan_data[11:0];
    channel_imag <= chan_data[23:12];
  end

  // Squares and power
  // We square the one's complement magnitude m and add 2m + 1 for a negative
  // value. Summing only the distinct bit products of m^2 halves the partial
  // products.
  function automatic logic [22:0] square(input logic signed [11:0] value);
    logic [10:0] folded;
    logic [22:0] sum;
    folded = 11'(value ^ {12{value[11]}});
    sum = value[11] ? {11'd0, folded, 1'b1} : 23'd0;
    for (int i = 0; i < 11; i++) begin
      sum = sum + (folded[i] ? 23'({folded >> (i + 1), 2'b01}) << (2 * i) : 23'd0);
    end
    return sum;
  endfunction

  logic [22:0] square_real;
  logic [22:0] square_imag;
  logic [23:0] power;

  always_ff @(posedge clk) begin
    square_real <= square(channel_real);
    square_imag <= square(channel_imag);
    power <= 24'(square_real) + 24'(square_imag);
  end

  // Denominator, D = floor((4096 beta + (256 - f) P) / 256) in one sum
  logic [31:0] denominator_sum;
  logic [23:0] denominator;

  assign denominator_sum = {4'd0, beta, 12'd0} + {power, 8'd0} - 32'(weight_loss) * 32'(power);

  always_ff @(posedge clk) begin
    denominator <= denominator_sum[31:8];
  end

  // Normalization, D is at least 256, so its leading one is in bits 23 to 8
  logic [23:0] shifted_8;
  logic [23:0] shifted_4;
  logic [23:0] shifted_2;
  logic [23:0] normalized;
  logic [3:0]  leading_zeros;
  logic [22:0] divisor;
  logic [3:0]  exponent [EXPONENT_DELAY + 1];

  always_comb begin
    leading_zeros[3] = (denominator[23:16] == 8'd0);
    shifted_8 = leading_zeros[3] ? {denominator[15:0], 8'd0} : denominator;
    leading_zeros[2] = (shifted_8[23:20] == 4'd0);
    shifted_4 = leading_zeros[2] ? {shifted_8[19:0], 4'd0} : shifted_8;
    leading_zeros[1] = (shifted_4[23:22] == 2'd0);
    shifted_2 = leading_zeros[1] ? {shifted_4[21:0], 2'd0} : shifted_4;
    leading_zeros[0] = !shifted_2[23];
    normalized = leading_zeros[0] ? {shifted_2[22:0], 1'b0} : shifted_2;
  end

  // The exponent is kept as e - 8, which is the complement of the leading zeros.
  always_ff @(posedge clk) begin
    divisor <= normalized[22:0];
    exponent[0] <= ~leading_zeros;
    for (int i = 1; i <= EXPONENT_DELAY; i++) begin
      exponent[i] <= exponent[i-1];
    end
  end

  // Reciprocal, Q = floor(2^(e + 16) / D)
  logic [16:0] reciprocal;

  recip u_recip (
    .clk      (clk),
    .divisor  (divisor),
    .quotient (reciprocal)
  );

  // Channel delay to the products
  logic [23:0]        channel_delayed [CHANNEL_DELAY];
  logic signed [11:0] product_real_in;
  logic signed [12:0] product_imag_in;

  always_ff @(posedge clk) begin
    channel_delayed[0] <= {channel_imag, channel_real};
    for (int i = 1; i < CHANNEL_DELAY; i++) begin
      channel_delayed[i] <= channel_delayed[i-1];
    end
    product_real_in <= channel_delayed[CHANNEL_DELAY-1][11:0];
    product_imag_in <= -13'($signed(channel_delayed[CHANNEL_DELAY-1][23:12]));
  end

  // Products in two halves of the reciprocal, added in the next stage
  logic signed [21:0] low_real;
  logic signed [21:0] low_imag;
  logic signed [21:0] high_real;
  logic signed [21:0] high_imag;

  always_ff @(posedge clk) begin
    low_real <= 22'(product_real_in) * $signed({13'd0, reciprocal[8:0]});
    low_imag <= 22'(product_imag_in) * $signed({13'd0, reciprocal[8:0]});
    high_real <= 22'(product_real_in) * $signed({14'd0, reciprocal[16:9]});
    high_imag <= 22'(product_imag_in) * $signed({14'd0, reciprocal[16:9]});
  end

  // Round half up by e - 2 bits. The sat16 of the formula is left out because
  // it can never act. D is at least 256 + 129 P / 256, and an exhaustive sweep
  // of H at that smallest D gives |Wr| and |Wi| of at most 11,557.
  logic signed [29:0] product_real;
  logic signed [29:0] product_imag;
  logic signed [23:0] scaled_real;
  logic signed [23:0] scaled_imag;
  logic        [16:0] rounded_real;
  logic        [16:0] rounded_imag;
  logic        [15:0] coefficient_real;
  logic        [15:0] coefficient_imag;

  assign product_real = (30'(high_real) <<< 9) + 30'(low_real);
  assign product_imag = (30'(high_imag) <<< 9) + 30'(low_imag);
  assign scaled_real = $signed(product_real[28:5]) >>> exponent[EXPONENT_DELAY];
  assign scaled_imag = $signed(product_imag[28:5]) >>> exponent[EXPONENT_DELAY];
  assign rounded_real = scaled_real[16:0] + 17'd1;
  assign rounded_imag = scaled_imag[16:0] + 17'd1;

  always_ff @(posedge clk) begin
    coefficient_real <= rounded_real[16:1];
    coefficient_imag <= rounded_imag[16:1];
  end

  assign ffc_csb = !writing;
  assign ffc_web = !writing;
  assign ffc_addr = write_address;
  assign ffc_din = {coefficient_imag, coefficient_real};

endmodule
