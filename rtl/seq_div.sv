// Restoring divider, two quotient bits a cycle from three parallel trial subtractions
module seq_div (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [15:0] remainder_in,
  input  logic [7:0]  dividend_in,
  input  logic [14:0] divisor_in,
  output logic [21:0] quotient
);

  logic [15:0] remainder;
  logic [7:0]  dividend;
  logic [16:0] divisor;
  logic [16:0] double;
  logic [16:0] triple;

  logic [16:0] trial;
  logic [17:0] minus_one;
  logic [17:0] minus_two;
  logic [17:0] minus_three;
  logic [1:0]  digit;
  logic [16:0] rest;

  // remainder * 4 + next two dividend bits, less 0, 1, 2 or 3 divisors
  always_comb begin
    trial       = {remainder[14:0], dividend[7:6]};
    minus_one   = {1'b0, trial} - {1'b0, divisor};
    minus_two   = {1'b0, trial} - {1'b0, double};
    minus_three = {1'b0, trial} - {1'b0, triple};
    if (!minus_three[17]) begin
      digit = 2'd3;
      rest  = minus_three[16:0];
    end else if (!minus_two[17]) begin
      digit = 2'd2;
      rest  = minus_two[16:0];
    end else if (!minus_one[17]) begin
      digit = 2'd1;
      rest  = minus_one[16:0];
    end else begin
      digit = 2'd0;
      rest  = trial;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= remainder_in;
      dividend  <= dividend_in;
      divisor   <= {2'b00, divisor_in};
      double    <= {1'b0, divisor_in, 1'b0};
      triple    <= {2'b00, divisor_in} + {1'b0, divisor_in, 1'b0};
      quotient  <= '0;
    end else if (step) begin
      remainder <= rest[15:0];
      dividend  <= {dividend[5:0], 2'b00};
      quotient  <= {quotient[19:0], digit};
    end
  end

endmodule
