`timescale 1ns/1ps
// Crossing bench model of sample_register with a setup window (+window_ns, 1.2 ns by default)
module sample_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  realtime window;
  realtime changed [WIDTH];
  logic [WIDTH-1:0] last_d;
  logic [WIDTH-1:0] window_start;

  initial begin
    if (!$value$plusargs("window_ns=%f", window)) window = 1.2;
    for (int i = 0; i < WIDTH; i++) changed[i] = -1.0e6;
  end

  // Input at the opening of the window before each edge
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_d[i]) changed[i] = $realtime;
    end
    last_d = d;
    window_start <= #(window) d;
  end

  // A bit that moved inside the window resolves to its old or its new value,
  // drawn for each bit at each edge.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if ($realtime - changed[i] < window && window_start[i] !== d[i]) q[i] <= 1'($urandom);
      else q[i] <= d[i];
    end
  end

endmodule
