// Kogge-Stone adder
module prefix_add #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];

  assign generate_level[0]  = a & b;
  assign propagate_level[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i < SPAN) begin : g_pass
        assign generate_level[level+1][i]  = generate_level[level][i];
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end else begin : g_merge
        assign generate_level[level+1][i]  = generate_level[level][i]
                                           | (propagate_level[level][i] & generate_level[level][i-SPAN]);
        assign propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][i-SPAN];
      end
    end
  end

  assign sum = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
