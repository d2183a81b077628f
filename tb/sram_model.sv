// Behavioral model of the sky130 OpenRAM 256x32 macro for RTL simulation
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  // Port 0 inputs
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;

  always_ff @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  // Port 1 inputs
  logic       csb1_reg;
  logic [7:0] addr1_reg;

  always_ff @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // Port 0 write and read
  always_ff @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_reg[lane]) begin
          memory[addr0_reg][lane*8 +: 8] <= din0_reg[lane*8 +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= memory[addr0_reg];
    end
  end

  // Port 1 read
  // A read of the word that port 0 writes at the same edge returns the old contents,
  // because both ports update through nonblocking assignments.
  always_ff @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= memory[addr1_reg];
    end
  end

endmodule
