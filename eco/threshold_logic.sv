// Zeroed-feedback ECO as logic on the base netlist's own nets.
// Every port names what it connects to: a base net (net), the net on a base
// pin (pin), or another unit's output (eco). An output with net or pin takes
// over the loads of that net or that pin. A bus binds bit by bit, and %d
// stands for the bit's index. Registers keep the names that synthesis of the
// patched RTL gives them, because the equivalence check matches them by name.

// THRESHOLD register and its read-back
(* unit = "u_apb_regs" *)
module eco_apb_regs (
  (* net = "pclk" *)                              input  logic        clk,
  (* net = "presetn_sync" *)                      input  logic        rst_n,
  (* net = "apb_paddr" *)                         input  logic [11:2] paddr,
  (* net = "apb_psel" *)                          input  logic        psel,
  (* net = "apb_penable" *)                       input  logic        penable,
  (* net = "apb_pwrite" *)                        input  logic        pwrite,
  (* net = "apb_pready" *)                        input  logic        ready,
  (* net = "apb_pwdata" *)                        input  logic [5:0]  pwdata,
  (* pin = "u_apb_regs/prdata[%d]$_DFF_PN0_:D" *) input  logic [5:0]  prdata_base,
  (* pin = "u_apb_regs/prdata[%d]$_DFF_PN0_:D" *) output logic [5:0]  prdata_next,
  output logic [5:0] cfg_threshold
);

  logic threshold_word;
  (* keep *) logic write_strobe;
  (* keep *) logic read_strobe;

  assign threshold_word = paddr == 10'h003;
  assign write_strobe   = psel && penable && pwrite && ready;
  assign read_strobe    = ((psel && !penable) || (psel && penable && !ready)) && !pwrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 6'd0;
    end else if (write_strobe && threshold_word) begin
      cfg_threshold <= pwdata;
    end
  end

  assign prdata_next = prdata_base | ({6{read_strobe && threshold_word}} & cfg_threshold);

endmodule

// Threshold in the configuration snapshot, pclk to clk_core
(* unit = "u_cfg_sync" *)
module eco_cfg_sync (
  (* net = "pclk" *)                            input  logic       pclk,
  (* net = "clk_core" *)                        input  logic       clk_core,
  (* net = "u_cfg_sync/config_load" *)          input  logic       config_load,
  (* net = "u_cfg_sync/config_request_sync" *)  input  logic       config_request_sync,
  (* net = "u_cfg_sync/config_acknowledge" *)   input  logic       config_acknowledge,
  (* eco = "u_apb_regs/cfg_threshold" *)        input  logic [5:0] reg_threshold,
  output logic [5:0] cfg_threshold
);

  logic [15:10] config_hold;
  (* keep *) logic config_capture;

  assign config_capture = config_request_sync != config_acknowledge;

  always_ff @(posedge pclk) begin
    if (config_load) begin
      config_hold <= reg_threshold;
    end
  end

  always_ff @(posedge clk_core) begin
    if (config_capture) begin
      cfg_threshold <= config_hold;
    end
  end

endmodule

// Burst register and the descriptor's threshold
(* unit = "u_smp_in" *)
module eco_smp_in (
  (* net = "clk_core" *)                 input  logic       clk,
  (* net = "smp_valid" *)                input  logic       smp_valid,
  (* net = "smp_ready" *)                input  logic       smp_ready,
  (* net = "smp_start" *)                input  logic       smp_start,
  (* eco = "u_cfg_sync/cfg_threshold" *) input  logic [5:0] cfg_threshold,
  output logic [5:0] desc_threshold
);

  logic [5:0] threshold;
  (* keep *) logic burst_start;

  assign burst_start = smp_valid && smp_ready && smp_start;

  always_ff @(posedge clk) begin
    if (burst_start) begin
      threshold <= cfg_threshold;
    end
  end

  assign desc_threshold = smp_start ? cfg_threshold : threshold;

endmodule

// Threshold of each descriptor slot, and the running block's
(* unit = "u_seq" *)
module eco_seq (
  (* net = "clk_core" *)                input  logic       clk,
  (* net = "desc_alloc" *)              input  logic       desc_alloc,
  (* net = "u_seq/alloc_ptr" *)         input  logic [1:0] alloc_ptr,
  (* net = "u_seq/block" *)             input  logic [1:0] block,
  (* eco = "u_smp_in/desc_threshold" *) input  logic [5:0] desc_threshold,
  output logic [5:0] dfe_threshold
);

  logic [5:0] threshold [4];
  (* keep *) logic [3:0] alloc_here;

  for (genvar s = 0; s < 4; s++) begin : g_threshold
    assign alloc_here[s] = desc_alloc && alloc_ptr == s;

    always_ff @(posedge clk) begin
      if (alloc_here[s]) begin
        threshold[s] <= desc_threshold;
      end
    end
  end

  assign dfe_threshold = threshold[block];

