// Channel input. Tones go into the channel memory in order, one cycle after
// they are accepted, and the noise variance is taken with tone 0. A full
// channel holds the port until the sequencer releases it, and chan_gen
// numbers the loads so that each one pairs with its burst.
module chn_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] chn_data,
  input  logic [15:0] chn_noise,
  input  logic        chn_valid,
  output logic        chn_ready,

  input  logic        cfg_valid,

  output logic        chan_csb,
  output logic        chan_web,
  output logic [7:0]  chan_addr,
  output logic [31:0] chan_din,

  output logic [15:0] noise,
  output logic        chan_full,
  output logic [1:0]  chan_gen,
  input  logic        chan_release
);

  logic [7:0] tone;
  logic       take;
  logic       full_next;

  assign take = chn_valid && chn_ready;
  assign full_next = (chan_full && !chan_release) || (take && tone == 8'd255);
  assign chan_web = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chn_ready <= 1'b0;
      chan_full <= 1'b0;
      chan_gen <= 2'd0;
      tone <= 8'd0;
      chan_csb <= 1'b1;
    end else begin
      chn_ready <= cfg_valid && !full_next;
      chan_full <= full_next;
      chan_csb <= !take;
      if (take) begin
        tone <= tone + 8'd1;
      end
      if (take && tone == 8'd0) begin
        chan_gen <= chan_gen + 2'd1;
      end
    end
  end

  // write data and noise variance
  always_ff @(posedge clk) begin
    if (take) begin
      chan_addr <= tone;
      chan_din <= {8'd0, chn_data};
    end
    if (take && tone == 8'd0) begin
      noise <= chn_noise;
    end
  end

endmodule
