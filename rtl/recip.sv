// Pipelined reciprocal of a normalized denominator, eight cycles
module recip (
  input  logic        clk,
  input  logic [22:0] divisor,
  output logic [16:0] quotient
);

  // The divisor is Dn = 2^23 + divisor, and the quotient is floor(2^39 / Dn),
  // one restoring step a bit from bit 16 down to bit 0.
  localparam int STAGES = 8;

  // Packed, so that synthesis keeps one register name per stage rather than
  // merging stages into wide memory words.
  logic [STAGES-1:0][23:0] remainder;
  logic [STAGES-1:0][22:0] divisor_pipe;
  logic [STAGES-1:0][16:0] quotient_pipe;
  logic [STAGES-1:0][23:0] remainder_next;
  logic [STAGES-1:0][16:0] quotient_next;

  function automatic logic [24:0] divide_step(input logic [23:0] partial, input logic [22:0] low_bits);
    logic [24:0] difference;
    difference = {partial, 1'b0} - {2'b01, low_bits};
    if (difference[24]) begin
      return {1'b0, partial[22:0], 1'b0};
    end
    return {1'b1, difference[23:0]};
  endfunction

  // Restoring steps
  always_comb begin
    logic [23:0] partial;
    logic [16:0] bits;
    logic [24:0] step;

    // Steps 16 and 15 start from the constant 2^23 and reduce to a compare,
    // so the first stage takes three steps.
    partial = 24'h40_0000;
    bits = '0;
    for (int i = 0; i < 3; i++) begin
      step = divide_step(partial, divisor);
      bits = {bits[15:0], step[24]};
      partial = step[23:0];
    end
    remainder_next[0] = partial;
    quotient_next[0] = bits;

    for (int s = 1; s < STAGES; s++) begin
      partial = remainder[s-1];
      bits = quotient_pipe[s-1];
      for (int i = 0; i < 2; i++) begin
        step = divide_step(partial, divisor_pipe[s-1]);
        bits = {bits[15:0], step[24]};
        partial = step[23:0];
      end
      remainder_next[s] = partial;
      quotient_next[s] = bits;
    end
  end

  // Stage registers
  always_ff @(posedge clk) begin
    divisor_pipe[0] <= divisor;
    for (int s = 1; s < STAGES; s++) begin
      divisor_pipe[s] <= divisor_pipe[s-1];
    end
    for (int s = 0; s < STAGES; s++) begin
      remainder[s] <= remainder_next[s];
      quotient_pipe[s] <= quotient_next[s];
    end
  end

  assign quotient = quotient_pipe[STAGES-1];

endmodule
