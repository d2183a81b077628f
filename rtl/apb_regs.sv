// APB3 register file on pclk
module apb_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        cfg_two_pass,
  output logic        cfg_qam16,
  output logic [7:0]  cfg_tag_base,

  input  logic [15:0] status_blocks,
  input  logic [7:0]  status_rho,
  input  logic [7:0]  status_short,
  input  logic [7:0]  status_unopened,
  input  logic [7:0]  status_nolast
);

  // Word offsets
  localparam logic [9:0] ID        = 10'h000;
  localparam logic [9:0] CTRL      = 10'h001;
  localparam logic [9:0] TAG_BASE  = 10'h002;
  localparam logic [9:0] THRESHOLD = 10'h003;
  localparam logic [9:0] STATUS    = 10'h004;
  localparam logic [9:0] ERRORS    = 10'h005;

  localparam logic [31:0] ID_VALUE = 32'h4644_0001;

  logic [9:0]  word;
  logic        setup;
  logic        ready;
  logic        error;
  logic [31:0] read_value;

  assign word = paddr[11:2];
  assign setup = psel && !penable;

  // Decode
  always_comb begin
    case (word)
      ID:        read_value = ID_VALUE;
      CTRL:      read_value = {30'd0, cfg_qam16, cfg_two_pass};
      TAG_BASE:  read_value = {24'd0, cfg_tag_base};
      THRESHOLD: read_value = 32'd0;
      STATUS:    read_value = {8'd0, status_rho, status_blocks};
      ERRORS:    read_value = {8'd0, status_nolast, status_unopened, status_short};
      default:   read_value = 32'd0;
    endcase
  end

  assign error = (word > ERRORS) || (pwrite && ((word == ID) || (word == STATUS) || (word == ERRORS)));

  // Read data and error are registered in the setup phase, so the access
  // phase drives both straight from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (setup || (psel && penable && !ready)) begin
      prdata <= pwrite ? 32'd0 : read_value;
      pslverr <= error;
    end else begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end
  end

  // Ready rises one cycle after the reset ends, so a transfer that starts
  // during the reset waits for the register file instead of being lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign pready = ready;

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_two_pass <= 1'b1;
      cfg_qam16 <= 1'b0;
      cfg_tag_base <= 8'd0;
    end else if (psel && penable && pwrite && ready) begin
      if (word == CTRL) begin
        cfg_two_pass <= pwdata[0];
        cfg_qam16 <= pwdata[1];
      end
      if (word == TAG_BASE) begin
        cfg_tag_base <= pwdata[7:0];
      end
    end
  end

endmodule