endmodule

// Third divider job and the zeroing bound. The divider is loaded for the
// bound in tick 28 and steps in ticks 29 to 32, and the bound registers take
// the fifth digit in tick 33 (FB_TAPS = 4).
(* unit = "u_dfe_loop" *)
module eco_dfe_loop (
  (* net = "dfe_clk" *)                       input  logic         clk,
  (* net = "dfe_active" *)                    input  logic         busy,
  (* net = "u_dfe_loop/tick" *)               input  logic [9:0]   tick,
  (* net = "u_dfe_loop/qam16_q" *)            input  logic         qam16_q,
  (* net = "u_dfe_loop/product" *)            input  logic [15:10] product,
  (* net = "u_dfe_loop/gq" *)                 input  logic [7:0]   gq,
  (* net = "u_dfe_loop/quotient" *)           input  logic [7:0]   quotient,
  (* eco = "u_seq/dfe_threshold" *)           input  logic [5:0]   zero_below,
  (* eco = "u_dfe_loop/u_divider/digit" *)    input  logic [1:0]   divide_digit,
  (* eco = "u_dfe_loop/u_divider/exact" *)    input  logic         divide_exact,
  (* net = "u_dfe_loop/divide_load" *)        input  logic         load_base,
  (* net = "u_dfe_loop/divide_step" *)        input  logic         step_base,
  (* net = "u_dfe_loop/divide_remainder" *)   input  logic [8:0]   remainder_base,
  (* net = "u_dfe_loop/divide_dividend" *)    input  logic [7:2]   dividend_base,
  (* net = "u_dfe_loop/divide_divisor" *)     input  logic [14:0]  divisor_base,
  (* net = "u_dfe_loop/divide_load" *)        output logic         divide_load,
  (* net = "u_dfe_loop/divide_step" *)        output logic         divide_step,
  (* net = "u_dfe_loop/divide_remainder" *)   output logic [8:0]   divide_remainder,
  (* net = "u_dfe_loop/divide_dividend" *)    output logic [7:2]   divide_dividend,
  (* net = "u_dfe_loop/divide_divisor" *)     output logic [14:0]  divide_divisor,
  output logic [10:0] keep_high,
  output logic [6:0]  keep_low,
  output logic        zero_all
);

  localparam logic [9:0] BOUND_LOAD = 10'd28;
  localparam logic [9:0] BOUND_TAKE = 10'd33;

  logic       bound_tick;
  logic [7:0] bound_gain;
  logic [4:0] threshold_less;

  assign bound_tick     = tick == BOUND_LOAD;
  assign bound_gain     = qam16_q ? {2'b00, product[15:10]} : gq;
  assign threshold_less = zero_below[4:0] - 5'd1;

  // divider inputs
  assign divide_load      = load_base || (busy && bound_tick);
  assign divide_step      = step_base || (busy && tick >= BOUND_LOAD + 10'd1 && tick <= BOUND_LOAD + 10'd4);
  assign divide_remainder = bound_tick ? 9'd0 : remainder_base;
  assign divide_dividend  = bound_tick ? {threshold_less, 1'b1} : dividend_base;
  assign divide_divisor   = bound_tick ? {7'd0, bound_gain} : divisor_base;

  // bound registers
  logic [9:0] bound_quotient;
  logic       bound_off;
  logic       bound_wide;
  logic       bound_band;

  assign bound_quotient = {quotient, divide_digit};
  assign bound_off      = zero_below == 6'd0;
  assign bound_wide     = qam16_q && (bound_quotient[9:6] != '0);
  assign bound_band     = qam16_q && (bound_quotient[9:6] == '0 || (bound_quotient == 10'd64 && divide_exact));

  always_ff @(posedge clk) begin
    if (busy && tick == BOUND_TAKE) begin
      zero_all <= zero_below[5] || (!bound_off && bound_quotient == '1);
      if (bound_off) begin
        keep_high <= '0;
      end else if (bound_wide) begin
        keep_high <= {1'b0, bound_quotient[9:1], bound_quotient[0] | !divide_exact} + 11'd64;
      end else begin
        keep_high <= {bound_quotient, !divide_exact};
      end
      if (!bound_off && bound_band) begin
        keep_low <= {6'(~bound_quotient[5:0] + {5'd0, divide_exact}), 1'b1};
      end else begin
        keep_low <= '0;
      end
    end
  end

endmodule

// Fifth digit of the divider and its zero-remainder test, both from the
// divider's registers. The step leaves no remainder exactly when the trial
// equals the multiple of the divisor that the digit takes (the triple is a
// register of its own, so the test follows the digit's choice rather than
// assume that the triple is three divisors). (An earlier form took the step's rest from the
// remainder registers' D pins. Those carry the divider's load multiplexer,
// whose select decodes the tick counter, so the bound registers' path began at
// the tick counter: 11.2 ns of logic, setup -0.711 ns at sign-off, run record
// 015.)
(* unit = "u_dfe_loop/u_divider" *)
module eco_divider (
  (* net = "u_dfe_loop/u_divider/remainder" *)    input  logic [14:0] remainder,
  (* net = "u_dfe_loop/u_divider/dividend" *)     input  logic [7:6]  dividend,
  (* net = "u_dfe_loop/u_divider/divisor" *)      input  logic [14:0] divisor,
  (* net = "u_dfe_loop/u_divider/triple" *)       input  logic [16:1] triple_high,
  output logic [1:0] digit,
  output logic       exact
);

  // Synthesis merged the divisor copies, so triple[0] is divisor[0].
  logic [16:0] trial;
  logic [16:0] triple;
  logic [17:0] minus_one;
  logic [17:0] minus_two;
  logic [17:0] minus_three;
  (* keep *) logic [3:1] below;

  assign trial       = {remainder, dividend};
  assign triple      = {triple_high, divisor[0]};
  assign minus_one   = {1'b0, trial} - {3'b000, divisor};
  assign minus_two   = {1'b0, trial} - {2'b00, divisor, 1'b0};
  assign minus_three = {1'b0, trial} - {1'b0, triple};
  assign below       = {minus_three[17], minus_two[17], minus_one[17]};

  always_comb begin
    if (!below[3]) begin
      digit = 2'd3;
    end else if (!below[2]) begin
      digit = 2'd2;
    end else if (!below[1]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  assign exact = (!below[3] && trial == triple) || (below[3] && !below[2] && trial == {1'b0, divisor, 1'b0})
                 || (below[3] && below[2] && !below[1] && trial == {2'b00, divisor})
                 || (below[3] && below[2] && below[1] && trial == 17'd0);

endmodule

// Keep compares on both axes and the gate on the decision registers. Outside
// the wrap cycles (ticks 26 to 33) the gate forces to zero the magnitude bits
// of the sign-magnitude register and the digits ahead of the nearest and far
// tap registers, which equals a zero magnitude ahead of the wrap multiplexer.
// Gating the soft map's own size or magnitude nets would take fewer cells,
// but the base derives some digits beside them. Every base net that carries
// a gated function takes one gate (replaces), an AND with the inverse of the
// zeroing signal, or an OR with it where the net carries the inverse (zeroes).
(* unit = "u_dfe_loop/u_demap" *)
module eco_demap (
  (* net = "u_dfe_loop/z_re" *)                            input  logic [13:0] z_re,
  (* net = "u_dfe_loop/z_im" *)                            input  logic [13:0] z_im,
  (* net = "u_dfe_loop/tick" *)                            input  logic [9:0]  tick,
  (* eco = "u_dfe_loop/keep_high" *)                       input  logic [10:0] keep_high,
  (* eco = "u_dfe_loop/keep_low" *)                        input  logic [6:0]  keep_low,
  (* eco = "u_dfe_loop/zero_all" *)                        input  logic        zero_all,
  (* pin = "u_dfe_loop/u_demap/sign_size[%d]$_DFF_P_:D" *) input  logic [6:0]  size_re,
  (* pin = "u_dfe_loop/u_demap/sign_size[%d]$_DFF_P_:D" *) input  logic [14:8] size_im,
  (* net = "u_dfe_loop/u_demap/next_digits" *)             input  logic [31:0] digits,
  (* replaces = "size_re", zeroes = "zeroed" *)            output logic [6:0]  size_re_kept,
  (* replaces = "size_im", zeroes = "zeroed" *)            output logic [14:8] size_im_kept,
  (* replaces = "digits", zeroes = "zeroed" *)             output logic [31:0] digits_kept
);

  function automatic logic axis_keep(input logic [13:0] value, input logic [10:0] high, input logic [6:0] low);
    logic        negative;
    logic [13:0] ones;
    negative = value[13];
    ones     = value ^ {14{negative}};
    return (ones[13:10] != '0) || ({ones[9:0], negative} >= high)
           || ((ones[13:6] == '0) && ({ones[5:0], negative} < low));
  endfunction

  (* keep *) logic [13:0] ones_re;
  (* keep *) logic [13:0] ones_im;
  (* keep *) logic        wrap;
  (* keep *) logic        zeroed;

  assign ones_re = z_re ^ {14{z_re[13]}};
  assign ones_im = z_im ^ {14{z_im[13]}};
  assign wrap    = tick >= 10'd26 && tick <= 10'd33;
  assign zeroed  = !wrap && (zero_all || !(axis_keep(z_re, keep_high, keep_low) || axis_keep(z_im, keep_high, keep_low)));

  assign size_re_kept = zeroed ? 7'd0 : size_re;
  assign size_im_kept = zeroed ? 7'd0 : size_im;
  assign digits_kept  = zeroed ? 32'd0 : digits;

endmodule
