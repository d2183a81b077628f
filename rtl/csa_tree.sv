// Carry-save adder tree: reduces ROWS words to one sum word and one carry word.
module csa_tree #(
  parameter int ROWS  = 18,
  parameter int WIDTH = 34
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  wire [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  // Each group of three words becomes a sum and a carry, and leftover words pass down
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      wire [WIDTH-1:0] a = level_rows[level][3*group];
      wire [WIDTH-1:0] b = level_rows[level][3*group+1];
      wire [WIDTH-1:0] c = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group]   = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_empty
      assign level_rows[level+1][row] = '0;
    end
  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
