// Clock gate on the library's latch-based integrated cell
module clk_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
