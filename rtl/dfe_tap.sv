// Feedback tap j >= 2: adds b(j) times the newest decision to the partial sum of tap j+1
module dfe_tap #(
  parameter bit WITH_SYMBOL = 1'b0
) (
  input  logic        clk,
  input  logic [11:0] tap_re,
  input  logic [11:0] tap_im,
  input  logic [15:0] select_re,
  input  logic [15:0] select_im,
  input  logic [23:0] next_partial,
  input  logic [11:0] symbol,
  output logic [23:0] newest,
  output logic [23:0] older
);

  localparam int WIDTH = 24;
  localparam int ROWS  = WITH_SYMBOL ? 11 : 10;

  logic [ROWS*WIDTH-1:0] rows;
  logic [7:0]            corrections;
  logic [WIDTH-1:0]      sum;
  logic [WIDTH-1:0]      carry;

  // Booth rows, negative multiples as one's complement
  for (genvar k = 0; k < 4; k++) begin : g_digit
    logic [3:0]  digit_re;
    logic [3:0]  digit_im;
    logic [13:0] single_re;
    logic [13:0] single_im;
    logic [13:0] row_re;
    logic [13:0] row_im;

    assign digit_re  = select_re[4*k +: 4];
    assign digit_im  = select_im[4*k +: 4];
    assign single_re = {{2{tap_re[11]}}, tap_re};
    assign single_im = {{2{tap_im[11]}}, tap_im};

    assign row_re = ({14{digit_re[0]}} & single_re) | ({14{digit_re[1]}} & (single_re << 1))
                  | ({14{digit_re[2]}} & ~single_re) | ({14{digit_re[3]}} & ~(single_re << 1));
    assign row_im = ({14{digit_im[0]}} & single_im) | ({14{digit_im[1]}} & (single_im << 1))
                  | ({14{digit_im[2]}} & ~single_im) | ({14{digit_im[3]}} & ~(single_im << 1));

    assign rows[(2*k)*WIDTH +: WIDTH]   = WIDTH'({{(WIDTH - 14){row_re[13]}}, row_re} << (2 * k));
    assign rows[(2*k+1)*WIDTH +: WIDTH] = WIDTH'({{(WIDTH - 14){row_im[13]}}, row_im} << (2 * k));

    assign corrections[2*k +: 2] = 2'(digit_re[2] | digit_re[3]) + 2'(digit_im[2] | digit_im[3]);
  end

  assign rows[8*WIDTH +: WIDTH] = {{(WIDTH - 8){1'b0}}, corrections};
  assign rows[9*WIDTH +: WIDTH] = next_partial;

  // 1024 u + 512 enters at the last tap
  if (WITH_SYMBOL) begin : g_symbol
    assign rows[10*WIDTH +: WIDTH] = {{(WIDTH - 22){symbol[11]}}, symbol, 10'b10_0000_0000};
  end

  csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  logic [WIDTH-1:0] total;

  prefix_add #(
    .WIDTH (WIDTH)
  ) u_add (
    .a   (sum),
    .b   (carry),
    .sum (total)
  );

  // Real and imaginary parts alternate, so the sum from two cycles back is the one
  // of the same part that the next tap needs.
  always_ff @(posedge clk) begin
    newest <= total;
    older  <= newest;
  end

endmodule
