// Radix-4 Booth product of a signed and an unsigned operand, left in carry-save form
module booth_mult #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 28
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  input  logic [A_WIDTH+B_WIDTH-1:0] addend,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int WIDTH  = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (A_WIDTH + 1) / 2;
  localparam int ROWS   = DIGITS + 2;

  logic [2*DIGITS:0]     a_bits;
  logic [ROWS*WIDTH-1:0] rows;
  logic [WIDTH-1:0]      corrections;

  assign a_bits = {{(2 * DIGITS - A_WIDTH){a[A_WIDTH-1]}}, a, 1'b0};

  // partial products
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]         triplet;
    logic               one;
    logic               two;
    logic               negative;
    logic [B_WIDTH+1:0] magnitude;
    logic [WIDTH-1:0]   row;

    assign triplet   = a_bits[2*k +: 3];
    assign one       = triplet[1] ^ triplet[0];
    assign two       = (triplet == 3'b011) || (triplet == 3'b100);
    assign negative  = triplet[2];
    assign magnitude = ({(B_WIDTH + 2){one}} & {2'b00, b}) | ({(B_WIDTH + 2){two}} & {1'b0, b, 1'b0});
    assign row       = {{(WIDTH - B_WIDTH - 2){1'b0}}, magnitude} ^ {WIDTH{negative}};

    assign rows[k*WIDTH +: WIDTH] = row << (2 * k);
    assign corrections[2*k]       = negative;
    if (k < DIGITS - 1) begin : g_gap
      assign corrections[2*k+1] = 1'b0;
    end
  end

  assign corrections[WIDTH-1:2*DIGITS-1] = '0;
  assign rows[DIGITS*WIDTH +: WIDTH]     = corrections;
  assign rows[(DIGITS+1)*WIDTH +: WIDTH] = addend;

  csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
